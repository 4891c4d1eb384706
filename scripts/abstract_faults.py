#!/usr/bin/env python3
"""Faulty copies of the abstract"""

import re
import sys


def edit_pin(text, name, edit):
    # Apply an edit to the block of one pin only
    pattern = re.compile(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", re.S | re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"abstract-faults: no pin {name}")
    return text[:match.start()] + edit(match.group(0)) + text[match.end():]


def shift_first_rect(block):
    def shift(match):
        return f"RECT  {float(match.group(1)) + 1.0:.3f} {match.group(2)} {float(match.group(3)) + 1.0:.3f} "
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) ", shift, block, count=1)


def drop_tap_rail(block):
    # Remove the TopMetal2 rail that holds the middle row of taps
    return re.sub(r"^\s+RECT\s+\S+ 713\.14 \S+ 719\.14 ;\n", "", block, flags=re.M)


def close_layer(text, layer):
    rect = "     RECT  0 0 {} {} ;\n".format(*re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    return text.replace("  OBS\n", f"  OBS\n    LAYER {layer} ;\n{rect}", 1)


def open_layer(text, layer):
    return re.sub(rf"^    LAYER {layer} ;\n(\s+RECT .*\n)+", "", text, flags=re.M)


FAULTS = {
    "pin_moved": lambda text: edit_pin(text, "lane_data[0]", shift_first_rect),
    "pin_layer": lambda text: edit_pin(text, "tdo", lambda block: block.replace("LAYER Metal2 ;", "LAYER Metal4 ;")
                                       .replace("LAYER Metal3 ;", "LAYER Metal4 ;")),
    "pin_missing": lambda text: edit_pin(text, "ring_out_frame", lambda block: ""),
    "rail_signal": lambda text: edit_pin(text, "VSS", lambda block: block.replace("USE GROUND", "USE SIGNAL")),
    "tap_uncovered": lambda text: edit_pin(text, "VDD", drop_tap_rail),
    "metal3_open": lambda text: open_layer(text, "Metal3"),
    "topmetal2_closed": lambda text: close_layer(text, "TopMetal2"),
}


def main():
    fault, source, target = sys.argv[1:4]
    with open(source) as lef:
        text = lef.read()
    faulty = FAULTS[fault](text)
    if faulty == text:
        sys.exit(f"abstract-faults: {fault} changed nothing")
    with open(target, "w") as lef:
        lef.write(faulty)


if __name__ == "__main__":
    main()
