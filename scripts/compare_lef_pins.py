#!/usr/bin/env python3
"""Compares the outline and the pins of two block abstracts: SIZE, and for each pin its direction,
use and port shapes, in the order the pins appear. Obstructions are not compared. Exits 1 on any
difference, and 2 on a file that can't be read."""
import argparse
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"LEF PINS FAIL: {error}")
        sys.exit(2)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        print(f"LEF PINS FAIL: no MACRO in {path}")
        sys.exit(2)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        print(f"LEF PINS FAIL: no SIZE in {path}")
        sys.exit(2)
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
        pins.append((name, direction.group(1) if direction else None, use.group(1) if use else None, tuple(shapes)))
    if not pins:
        print(f"LEF PINS FAIL: no PIN in {path}")
        sys.exit(2)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    name_a, size_a, pins_a = read_abstract(args.reference)
    name_b, size_b, pins_b = read_abstract(args.candidate)
    problems = []
    if name_a != name_b:
        problems.append(f"macro {name_b}, expected {name_a}")
    if size_a != size_b:
        problems.append(f"size {size_b}, expected {size_a}")
    if [pin[0] for pin in pins_a] != [pin[0] for pin in pins_b]:
        problems.append("pin names or order differ")
    shapes_b = {pin[0]: pin for pin in pins_b}
    for pin in pins_a:
        other = shapes_b.get(pin[0])
        if other is None:
            problems.append(f"pin {pin[0]} missing")
        elif other != pin:
            problems.append(f"pin {pin[0]} differs in direction, use or shapes")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"LEF PINS FAIL: {len(problems)} differences between {args.candidate} and {args.reference}")
        sys.exit(1)
    print(f"LEF PINS PASS: {len(pins_a)} pins and the outline {size_a[0]} x {size_a[1]} um of {args.candidate} "
          f"equal those of {args.reference}")


if __name__ == "__main__":
    main()
