import argparse
import json
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="compare the captured bits of the scan run with the reference")
parser.add_argument("--plan", required=True, help="plan written with the patterns")
parser.add_argument("--scan", required=True, help="bits unloaded from the netlist under test")
parser.add_argument("--reference", required=True, help="bits captured by the synthesized netlist")
arguments = parser.parse_args()

MAX_REPORTED = 10
SYNCHRONIZER_INPUT = re.compile(r"_sync\.meta\$")


def fail(message):
    print("CAPTURE FAIL: " + message)
    sys.exit(1)


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_[A-Z0-9_]*$", "", name))


# RESULT FILES
# A line is "pattern N" followed by what it holds, and its last word is the bit text.
def read_results(path):
    results = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    for line in lines:
        words = line.split()
        if len(words) < 3 or words[0] != "pattern" or not words[1].isdigit():
            fail("unexpected line in %s: %s" % (path, line))
        key = (int(words[1]),) + tuple(words[2:-1])
        if words[2] == "outputs":
            key, text = (int(words[1]), "outputs"), " ".join(words[3:])
        else:
            text = words[-1]
        if key in results:
            fail("%s has two lines for %s" % (path, " ".join(map(str, key))))
        results[key] = text
    return results


try:
    plan = json.load(open(arguments.plan))
except (OSError, ValueError) as error:
    fail("cannot read the plan %s: %s" % (arguments.plan, error))
scan = read_results(arguments.scan)
reference = read_results(arguments.reference)

chains = plan["chains"]
gates = plan["gates"]
patterns = plan["patterns"]
name_of = {(register["chain"], register["position"]): register["name"] for register in plan["registers"]}
gate_of = {(register["chain"], register["position"]): register["gate"] for register in plan["registers"]}
spare_of = {(register["chain"], register["position"]): register["spare"] for register in plan["registers"]
            if "spare" in register}
domains = sorted(set(chain["domain"] for chain in chains))


def lookup(results, source, key, length):
    text = results.get(key)
    if text is None:
        fail("%s has no line for pattern %d %s" % (source, key[0], " ".join(map(str, key[1:]))))
    if length is not None and len(text) != length:
        fail("%s pattern %d %s has %d bits, %d expected" % (source, key[0], " ".join(map(str, key[1:])), len(text), length))
    return text


def parse_outputs(text):
    return dict(field.split("=", 1) for field in text.split())


# COMPARE
compared = 0
spares_compared = 0
masked = 0
failures = []
masked_groups = Counter()
changed_total = 0
crossing = {domain: {} for domain in domains}
gate_counts = Counter()
held_behind_closed = set()
changed_behind_open = set()

for index, pattern in enumerate(patterns):
    pattern_compared = 0
    pattern_masked = 0
    pattern_changed = 0
    for chain_index, chain in enumerate(chains):
        length = chain["length"]
        loaded = pattern["loads"][chain_index]
        expected = lookup(reference, "reference", (index, "nominal", "chain", str(chain_index)), length)
        upcoming = lookup(reference, "reference", (index, "next", "chain", str(chain_index)), length)
        captured = lookup(scan, "scan run", (index, "chain", str(chain_index)), length)
        inverted = {domain: lookup(reference, "reference", (index, domain + "_inverted", "chain", str(chain_index)), length)
                    for domain in domains}
        for position in range(length):
            name = name_of[(chain_index, position)]
            # A spare flop captures its tie value, which the reference must show too.
            if (chain_index, position) in spare_of:
                tie = spare_of[(chain_index, position)]
                if expected[position] != tie:
                    failures.append("pattern %d chain %d position %d spare %s: reference %s, tie %s"
                                    % (index, chain_index, position, name, expected[position], tie))
                elif captured[position] != tie:
                    failures.append("pattern %d chain %d position %d spare %s: tie %s, scan run %s"
                                    % (index, chain_index, position, name, tie, captured[position]))
                spares_compared += 1
                continue
            if expected[position] == "x":
                masked += 1
                pattern_masked += 1
                masked_groups[group_name(name)] += 1
                continue
            compared += 1
            pattern_compared += 1
            if captured[position] != expected[position]:
                failures.append("pattern %d chain %d position %d %s: expected %s, scan run %s"
                                % (index, chain_index, position, name, expected[position], captured[position]))
            if expected[position] != loaded[position]:
                pattern_changed += 1
            for domain in domains:
                other = inverted[domain][position]
                if domain != chain["domain"] and other != "x" and other != expected[position]:
                    crossing[domain].setdefault(name, index)
            gate = gate_of[(chain_index, position)]
            if gate is not None and upcoming[position] in "01" and upcoming[position] != loaded[position]:
                if expected[position] == loaded[position]:
                    held_behind_closed.add((index, name))
                else:
                    changed_behind_open.add((index, name))
    changed_total += pattern_changed
    print("pattern %d (%s, %.0f%% ones): %d bits compared, %d masked, %d changed at the capture edge"
          % (index, "crossing bias" if pattern["biased"] else "random", 100 * pattern["density"],
             pattern_compared, pattern_masked, pattern_changed))

    expected_gates = lookup(reference, "reference", (index, "gates"), len(gates))
    captured_gates = lookup(scan, "scan run", (index, "gates"), len(gates))
    for gate_index, gate in enumerate(gates):
        state = expected_gates[gate_index]
        gate_counts[{"0": "closed", "1": "open"}.get(state, "unknown")] += 1
        if state != "x" and captured_gates[gate_index] != state:
            failures.append("pattern %d clock gate %s: expected %s, scan run %s"
                            % (index, gate, "open" if state == "1" else "closed", captured_gates[gate_index]))

    expected_outputs = parse_outputs(lookup(reference, "reference", (index, "outputs"), None))
    captured_outputs = parse_outputs(lookup(scan, "scan run", (index, "outputs"), None))
    for port, value in expected_outputs.items():
        other = captured_outputs.get(port, "")
        if len(other) != len(value) or any(bit != "x" and bit != seen for bit, seen in zip(value, other)):
            failures.append("pattern %d output %s: expected %s, scan run %s" % (index, port, value, other or "missing"))

# SUMMARY
print("compared %d register bits over %d patterns, %d changed at the capture edge" % (compared, len(patterns), changed_total))
if spare_of:
    print("compared %d spare flop bits with their tie values (%d spare flops)" % (spares_compared, len(spare_of)))
print("masked %d bits with an unknown reference value%s" % (masked, ":" if masked else ""))
for group, count in masked_groups.most_common():
    print("  %5d %s" % (count, group))
if failures:
    print("mismatches:")
for failure in failures[:MAX_REPORTED]:
    print("  " + failure)
if len(failures) > MAX_REPORTED:
    print("  %d more" % (len(failures) - MAX_REPORTED))

# COVERAGE
shortfalls = []
for domain in domains:
    others = "/".join(other for other in domains if other != domain)
    dependent = crossing[domain]
    synchronizers = sorted(name for name in dependent if SYNCHRONIZER_INPUT.search(name))
    words = sorted(name for name in dependent if not SYNCHRONIZER_INPUT.search(name))
    print("coverage: %d %s registers captured data that depends on the %s tree, %d synchronizer inputs and %d others"
          % (len(dependent), others, domain, len(synchronizers), len(words)))
    for name in (synchronizers[:2] + words[:3]):
        print("  pattern %d %s" % (dependent[name], name))
    if not synchronizers or not words:
        shortfalls.append("no %s register outside the synchronizers took data from the %s tree" % (others, domain)
                          if synchronizers else "no %s synchronizer took data from the %s tree" % (others, domain))
print("coverage: clock gates at the capture edge, %d open, %d closed, %d unknown (over all patterns)"
      % (gate_counts["open"], gate_counts["closed"], gate_counts["unknown"]))
print("coverage: %d registers behind a closed gate kept a loaded value that differs from their D, "
      "%d behind an open gate took it" % (len(held_behind_closed), len(changed_behind_open)))
if gate_counts["open"] == 0 or gate_counts["closed"] == 0:
    shortfalls.append("no capture with both an open and a closed clock gate")
if not held_behind_closed:
    shortfalls.append("no closed clock gate held a register whose D differs from its loaded value")
if compared == 0:
    shortfalls.append("no bit compared")

if failures:
    fail("%d mismatches against the reference, %d register bits compared" % (len(failures), compared))
if shortfalls:
    fail("coverage: " + "; ".join(shortfalls))
print("CAPTURE PASS: %d patterns, %d bits compared, %d masked" % (len(patterns), compared, masked))
