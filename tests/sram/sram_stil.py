#!/usr/bin/env python3
# SRAM patterns in STIL

import argparse
import json
import os
import sys

PROGRAM = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "program")
sys.path.insert(0, PROGRAM)
import stil  # noqa: E402
from make_program import IR_SCAN, Block, Tap  # noqa: E402


def log(text):
    print(f"sram-stil: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="SRAM patterns in STIL")
    parser.add_argument("--patterns", required=True, help="pattern file of the generator")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, help="STIL file to write")
    parser.add_argument("--strobes", required=True, help="map of every strobe to its flop, to write")
    arguments = parser.parse_args()

    with open(arguments.patterns) as source:
        data = json.load(source)
    chains = data["chains"]
    observers = data["observers"]
    block = Block(arguments.netlist)
    doc = block.document("Yardarm-DSB SRAM functional-pin patterns")
    block.tap_table(doc)
    block.shift_tables(doc)
    for chain in chains:
        doc.chain(f"chain_{chain['id']}", len(chain["flops"]), f"scan_in[{chain['scan_in']}]",
                  f"scan_out[{chain['scan_out']}]")
    doc.group("_si", [f"scan_in[{chain['scan_in']}]" for chain in chains])
    doc.group("_so", [f"scan_out[{chain['scan_out']}]" for chain in chains])
    count = len(chains)

    # Reset every domain with the clocks still, then select SCAN with both
    # core resets inactive
    setup = doc.macro("test_setup")
    setup.W("tap")
    block.power_up(setup, {"tms": "1", "axis_tready": "1"})
    tap = Tap(setup)
    tap.reset()
    setup.C({"rst_n": "1", "ring_rst_n": "1"})
    tap.to_idle()
    tap.load_ir(IR_SCAN)
    tap.idle(2)

    # Shift with scan_en high, strobing before each rising edge
    load_unload = doc.procedure("load_unload")
    load_unload.W("shift")
    load_unload.V({"scan_en": "1", "clk": "0", "ring_clk": "0", "tck": "0", "_so": "X" * count})
    load_unload.shift().V({"_si": "#" * count, "_so": "#" * count, "clk": "P", "ring_clk": "P"})

    # Capture pulses with scan_en low: the macro access, then the capture register
    capture = doc.procedure("capture")
    capture.W("capture")
    capture.V({"scan_en": "0", "clk": "P", "ring_clk": "P", "tck": "0", "_so": "X" * count})

    # Chains are shifted from their last flop, so the data runs backwards
    def scan_data(pattern_data, kind):
        values = {}
        for chain, bits in zip(chains, pattern_data):
            text = bits[::-1]
            if kind == "unload":
                text = text.replace("0", "L").replace("1", "H")
                values[f"scan_out[{chain['scan_out']}]"] = text
            else:
                values[f"scan_in[{chain['scan_in']}]"] = text
        return values

    # One STIL pattern for each load, which unloads the one before
    patterns = data["patterns"]
    unknown = ["X" * len(chain["flops"]) for chain in chains]
    zeros = ["0" * len(chain["flops"]) for chain in chains]
    for number, pattern in enumerate(patterns + [None]):
        name = pattern["name"] if pattern else "sram_unload"
        body = doc.pattern(name)
        body.W("tap")
        if number == 0:
            body.macro("test_setup")
        previous = patterns[number - 1]["unload"] if number else unknown
        values = scan_data(pattern["load"] if pattern else zeros, "load")
        values.update(scan_data(previous, "unload"))
        body.comment(pattern["text"] if pattern else "unload of the last pattern")
        body.call("load_unload", values)
        if pattern:
            for _ in range(data["capture_clocks"]):
                body.call("capture")
    doc.write(arguments.output)

    # Name the flop behind every strobe, read back from the file as written
    written = stil.read(arguments.output)
    position = {}
    for chain in chains:
        position[f"scan_out[{chain['scan_out']}]"] = chain
    names = list(written.patterns)
    strobes = {}
    shifted = {}
    total = 0
    for cycle in stil.cycles(written):
        if cycle.table != "shift":
            continue
        pattern_number = names.index(cycle.pattern)
        for signal, chain in position.items():
            character = cycle.values.get(signal)
            key = (cycle.pattern, signal)
            if character is None or cycle.values.get("clk") != "P":
                continue
            index = shifted.get(key, 0)
            shifted[key] = index + 1
            if character not in "LH":
                continue
            flop = chain["flops"][len(chain["flops"]) - 1 - index]
            macro, bit = observers.get(flop, [["", -1]])[0]
            strobes[f"{cycle.pattern} {cycle.number} {signal}"] = {"flop": flop, "macro": macro, "bit": bit,
                                                                  "captured": names[pattern_number - 1]}
            total += 1
            if pattern_number == 0:
                raise SystemExit("sram-stil: the first load strobes an unload")
    with open(arguments.strobes, "w") as output:
        json.dump({"macros": data["macros"], "strobes": strobes}, output)
    log(f"{len(names)} STIL patterns with {total} strobes written to {arguments.output}")


if __name__ == "__main__":
    main()
