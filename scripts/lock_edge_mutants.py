#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

BASELINE = "none"
EDGE_START = "lock edge accesses start every"


def load(path):
    with open(path, "rb") as handle:
        mutants = tomllib.load(handle)["mutant"]
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names) or BASELINE in names:
        raise SystemExit("LOCK EDGE MUTANTS FAIL: mutant names in %s repeat or use '%s'" % (path, BASELINE))
    return mutants


def source_for(files, relative):
    matches = [path for path in files if path == relative or path.endswith("/" + relative)]
    if len(matches) != 1:
        raise SystemExit("LOCK EDGE MUTANTS FAIL: %s matches %d RTL files" % (relative, len(matches)))
    return matches[0]


# APPLY
def apply(arguments):
    files = arguments.files.split()
    folders = []
    for mutant in [{"name": BASELINE, "edits": []}] + load(arguments.mutants):
        folder = os.path.join(arguments.out, mutant["name"])
        os.makedirs(folder, exist_ok=True)
        texts = {}
        for edit in mutant["edits"]:
            source = source_for(files, edit["file"])
            text = texts.get(source) or open(source).read()
            count = text.count(edit["old"])
            if count != 1:
                raise SystemExit("LOCK EDGE MUTANTS FAIL: %s: '%s' stands %d times in %s"
                                 % (mutant["name"], edit["old"].strip(), count, source))
            texts[source] = text.replace(edit["old"], edit["new"])
        listed = []
        for path in files:
            if path in texts:
                copy = os.path.join(folder, os.path.basename(path))
                with open(copy, "w") as handle:
                    handle.write(texts[path])
                listed.append(copy)
            else:
                listed.append(path)
        with open(os.path.join(folder, "files.txt"), "w") as handle:
            handle.write("\n".join(listed) + "\n")
        folders.append(mutant["name"])
    print(" ".join(folders))


# JUDGE
def outcome(log):
    """pass, or the first failure and whether it came in the lock edge cases"""
    if not os.path.exists(log):
        return "missing", "no log", False
    lines = open(log, errors="replace").read().splitlines()
    status = [line for line in lines if re.match(r"^exit \d+$", line)]
    if not status:
        return "missing", "no exit status", False
    started = False
    for line in lines:
        if line.startswith(EDGE_START):
            started = True
        if line.startswith("BENCH FAIL"):
            return "killed", line[len("BENCH FAIL"):].strip(), started
    if status[-1] == "exit 0" and any(line.startswith("BENCH PASS") for line in lines):
        return "pass", "", started
    return "killed", "%s without BENCH PASS" % status[-1], started


def judge(arguments):
    mutants = load(arguments.mutants)
    reference = arguments.periods[0]
    failures = []
    rows = []
    for name in [BASELINE] + [mutant["name"] for mutant in mutants]:
        results = {period: outcome(os.path.join(arguments.out, name, "reacquire_%s.log" % period))
                   for period in arguments.periods}
        for period, (verdict, text, started) in results.items():
            if verdict == "missing":
                failures.append("%s at %s ns: %s" % (name, period, text))
        if name == BASELINE:
            for period, (verdict, text, started) in results.items():
                if verdict != "pass" or not started:
                    failures.append("no mutant at %s ns: %s" % (period, text or "the lock edge cases did not start"))
        else:
            verdict, text, started = results[reference]
            if verdict == "killed" and started:
                for period in arguments.periods[1:]:
                    if results[period][0] != "killed":
                        failures.append("%s: killed by the lock edge cases at %s ns, not at %s ns"
                                        % (name, reference, period))
        rows.append((name, results))

    print("%-24s %s" % ("mutant", "  ".join("%-44s" % ("reacquire at %s ns" % period) for period in arguments.periods)))
    for name, results in rows:
        cells = []
        for period in arguments.periods:
            verdict, text, started = results[period]
            if verdict == "killed":
                verdict = "killed in the lock edge cases" if started else "killed before the lock edge cases"
            cells.append("%-44s" % verdict)
        print("%-24s %s" % (name, "  ".join(cells)))
        for period in arguments.periods:
            if results[period][1]:
                print("    %s ns: %s" % (period, results[period][1]))

    if failures:
        for failure in failures:
            print("LOCK EDGE MUTANTS FAIL: %s" % failure)
        return 1
    killed = [name for name, results in rows if name != BASELINE
              and results[reference][0] == "killed" and results[reference][2]]
    print("LOCK EDGE MUTANTS PASS: %d of %d mutants killed by the lock edge cases at %s ns, and each killed at %s ns too"
          % (len(killed), len(mutants), reference, " and ".join(arguments.periods[1:])))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("apply")
    command.add_argument("--mutants", required=True)
    command.add_argument("--files", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--mutants", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--periods", nargs="+", required=True)
    arguments = parser.parse_args()
    if arguments.command == "apply":
        apply(arguments)
        return 0
    if len(arguments.periods) < 2:
        raise SystemExit("LOCK EDGE MUTANTS FAIL: give the reference period and at least one other")
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
