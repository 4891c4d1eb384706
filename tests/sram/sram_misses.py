#!/usr/bin/env python3
# Macros behind replay misses

import argparse
import json
import re
import sys

MISS = re.compile(r"MISS pattern (\S+) vector (\d+) signal (\S+) expected (\S) seen (\S)")
VERDICT = re.compile(r"^stil-replay: (PASS|FAIL with (\d+) misses)$")


def main():
    parser = argparse.ArgumentParser(description="Name the flop and macro of each replay miss")
    parser.add_argument("log", help="log of the replay")
    parser.add_argument("strobes", help="strobe map written with the STIL file")
    parser.add_argument("--expect-macro", help="instance that a planted fault is in; the run must fail there only")
    arguments = parser.parse_args()

    with open(arguments.strobes) as source:
        strobes = json.load(source)["strobes"]
    verdict = None
    named = {}
    unnamed = 0
    with open(arguments.log) as source:
        for line in source:
            match = MISS.search(line)
            if match:
                pattern, vector, signal, expected, seen = match.groups()
                entry = strobes.get(f"{pattern} {vector} {signal}")
                if entry is None:
                    unnamed += 1
                    print(f"sram-misses: {pattern} vector {vector} {signal} is no SRAM strobe")
                    continue
                named.setdefault(entry["macro"], 0)
                named[entry["macro"]] += 1
                print(f"sram-misses: {entry['macro']} A_DOUT[{entry['bit']}] at {entry['flop']}, "
                      f"captured by {entry['captured']}, expected {expected}, seen {seen}")
            match = VERDICT.match(line.strip())
            if match:
                verdict = match.group(1)

    if verdict is None:
        print("sram-misses: the replay gave no verdict")
        sys.exit(1)
    for macro, count in sorted(named.items()):
        print(f"sram-misses: {count} reported misses in {macro}")

    # A clean run passes, a planted fault must fail and name its macro
    if arguments.expect_macro is None:
        passed = verdict == "PASS" and not named and not unnamed
        print(f"sram-misses: {'PASS' if passed else 'FAIL'}")
    else:
        passed = verdict != "PASS" and set(named) == {arguments.expect_macro} and not unnamed
        print(f"sram-misses: fault in {arguments.expect_macro} {'caught and named' if passed else 'NOT caught'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
