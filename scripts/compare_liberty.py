#!/usr/bin/env python3
"""Arc-by-arc comparison of two Liberty timing views of the block.

Each timing group of each pin is keyed by pin, related pin, timing type and sense. Every delay,
transition and constraint table of a key is compared value by value, and the report lists the
largest changes from the start view to the final one. Both views must hold the same pins, arcs,
tables and table indices; a difference in these, or a statement that is not read, stops the
comparison with an error, since the views then cannot be compared arc by arc.
"""

import argparse
import re
import sys

# The writer sets the last index point of a table from the pin's largest slew, which an ECO can move
# by a few femtoseconds. Larger moves of an index stop the comparison, since its values would then
# be read at other slews.
INDEX_TOLERANCE = 1e-4             # ns or pF

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise SystemExit(f"unread text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            yield token


def parse(path):
    """The file as nested groups: (name, arguments, attributes, children)."""
    stream = list(tokens(open(path).read()))
    index = 0

    def group():
        nonlocal index
        name = stream[index]
        if stream[index + 1] != "(":
            raise SystemExit(f"{path}: group {name} has no argument list")
        index += 2
        arguments = []
        while stream[index] != ")":
            if stream[index] != ",":
                arguments.append(stream[index].strip('"'))
            index += 1
        index += 1
        if stream[index] == ";":
            index += 1
            return (name, arguments, {}, [])
        if stream[index] != "{":
            raise SystemExit(f"{path}: group {name} has no body")
        index += 1
        attributes = {}
        children = []
        while stream[index] != "}":
            if stream[index + 1] == ":":
                key = stream[index]
                value = stream[index + 2].strip('"')
                index += 3
                if stream[index] == ";":
                    index += 1
                attributes[key] = value
            elif stream[index + 1] == "(":
                children.append(group())
            else:
                raise SystemExit(f"{path}: unread statement at {' '.join(stream[index:index + 4])}")
        index += 1
        return (name, arguments, attributes, children)

    try:
        top = group()
    except IndexError:
        raise SystemExit(f"{path}: the file ends inside a group")
    if index != len(stream):
        raise SystemExit(f"{path}: text after the library group")
    return top


def numbers(arguments):
    values = []
    for argument in arguments:
        for part in argument.split(","):
            if part.strip():
                values.append(float(part))
    return values


def arcs(path):
    library = parse(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells, one expected")
    templates = {}
    for child in library[3]:
        if child[0].endswith("_template") and child[1]:
            templates[child[1][0]] = {name[0]: numbers(name[1]) for name in child[3] if name[0].startswith("index_")}
    result = {}
    for pin in cells[0][3]:
        if pin[0] not in ("pin", "bus"):
            continue
        pins = [pin] + [child for child in pin[3] if child[0] == "pin"]
        for item in pins:
            pin_name = item[1][0] if item[1] else ""
            for timing in (child for child in item[3] if child[0] == "timing"):
                attributes = timing[2]
                key = (pin_name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", ""))
                tables = {}
                for table in timing[3]:
                    if table[0] not in TABLES:
                        continue
                    template = table[1][0] if table[1] else ""
                    if template not in templates and template != "scalar":
                        raise SystemExit(f"{path}: {key} {table[0]} names no known template '{template}'")
                    fields = dict(templates.get(template, {}))
                    fields.update({child[0]: numbers(child[1]) for child in table[3]})
                    if "values" not in fields:
                        raise SystemExit(f"{path}: {key} {table[0]} has no values")
                    tables[table[0]] = fields
                if key in result:
                    key = key + (str(len([k for k in result if k[:4] == key])),)
                result[key] = tables
    if not result:
        raise SystemExit(f"{path}: no timing arcs")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="view of the start layout")
    parser.add_argument("--final", required=True, help="view of the final layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", type=int, default=10, help="largest changes listed")
    arguments = parser.parse_args()

    start = arcs(arguments.start)
    final = arcs(arguments.final)
    if set(start) != set(final):
        missing = sorted(set(start) - set(final))[:5]
        extra = sorted(set(final) - set(start))[:5]
        raise SystemExit(f"the views hold different arcs: only in the start {missing}, only in the final {extra}")
    changes = []
    values = 0
    index_change = 0.0
    for key in sorted(start):
        if set(start[key]) != set(final[key]):
            raise SystemExit(f"{key}: different tables")
        for table, fields in start[key].items():
            other = final[key][table]
            for field in ("index_1", "index_2"):
                first, second = fields.get(field), other.get(field)
                if (first is None) != (second is None) or (first is not None and len(first) != len(second)):
                    raise SystemExit(f"{key} {table}: {field} differs")
                for x, y in zip(first or [], second or []):
                    index_change = max(index_change, abs(x - y))
                if index_change > INDEX_TOLERANCE:
                    raise SystemExit(f"{key} {table}: {field} differs by {index_change:g}")
            if len(fields["values"]) != len(other["values"]):
                raise SystemExit(f"{key} {table}: tables of different size")
            worst = max(zip(fields["values"], other["values"]), key=lambda pair: abs(pair[1] - pair[0]))
            values += len(fields["values"])
            changes.append((abs(worst[1] - worst[0]), worst[1] - worst[0], key, table, worst[0]))
    changes.sort(key=lambda change: (-change[0], change[2], change[3]))
    with open(arguments.report, "w") as file:
        file.write(f"start {arguments.start}\nfinal {arguments.final}\n")
        file.write(f"arcs {len(start)}, tables {len(changes)}, values {values}\n")
        file.write(f"largest change {changes[0][0] * 1000:.1f} ps\n")
        file.write(f"largest change of a table index {index_change:g}\n")
        unchanged = sum(1 for change in changes if change[0] == 0)
        file.write(f"tables unchanged {unchanged} of {len(changes)}\n")
        file.write("largest changes (ps, pin, related pin, type, sense, table, start value in ns)\n")
        for size, delta, key, table, before in changes[:arguments.top]:
            file.write(f"  {delta * 1000:+7.1f}  {' '.join(part or '-' for part in key)}  {table}  {before:.4f}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
