#!/usr/bin/env python3
# Stuck SRAM pin in a netlist copy

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Tie one functional pin of one macro to a constant")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro", required=True, help="instance name of the macro")
    parser.add_argument("--pin", required=True, help="pin, with its bit for a bus, such as A_DIN[37]")
    parser.add_argument("--stuck", type=int, choices=(0, 1), required=True)
    arguments = parser.parse_args()

    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", arguments.pin)
    if not match:
        raise SystemExit(f"plant-sram-fault: cannot read pin {arguments.pin}")
    pin, bit = match.group(1), match.group(2)
    constant = f"1'b{arguments.stuck}"

    with open(arguments.netlist) as source:
        text = source.read()

    # Find the instance statement
    head = re.search(r"^\s*\w+\s+\\?" + re.escape(arguments.macro) + r"\s*\(", text, re.M)
    if not head:
        raise SystemExit(f"plant-sram-fault: no instance {arguments.macro} in {arguments.netlist}")
    end = text.index(";", head.end())
    statement = text[head.start():end]

    # Replace the one connection
    connection = re.search(r"\." + pin + r"\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", statement)
    if not connection:
        raise SystemExit(f"plant-sram-fault: {arguments.macro} has no pin {pin}")
    nets = connection.group(1)
    if bit is None:
        if nets.startswith("{"):
            raise SystemExit(f"plant-sram-fault: {pin} is a bus, give its bit")
        replaced = constant
        was = nets
    else:
        if not nets.startswith("{"):
            raise SystemExit(f"plant-sram-fault: {pin} is not connected as a bus")
        # Keep the space that ends an escaped name
        parts = nets[1:-1].split(",")
        position = len(parts) - 1 - int(bit)
        if position < 0:
            raise SystemExit(f"plant-sram-fault: {pin} has {len(parts)} bits")
        was = parts[position]
        parts[position] = f" {constant} "
        replaced = "{" + ",".join(parts) + "}"
    changed = statement[:connection.start(1)] + replaced + statement[connection.end(1):]
    with open(arguments.output, "w") as output:
        output.write(text[:head.start()] + changed + text[end:])
    print(f"plant-sram-fault: {arguments.macro} {arguments.pin} ({was.strip()}) tied to {constant} "
          f"in {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
