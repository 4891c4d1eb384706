#!/usr/bin/env python3
"""Give each SRAM's BIST clock the read delay of its functional clock"""

import argparse
import os
import re

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def clock_nets(netlist):
    """A_CLK and A_BIST_CLK nets of every macro instance, by unescaped name."""
    nets = {}
    statement = None
    with open(netlist) as source:
        for line in source:
            if statement is None:
                match = re.match(rf"\s*{MACRO}\s+\\?(\S+)\s*\(", line)
                if not match:
                    continue
                name = match.group(1)
                statement = ""
            statement += line
            if statement.rstrip().endswith(");"):
                pins = dict(re.findall(r"\.(A_CLK|A_BIST_CLK)\(\s*\\?([^\s()]+)\s*\)", statement))
                nets[name] = (pins.get("A_CLK"), pins.get("A_BIST_CLK"))
                statement = None
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("netlist")
    args = parser.parse_args()

    # The copy is sound only where both clock pins share one net
    nets = clock_nets(args.netlist)
    if not nets:
        raise SystemExit(f"sdf bist clock: no {MACRO} in {args.netlist}")
    for name, (functional, bist) in sorted(nets.items()):
        if functional is None or functional != bist:
            raise SystemExit(f"sdf bist clock: {name} has A_CLK on {functional} and A_BIST_CLK on {bist}")

    # Repeat every A_CLK to A_DOUT row inside the macro cells as A_BIST_CLK
    temporary = args.sdf + ".part"
    inside = False
    added = 0
    with open(args.sdf) as source, open(temporary, "w") as output:
        for line in source:
            if line.lstrip().startswith("(CELLTYPE"):
                inside = f'"{MACRO}"' in line
            output.write(line)
            if inside and "(IOPATH A_CLK A_DOUT[" in line:
                output.write(line.replace("(IOPATH A_CLK ", "(IOPATH A_BIST_CLK ", 1))
                added += 1
    if added != 64 * len(nets):
        os.remove(temporary)
        raise SystemExit(f"sdf bist clock: {added} A_CLK read rows for {len(nets)} macros, expected {64 * len(nets)}")
    os.replace(temporary, args.sdf)
    print(f"sdf: A_BIST_CLK of {len(nets)} macros takes the A_CLK read delay, {added} rows added to {args.sdf}")


if __name__ == "__main__":
    main()
