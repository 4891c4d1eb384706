#!/usr/bin/env python3
"""Timing view against the flat block"""

import argparse
import sys

ABSOLUTE_NS = 0.010
RELATIVE = 0.02


def read_table(path):
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 4:
                continue
            port, clock, arc, value = fields
            rows[(port, arc)] = (clock, None if value == "none" else float(value))
    return rows


def group_name(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="MODE_CORNER")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        flat = read_table(args.flat)
        model = read_table(args.model)
    except OSError as error:
        print(f"check-views: {args.view} FAIL, {error}")
        return 1

    # Compare every port and arc that either side measured
    rows = []
    failures = 0
    compared = 0
    for key in sorted(set(flat) | set(model)):
        port, arc = key
        clock, flat_value = flat.get(key, ("-", None))
        model_value = model.get(key, (clock, None))[1]
        if key not in flat or key not in model:
            verdict = "missing"
        elif flat_value is None and model_value is None:
            verdict = "untimed"
        elif flat_value is None or model_value is None:
            verdict = "one-sided"
        else:
            compared += 1
            difference = model_value - flat_value
            limit = max(ABSOLUTE_NS, RELATIVE * abs(flat_value))
            verdict = "ok" if abs(difference) <= limit else "differs"
        if verdict in ("missing", "one-sided", "differs"):
            failures += 1
        rows.append((port, clock, arc, flat_value, model_value, verdict))

    def show(value):
        return "-" if value is None else f"{value:.4f}"

    with open(args.report, "w") as report:
        report.write(f"{'port':<18} {'clock':<9} {'arc':<17} {'model':>9} {'flat':>9} {'diff':>8}  verdict\n")
        for port, clock, arc, flat_value, model_value, verdict in rows:
            difference = "-"
            if flat_value is not None and model_value is not None:
                difference = f"{model_value - flat_value:+.4f}"
            report.write(f"{port:<18} {clock:<9} {arc:<17} {show(model_value):>9} "
                         f"{show(flat_value):>9} {difference:>8}  {verdict}\n")

    # Print the largest difference of each port group and arc
    worst = {}
    for port, clock, arc, flat_value, model_value, verdict in rows:
        key = (group_name(port), arc)
        if flat_value is None or model_value is None:
            size = float("inf") if verdict != "untimed" else -1.0
        else:
            size = abs(model_value - flat_value)
        if key not in worst or size > worst[key][0]:
            worst[key] = (size, port, arc, flat_value, model_value, verdict)
    print(f"check-views: {args.view}, largest difference per port group (ns)")
    print(f"  {'port':<18} {'arc':<17} {'model':>9} {'flat':>9}  verdict")
    for key in sorted(worst):
        _, port, arc, flat_value, model_value, verdict = worst[key]
        if verdict == "untimed":
            continue
        print(f"  {port:<18} {arc:<17} {show(model_value):>9} {show(flat_value):>9}  {verdict}")

    if compared == 0:
        print(f"check-views: {args.view} FAIL, no timed arc to compare")
        return 1
    if failures:
        print(f"check-views: {args.view} FAIL, {failures} of {len(rows)} arcs outside 2% or 10 ps, see {args.report}")
        return 1
    print(f"check-views: {args.view} PASS, {compared} arcs within 2% or 10 ps, table in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
