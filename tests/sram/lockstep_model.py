#!/usr/bin/env python3
# Copy of the testbench's SRAM model for the lockstep bench

import argparse

KIT_NAME = "RM_IHPSG13_1P_512x64_c2_bm_bist"
COPY_NAME = "dsb_sram_model_own"

# Differences that the lockstep must find, each one edit of the copy:
# the text it replaces and what it puts there
FAULTS = {
    "write_through_old": (
        "if (read == 1'b1) read_q <= word;",
        "if (read == 1'b1) read_q <= memory[target];",
        "a write-through reads the word as it was before the write"),
    "bist_mask": (
        "wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;",
        "wire [63:0] mask = A_BM;",
        "the BIST port writes with A_BM in place of A_BIST_BM"),
    "read_disabled": (
        "end else if (enable == 1'b1 && read == 1'b1) begin",
        "end else if (read == 1'b1) begin",
        "a read with the port's enable low still reads"),
    "bist_clock": (
        "wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;",
        "wire        clock = A_CLK;",
        "the BIST port is clocked by A_CLK"),
}


def replace_once(text, old, new, what, source):
    found = text.count(old)
    if found != 1:
        raise SystemExit(f"lockstep-model: {what}: '{old}' is in {source} {found} times, not once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Rename the own SRAM model, and plant one difference if asked")
    parser.add_argument("model", help="tb/dsb_sram_model.sv")
    parser.add_argument("output")
    parser.add_argument("--fault", default="none", choices=["none"] + sorted(FAULTS))
    arguments = parser.parse_args()

    with open(arguments.model) as source:
        text = source.read()

    # The kit's model has the same module name, so the copy takes another
    text = replace_once(text, f"module {KIT_NAME} (", f"module {COPY_NAME} (", "rename", arguments.model)
    if KIT_NAME in text:
        raise SystemExit(f"lockstep-model: {arguments.model} names {KIT_NAME} more than once")

    note = "none"
    if arguments.fault != "none":
        old, new, note = FAULTS[arguments.fault]
        text = replace_once(text, old, new, arguments.fault, arguments.model)

    with open(arguments.output, "w") as output:
        output.write(f"// Copy of {arguments.model} for the lockstep bench, module {COPY_NAME}, planted: {note}\n")
        output.write(text)
    print(f"lockstep-model: {arguments.output} from {arguments.model}, planted: {note}")


if __name__ == "__main__":
    main()
