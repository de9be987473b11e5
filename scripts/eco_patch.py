#!/usr/bin/env python3
"""Functional patch from a routed netlist to a resynthesized one.

Registers keep their names in both netlists. Every net of both is simulated on the same random
values of the registers, latches, clock gates, macros and input ports, with scan_en held at 0, so
that a net of the new netlist can be matched to routed nets of equal function. A register, output
port or macro input whose function differs has changed. Its fan-in cone is copied from the new
netlist back to nets that have a match, and the patch is written as commands for the layout.
"""

import argparse
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
BALANCE = 32                       # least ones and zeros of a net that may be matched
HELD = {"scan_en": 0}              # functional mode, as the equivalence proof holds it


# LIBERTY
def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = group_body(text, match.end() - 1)
            cells[match.group(1)] = parse_cell(body)
    return cells


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced liberty group")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "state": None, "kind": "logic"}
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body):
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
        name = match.group(2)
        if direction is None:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(name)
        elif direction.group(1) in ("output", "inout"):
            cell["outputs"][name] = function.group(1) if function else None
    for kind in ("ff", "latch"):
        match = re.search(r'\b%s\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{' % kind, body)
        if match:
            state = group_body(body, match.end() - 1)
            fields = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', state))
            cell["kind"] = kind
            cell["state"] = (match.group(1), match.group(2), fields)
    if "clock_gating_integrated_cell" in body or "statetable" in body:
        cell["kind"] = "gate"
    if not cell["outputs"]:
        cell["kind"] = "sink" if cell["kind"] == "logic" else cell["kind"]
    return cell


def compile_function(text):
    expression = text.replace("!", "~").replace("'", "").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(expression, text, "eval")


# NETLIST
def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\\(\S+)\s", lambda m: m.group(1).replace(";", "\x00") + " ", text)
    header = re.search(r"module\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
    body = text[header.end():text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
        if match:
            if match.group(1) in ("input", "output"):
                for name in match.group(5).split(","):
                    name = name.strip()
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = match.group(1)
                    else:
                        ports[name] = match.group(1)
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unread statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            if net.startswith("{"):
                bits = [part.strip() for part in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net
        instances[name.replace("\x00", ";")] = (master, pins)
    return header.group(1), ports, instances


class Design:
    def __init__(self, path, cells, values):
        self.top, self.ports, self.instances = parse_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"{path}: no liberty cell {master} for {name}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in cell["outputs"] or base in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = values
        self.value = {}
        self.shape = {}
        self.evaluate()

    def leaf_value(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(WIDTH)
        return self.values[key]

    def evaluate(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.value[port] = MASK if HELD.get(port) else (0 if port in HELD else self.leaf_value(port))
                self.shape[port] = hash(("port", port, self.value[port] if port in HELD else None))
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if cell["kind"] in ("ff", "latch", "gate") or not all(f for f in cell["outputs"].values()):
                for pin, net in pins.items():
                    if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                        self.value[net] = self.leaf_value(register_key(name, pin))
                        self.shape[net] = hash(("leaf", register_key(name, pin)))
        for net in self.topological():
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            scope = {p: self.value[n] for p, n in pins.items() if p in self.cells[master]["inputs"]}
            scope["MASK"] = MASK
            function = self.cells[master]["outputs"][pin]
            self.value[net] = eval(function_code(function), {}, scope) & MASK
            if bare(function) in pins:
                self.shape[net] = self.shape[pins[bare(function)]]
            else:
                self.shape[net] = hash((cell_function(master, function), tuple(
                    (p, self.shape[pins[p]]) for p in self.cells[master]["inputs"])))

    def topological(self):
        order = []
        state = {}
        for start in self.driver:
            if start in self.value or start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if net in self.value or state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise SystemExit(f"combinational loop at {net}")
                state[net] = 1
                stack.append((net, True))
                name, pin = self.driver[net]
                master, pins = self.instances[name]
                for input_pin in self.cells[master]["inputs"]:
                    source = pins.get(input_pin)
                    if source is None:
                        raise SystemExit(f"{name}/{input_pin} is not connected")
                    if source not in self.value and state.get(source) != 2:
                        if source not in self.driver:
                            raise SystemExit(f"net {source} at {name}/{input_pin} has no driver")
                        stack.append((source, False))
        return order

    def net_value(self, net):
        return self.value[net]

    def next_state(self, name):
        """The functions that decide a register or latch: next state, clear, preset, enable."""
        master, pins = self.instances[name]
        cell = self.cells[master]
        if cell["kind"] not in ("ff", "latch"):
            return None
        state, _, fields = cell["state"]
        scope = {p: self.value[n] for p, n in pins.items() if p in cell["inputs"]}
        scope[state] = self.value[pins["Q"]] if "Q" in pins else self.leaf_value(register_key(name, "Q"))
        scope["MASK"] = MASK
        result = {}
        for field in ("next_state", "data_in", "clear", "preset"):
            if field in fields:
                result[field] = eval(function_code(fields[field]), {}, scope) & MASK
        return result


FUNCTIONS = {}


def function_code(text):
    if text not in FUNCTIONS:
        FUNCTIONS[text] = compile_function(text)
    return FUNCTIONS[text]


def bare(function):
    return re.sub(r"[()\s]", "", function)


def cell_function(master, function):
    return (re.sub(r"_\d+$", "", master.split("__")[-1]), function)


def register_key(name, pin):
    return f"{name}/{pin}"


def balanced(value):
    ones = bin(value).count("1")
    return BALANCE <= ones <= WIDTH - BALANCE


def scan_master(master):
    return re.sub(r"__(e?)df", r"__s\1df", master)


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patch", required=True, help="layout commands")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    cells = liberty_cells(arguments.liberty)
    values = {}
    routed = Design(arguments.routed, cells, values)
    new = Design(arguments.new, cells, values)

    # COMPARE POINTS
    changed = []
    added = []
    report = []
    for name, (master, pins) in sorted(new.instances.items()):
        cell = cells[master]
        if cell["kind"] not in ("ff", "latch"):
            continue
        if name not in routed.instances:
            added.append(name)
            continue
        if new.next_state(name) != routed.next_state(name):
            changed.append(name)
    for name in routed.instances:
        if cells[routed.instances[name][0]]["kind"] in ("ff", "latch") and name not in new.instances:
            report.append(f"removed register {name}")
    sinks = []
    for name in added:
        master, pins = new.instances[name]
        sinks.extend((name, pin) for pin in cells[master]["inputs"])
    for net, loads in new.loads.items():
        for name, pin in loads:
            master = new.instances[name][0]
            kind = cells[master]["kind"]
            leaf = kind in ("gate", "sink") or (kind == "logic" and not all(cells[master]["outputs"].values()))
            if name in added or not (leaf or name in changed):
                continue
            routed_pins = routed.instances.get(name, (None, {}))[1]
            if pin not in routed_pins or routed.value.get(routed_pins[pin]) != new.value.get(net):
                sinks.append((name, pin))
    output_changes = [port for port, direction in new.ports.items()
                      if direction == "output" and not port.startswith("scan_out") and port in new.value
                      and routed.value.get(port) != new.value[port]]
    if output_changes:
        raise SystemExit(f"output ports changed, which this patch does not handle: {output_changes[:8]}")

    # MATCHES
    by_value = {}
    by_shape = {}
    for net, value in routed.value.items():
        if net in routed.driver or net in routed.ports:
            by_value.setdefault(value, []).append(net)
            by_shape.setdefault(routed.shape[net], []).append(net)

    def match(net):
        if net in new.ports:
            return by_value.get(new.value[net], [])
        value = new.value[net]
        driver = new.driver.get(net)
        if driver and cells[new.instances[driver[0]][0]]["kind"] in ("ff", "latch", "gate"):
            if driver[0] in added:
                return None
            routed_pins = routed.instances.get(driver[0], (None, {}))[1]
            if driver[1] in routed_pins:
                return [routed_pins[driver[1]]] + [n for n in by_value.get(value, []) if n != routed_pins[driver[1]]]
            raise SystemExit(f"{driver[0]}/{driver[1]} has no routed counterpart")
        if balanced(value) and value in by_value:
            return by_value[value]
        if new.shape[net] in by_shape:
            return by_shape[new.shape[net]]
        return None

    # CONES
    copied = {}
    new_nets = {}
    commands = []
    clock_pins = []

    def net_reference(net):
        if net in new_nets:
            return f"new {new_nets[net]}"
        candidates = match(net)
        if candidates:
            return "routed {" + " ".join(candidates) + "}"
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has neither a match nor a driver")
        name, pin = driver
        master, pins = new.instances[name]
        function = cells[master]["outputs"].get(pin) or ""
        if bare(function) in pins:
            return net_reference(pins[bare(function)])
        inverted = re.fullmatch(r"!(\w+)", bare(function))
        if inverted and pins[inverted.group(1)] in new.driver:
            inner_name, inner_pin = new.driver[pins[inverted.group(1)]]
            inner_master, inner_pins = new.instances[inner_name]
            inner = re.fullmatch(r"!(\w+)", bare(cells[inner_master]["outputs"].get(inner_pin) or ""))
            if inner and inner_name not in added:
                return net_reference(inner_pins[inner.group(1)])
        if name in added:
            new_nets[net] = f"{arguments.prefix}_net{len(new_nets)}"
            return f"new {new_nets[net]}"
        copy_cell(name)
        return f"new {new_nets[net]}"

    def copy_cell(name):
        if name in copied:
            return
        master, pins = new.instances[name]
        copied[name] = f"{arguments.prefix}_cell{len(copied)}"
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                new_nets.setdefault(net, f"{arguments.prefix}_net{len(new_nets)}")
        commands.append(f"eco_cell {copied[name]} {master}")
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                commands.append(f"eco_connect {copied[name]} {pin} new {new_nets[net]}")
        for pin in cells[master]["inputs"]:
            commands.append(f"eco_connect {copied[name]} {pin} {net_reference(pins[pin])}")

    for name in added:
        master, pins = new.instances[name]
        commands.append(f"eco_register {{{name}}} {scan_master(master)}")
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                new_nets.setdefault(net, f"{arguments.prefix}_net{len(new_nets)}")
                commands.append(f"eco_connect {{{name}}} {pin} new {new_nets[net]}")
    for name, pin in sinks:
        master, pins = new.instances[name]
        state = cells[master]["state"]
        if state and pin == state[2].get("clocked_on", "").strip("!"):
            clock_pins.append((name, pin))
            continue
        reference = net_reference(pins[pin])
        if name in added:
            commands.append(f"eco_connect {{{name}}} {pin} {reference}")
        else:
            commands.append(f"eco_reconnect {{{name}}} {pin} {reference}")
    for name, pin in clock_pins:
        if name not in added:
            raise SystemExit(f"the clock of {name} changed, which this patch does not handle")
        master, pins = new.instances[name]
        commands.append(f"eco_clock {{{name}}} {pin} {{{clocked_alike(new, pins[pin], added)}}}")

    # WHY THE CONES WERE COPIED
    # Each copied gate's net against the routed nets: a net that is rarely or nearly always true
    # on the random values (unbalanced) is matched by structure only, so that a decode term may be
    # copied although a routed net computes it. For each changed register, the routed nets S for
    # which the new next state equals the old one or a new register and S: the terms that a
    # smaller patch could take, found on random values only and proved by nothing here.
    analysis = []
    for name, alias in copied.items():
        master, pins = new.instances[name]
        output = next(net for pin, net in pins.items() if pin in cells[master]["outputs"])
        value = new.value[output]
        analysis.append(f"  {alias:12s} {master.split('__')[-1]:12s} ones {bin(value).count('1'):5d} of {WIDTH}"
                        f"  equal {len(by_value.get(value, []))}  complement {len(by_value.get(~value & MASK, []))}"
                        f"{'' if balanced(value) else '  unbalanced'}")
    decompositions = []
    for name in changed:
        routed_pins = routed.instances[name][1]
        new_pins = new.instances[name][1]
        if "D" not in routed_pins or "D" not in new_pins:
            continue
        old_value = routed.value[routed_pins["D"]]
        new_value = new.value[new_pins["D"]]
        differ = bin(old_value ^ new_value).count("1")
        for register in added:
            state = new.value[new.instances[register][1]["Q"]]
            terms = sorted(net for net, value in routed.value.items()
                           if (net in routed.driver or net in routed.ports) and (old_value | (state & value)) & MASK == new_value)
            decompositions.append(f"  {name} = old D or ({register} and S): {len(terms)} routed nets S "
                                  f"({' '.join(terms[:4])}), on {differ} values that differ")

    with open(arguments.patch, "w") as file:
        file.write(f"# Written by scripts/eco_patch.py from {arguments.routed} and {arguments.new}.\n")
        file.write("\n".join(commands) + "\n")
    with open(arguments.report, "w") as file:
        file.write(f"registers added      {len(added)}\n")
        for name in added:
            file.write(f"  {name}\n")
        file.write(f"registers changed    {len(changed)}\n")
        for name in changed:
            file.write(f"  {name}\n")
        file.write(f"other sinks changed  {len([s for s in sinks if s[0] not in added and s[0] not in changed])}\n")
        file.write(f"cells copied         {len(copied)}\n")
        masters = {}
        for name in copied:
            master = new.instances[name][0]
            masters[master] = masters.get(master, 0) + 1
        for master, count in sorted(masters.items()):
            file.write(f"  {count:4d} {master}\n")
        for line in report:
            file.write(line + "\n")
        file.write(f"copied nets          {len(analysis)}\n")
        file.write("\n".join(analysis + [""]))
        file.write(f"smaller terms        {len(decompositions)}\n")
        file.write("\n".join(decompositions + [""]))
    print(open(arguments.report).read(), end="")


def clocked_alike(new, net, added):
    """Flip-flops of the routed design clocked by the same net, for the new register's clock."""
    return " ".join(sorted(name for name, pin in new.loads.get(net, [])
                           if pin == "CLK" and name not in added and new.cells[new.instances[name][0]]["kind"] == "ff"))


if __name__ == "__main__":
    sys.exit(main())
