#!/usr/bin/env python3
"""Planted faults for the test program replays"""

import argparse
import re


def instance_span(lines, name):
    """First and last line of the instance called name."""
    pattern = re.compile(r"^\s*\w+\s+(\\" + re.escape(name) + r"\s|" + re.escape(name) + r"\s*\()")
    for first, line in enumerate(lines):
        if pattern.match(line):
            for last in range(first, len(lines)):
                if lines[last].rstrip().endswith(");"):
                    return first, last
    raise SystemExit(f"plant fault: no instance {name} in the netlist")


def chain_element(chains, chain, stage):
    current = None
    position = 0
    with open(chains) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                position = 0
                continue
            if current != chain or words[0] == "lockup":
                continue
            if position == stage:
                return words[0]
            position += 1
    raise SystemExit(f"plant fault: chain {chain} has no stage {stage}")


def cut_chain(args):
    name = chain_element(args.chains, args.chain, args.stage)
    with open(args.netlist) as source:
        lines = source.readlines()
    first, last = instance_span(lines, name)
    text = "".join(lines[first:last + 1])
    cut, count = re.subn(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(1'b0)", text)
    if count != 1:
        raise SystemExit(f"plant fault: {name} has {count} scan data pins")
    lines[first:last + 1] = [cut]
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"plant fault: scan data of chain {args.chain} stage {args.stage} ({name}) tied low in {args.output}")


def stick_macro(args):
    name = f"u_buffer.g_macro[{args.macro}].u_sram.u_macro"
    with open(args.netlist) as source:
        lines = source.readlines()
    first, last = instance_span(lines, name)
    text = "".join(lines[first:last + 1])
    match = re.search(r"\.A_DOUT\(\{(.*?)\}\)", text, re.S)
    if not match:
        raise SystemExit(f"plant fault: {name} has no A_DOUT bus")
    nets = [net.strip() for net in match.group(1).split(",")]
    if len(nets) != 64:
        raise SystemExit(f"plant fault: A_DOUT of {name} has {len(nets)} nets")
    net = nets[63 - args.bit]
    nets[63 - args.bit] = "stuck_fault_dout"
    # An escaped name ends at white space, so keep one after each
    text = text[:match.start(1)] + ", ".join(f"{net} " for net in nets) + text[match.end(1):]

    # Feed the loads of the data bit from a constant and leave the macro pin open
    planted = f" wire stuck_fault_dout;\n assign {net} = 1'b0;\n"
    lines[first:last + 1] = [planted + text]
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"plant fault: A_DOUT[{args.bit}] of macro {args.macro} ({net}) held low in {args.output}")


def flip_strobe(args):
    with open(args.stil) as source:
        text = source.read()
    found = [match for match in re.finditer(rf"\b{re.escape(args.signal)}=H;", text)]
    if not found:
        raise SystemExit(f"plant fault: no strobe of {args.signal} expects H")
    last = found[-1]
    text = text[:last.start()] + f"{args.signal}=L;" + text[last.end():]
    with open(args.output, "w") as output:
        output.write(text)
    line = text.count("\n", 0, last.start()) + 1
    print(f"plant fault: last H strobe of {args.signal} (line {line}) expects L in {args.output}")


def slow_link(args):
    name = chain_element(args.chains, args.chain, args.stage)
    escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)
    delay = f"({args.delay:.4f}::{args.delay:.4f})"
    inside = False
    changed = 0
    with open(args.sdf) as source, open(args.output, "w") as output:
        for line in source:
            if line.strip().startswith("(INSTANCE"):
                inside = line.strip() == f"(INSTANCE {escaped})"
            if inside and "(IOPATH CLK Q " in line:
                line = re.sub(r"\(IOPATH CLK Q \([^()]*\) \([^()]*\)\)", f"(IOPATH CLK Q {delay} {delay})", line)
                changed += 1
            output.write(line)
    if changed == 0:
        raise SystemExit(f"plant fault: no clock-to-output delay of {name} in {args.sdf}")
    print(f"plant fault: clock to Q of chain {args.chain} stage {args.stage} ({name}) set to {args.delay:g} ns "
          f"in {changed} rows of {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="fault", required=True)

    chain = commands.add_parser("chain", help="tie the scan data pin of one chain element low")
    chain.add_argument("netlist")
    chain.add_argument("chains")
    chain.add_argument("output")
    chain.add_argument("--chain", type=int, default=3)
    chain.add_argument("--stage", type=int, default=600)
    chain.set_defaults(run=cut_chain)

    macro = commands.add_parser("macro", help="hold one read data bit of one macro low")
    macro.add_argument("netlist")
    macro.add_argument("output")
    macro.add_argument("--macro", type=int, default=5)
    macro.add_argument("--bit", type=int, default=37)
    macro.set_defaults(run=stick_macro)

    strobe = commands.add_parser("strobe", help="expect the wrong level at the last high strobe of a signal")
    strobe.add_argument("stil")
    strobe.add_argument("output")
    strobe.add_argument("--signal", default="tdo")
    strobe.set_defaults(run=flip_strobe)

    link = commands.add_parser("link", help="delay one chain element's clock to output in a copy of an SDF")
    link.add_argument("sdf")
    link.add_argument("chains")
    link.add_argument("output")
    link.add_argument("--chain", type=int, default=3)
    link.add_argument("--stage", type=int, default=600)
    link.add_argument("--delay", type=float, default=45.0)
    link.set_defaults(run=slow_link)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
