#!/usr/bin/env python3
"""Replaces the entries of the given nets in a DEF's NETS section by those of a second DEF."""
import argparse
import sys


def net_entries(lines):
    """Start and end line of each net entry in the NETS section, by name."""
    entries = {}
    inside = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and line.startswith("    - "):
            start = number
        if inside and start is not None and line.rstrip().endswith(";"):
            entries[lines[start].split()[1]] = (start, number + 1)
            start = None
    return entries


def connections(block):
    """The net's header up to its first property, which names its pins."""
    text = " ".join(line.strip() for line in block)
    return text.split(" + ")[0]


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

base = open(args.base).read().splitlines(keepends=True)
routed = open(args.routed).read().splitlines(keepends=True)
names = [line.strip() for line in open(args.nets) if line.strip()]
base_entries = net_entries(base)
routed_entries = net_entries(routed)

replacements = []
for name in names:
    if name not in base_entries or name not in routed_entries:
        sys.exit("splice: net %s is missing from %s" % (name, args.base if name not in base_entries else args.routed))
    start, end = base_entries[name]
    routed_start, routed_end = routed_entries[name]
    if connections(base[start:end]) != connections(routed[routed_start:routed_end]):
        sys.exit("splice: net %s connects other pins in %s" % (name, args.routed))
    if any("+ ROUTED" in line for line in base[start:end]):
        sys.exit("splice: net %s already has wires in %s" % (name, args.base))
    if not any("+ ROUTED" in line for line in routed[routed_start:routed_end]):
        sys.exit("splice: net %s has no wires in %s" % (name, args.routed))
    replacements.append((start, end, routed[routed_start:routed_end]))

output = []
position = 0
for start, end, block in sorted(replacements):
    output.extend(base[position:start])
    output.extend(block)
    position = end
output.extend(base[position:])
open(args.output, "w").write("".join(output))
print("splice: %d nets routed into %s" % (len(replacements), args.output))
