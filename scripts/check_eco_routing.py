#!/usr/bin/env python3
"""Compares the wiring of an ECO's final DEF with its start."""

import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    result = {}
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if components is None:
        sys.exit(f"ECO ROUTING FAIL: no COMPONENTS section in {path}")
    result["masters"] = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
    for name in ("SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if match is None:
            sys.exit(f"ECO ROUTING FAIL: no {name} section in {path}")
        nets = {}
        for statement in match.group(1).split(";\n"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            if not statement.startswith("- "):
                sys.exit(f"ECO ROUTING FAIL: unread statement in {path}: {statement[:60]}")
            nets[statement.split()[1]] = statement
        result[name] = nets
    return result


# A trunk feeds other cells of the clock network, a leaf only registers, latches and macros.
def is_trunk(statement, masters):
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0]):
        master = masters.get(instance, "")
        if instance != "PIN" and re.search(r"__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|sdlclkp|mux2)", master) \
                and pin in ("A", "CLK", "A0", "A1"):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", required=True, help="nets whose pins the patch changed")
    parser.add_argument("--clock-nets", nargs="*", default=[], help="clock nets that the ECO changes")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = sections(arguments.start)
    final = sections(arguments.final)
    changed = set(open(arguments.changed).read().split())
    failures = []
    lines = []

    # SUPPLY GRID
    special = sorted(name for name in set(start["SPECIALNETS"]) | set(final["SPECIALNETS"])
                     if start["SPECIALNETS"].get(name) != final["SPECIALNETS"].get(name))
    lines.append(f"special nets changed  {len(special)}")
    lines += [f"  {name}" for name in special]
    if special:
        failures.append(f"{len(special)} special nets changed")

    # SIGNAL AND CLOCK NETS
    before, after = start["NETS"], final["NETS"]
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    differ = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    patched = [name for name in differ if name in changed]
    neighbours = [name for name in differ if name not in changed]
    clocks = [name for name in differ if "+ USE CLOCK" in after[name]]
    trunks = [name for name in clocks if is_trunk(after[name], final["masters"])]
    unexpected_clocks = [name for name in clocks if name not in arguments.clock_nets and name in trunks]
    lines.append(f"nets removed          {len(removed)}")
    lines.append(f"nets added            {len(added)}")
    lines.append(f"nets rewired          {len(patched)} of {len(changed)} changed by the patch")
    lines.append(f"neighbours rerouted   {len(neighbours)}")
    lines += [f"  {name}" for name in neighbours]
    lines.append(f"clock nets rerouted   {len(clocks)}")
    for name in clocks:
        kind = "trunk" if name in trunks else "leaf"
        owner = "changed by the ECO" if name in arguments.clock_nets else "another"
        lines.append(f"  {name} ({kind}, {owner})")
    if unexpected_clocks:
        failures.append(f"{len(unexpected_clocks)} clock trunks rerouted")
    unrouted = [name for name in added + patched if "+ ROUTED" not in after[name] and "( PIN" not in after[name]
                and after[name].count("(") > 1]
    if unrouted:
        failures.append(f"{len(unrouted)} changed nets have no wiring: {' '.join(unrouted[:5])}")

    verdict = "ECO ROUTING FAIL: " + "; ".join(failures) if failures else "ECO ROUTING PASS"
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines + [verdict]) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
