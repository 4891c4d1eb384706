#!/usr/bin/env python3
# Design file of a speed grade

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--period", type=float, required=True, help="clk period of the grade in ns")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

# Copy the design file with the core clock's period and target replaced
with open(args.source) as source:
    design = json.load(source)
core = design["clocks"][0]
if core["port"] != "clk":
    raise SystemExit(f"write_grade_design: the first clock is {core['port']}, not clk")
core["period_ns"] = args.period
core["target_ns"] = args.period

with open(args.target, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
print(f"write_grade_design: {args.target} with clk at {args.period} ns")
