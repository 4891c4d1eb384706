#!/usr/bin/env python3
# ECO fault patches

import difflib
import pathlib
import sys

RTL_PATCH = pathlib.Path("eco/rtl.patch")
FAULTS = pathlib.Path("tests/faults")

# Each fault: file, what it plants, and the line edits on eco/rtl.patch
EDITS = {
    "eco_update_rising_edge.patch": (
        "the update stages load on the rising tck edge again, as in release 1.1",
        [("+  always_ff @(negedge tck or negedge update_rst_n_q) begin", "+  always_ff @(posedge tck or negedge update_rst_n_q) begin"),
         ("+  always_ff @(negedge tck) begin", "+  always_ff @(posedge tck) begin")],
    ),
    "eco_old_handshake.patch": (
        "the node and core resets no longer clear the TAP's synchronizers, as in release 1.1",
        [("+  assign ring_sync_rst_n = trst_n && ring_rst_n;", "+  assign ring_sync_rst_n = trst_n;"),
         ("+  assign mbist_sync_rst_n = trst_n && core_rst_n;", "+  assign mbist_sync_rst_n = trst_n;")],
    ),
}


def main():
    original = RTL_PATCH.read_text().splitlines(keepends=True)
    for name, (planted, edits) in EDITS.items():
        faulty = list(original)
        for old, new in edits:
            hits = [index for index, line in enumerate(faulty) if line.rstrip("\n") == old]
            if not hits:
                sys.exit(f"eco_fault_patches: {name}: no line '{old}' in {RTL_PATCH}")
            for index in hits:
                faulty[index] = new + "\n"
        diff = difflib.unified_diff(original, faulty, f"a/{RTL_PATCH}", f"b/{RTL_PATCH}")
        text = (f"deliberate test bug: {planted}\n"
                f"(written by scripts/eco_fault_patches.py from {RTL_PATCH})\n\n"
                + "".join(diff))
        (FAULTS / name).write_text(text)
        print(f"eco_fault_patches: {FAULTS / name}, {len(edits)} edits")


if __name__ == "__main__":
    main()
