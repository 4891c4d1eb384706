#!/usr/bin/env python3
"""Test program in STIL"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil  # noqa: E402
from stil_vectors import top_ports  # noqa: E402

TOP = "yardarm_dsb"
CLOCKS = ("clk", "ring_clk", "tck")
RESET_LOW_CELL = re.compile(r"^sg13g2_s?dfrbp")

TAP_PERIOD = 50.0
CORE_PERIOD = 7.142
SHIFT_PERIOD = 40.0

IR_SCAN = 0b1000
IR_MBIST = 0b1001
IR_RING = 0b1010
IR_CAPTURE = 0b0101
MBIST_BITS = 18
RING_BITS = 24

# March C- is 10 operations on each of 512 words, so done cannot be set
# before this many core cycles after the request.
MARCH_CYCLES = 5120
BIST_CYCLES = 5200
SCRATCH = 0x04

TAP_NEXT = {
    "reset": ("idle", "reset"), "idle": ("idle", "select_dr"),
    "select_dr": ("capture_dr", "select_ir"), "capture_dr": ("shift_dr", "exit1_dr"),
    "shift_dr": ("shift_dr", "exit1_dr"), "exit1_dr": ("pause_dr", "update_dr"),
    "pause_dr": ("pause_dr", "exit2_dr"), "exit2_dr": ("shift_dr", "update_dr"),
    "update_dr": ("idle", "select_dr"), "select_ir": ("capture_ir", "reset"),
    "capture_ir": ("shift_ir", "exit1_ir"), "shift_ir": ("shift_ir", "exit1_ir"),
    "exit1_ir": ("pause_ir", "update_ir"), "pause_ir": ("pause_ir", "exit2_ir"),
    "exit2_ir": ("shift_ir", "update_ir"), "update_ir": ("idle", "select_dr"),
}


class Block:
    """Ports of the block and the waveform tables that every file shares."""

    def __init__(self, netlist):
        ports = top_ports(netlist, TOP)
        self.inputs = []
        self.outputs = []
        self.buses = {}
        for port, (direction, width, low) in ports.items():
            names = [port] if width == 0 else [f"{port}[{bit}]" for bit in range(low, low + width)]
            if width:
                self.buses[port] = names
            (self.inputs if direction == "input" else self.outputs).extend(names)
        for needed in CLOCKS + ("tms", "tdi", "trst_n", "rst_n", "ring_rst_n", "scan_en", "tdo", "tdo_en"):
            if needed not in self.inputs + self.outputs:
                raise SystemExit(f"make program: {TOP} has no port {needed}")

    def document(self, title):
        doc = stil.Document(title)
        for name in self.inputs:
            doc.signal(name, "In")
        for name in self.outputs:
            doc.signal(name, "Out")
        doc.group("all_in", self.inputs)
        doc.group("all_out", self.outputs)
        data_in = [name for name in self.inputs if name not in CLOCKS]
        doc.group("data_in", data_in)
        for port, names in self.buses.items():
            doc.group(port, names)
        return doc

    def table(self, doc, name, period, clock_edges, strobe):
        waveforms = {"data_in": {"01": [(0.0, "D/U")]}, "all_out": {"LHXT": [(strobe, "L/H/X/T")]}}
        for clock in CLOCKS:
            shapes = {"01": [(0.0, "D/U")]}
            if clock in clock_edges:
                shapes["P"] = clock_edges[clock]
            waveforms[clock] = shapes
        doc.table(name, period, waveforms)

    # The clocks rise apart from each other and from the input changes at 0 ns
    def tap_table(self, doc):
        late = [(5.0, "U"), (30.0, "D")]
        self.table(doc, "tap", TAP_PERIOD, {"tck": [(0.0, "D"), (25.0, "U")], "clk": late, "ring_clk": late}, 20.0)

    def core_table(self, doc):
        self.table(doc, "core", CORE_PERIOD, {"clk": [(0.0, "D"), (CORE_PERIOD / 2, "U")]}, 3.0)

    def shift_tables(self, doc):
        edges = [(0.0, "D"), (20.0, "U")]
        self.table(doc, "shift", SHIFT_PERIOD, {"clk": edges, "ring_clk": edges}, 10.0)
        self.table(doc, "capture", SHIFT_PERIOD, {"clk": edges, "ring_clk": edges}, 10.0)

    def start(self, body, levels):
        """Set every pin, inputs low unless given, outputs unchecked."""
        inputs = "".join(levels.get(name, "0") for name in self.inputs)
        body.C({"all_in": inputs, "all_out": "X" * len(self.outputs)})

    def power_up(self, body, levels):
        """Set every pin with rst_n, ring_rst_n and trst_n low, and hold every
        clock still for one vector, so that the resets have settled before
        the first clock edge."""
        self.start(body, {**levels, "rst_n": "0", "ring_rst_n": "0", "trst_n": "0"})
        body.V({clock: "0" for clock in CLOCKS})


class Tap:
    """TAP sequences, one tck cycle a vector, with tdo and tdo_en expected."""

    def __init__(self, body):
        self.body = body
        self.state = None

    def cycle(self, tms, tdi=0, tdo="X", extra=None):
        if self.state is None:
            enable = "X"
        else:
            enable = "H" if self.state in ("shift_dr", "shift_ir") else "L"
        values = {"tck": "P", "tms": str(tms), "tdi": str(tdi), "tdo": tdo, "tdo_en": enable}
        values.update(extra or {})
        self.body.V(values)
        if self.state is not None:
            self.state = TAP_NEXT[self.state][tms]

    def reset(self, cycles=2, extra=None):
        """Hold trst_n low with tms high, then release it."""
        for _ in range(cycles):
            self.cycle(1, extra={"trst_n": "0", **(extra or {})})
            self.state = "reset"
        self.body.C({"trst_n": "1"})

    def to_idle(self):
        for _ in range(5):
            self.cycle(1)
        self.state = "reset"
        self.cycle(0)

    def idle(self, cycles):
        for _ in range(cycles):
            assert self.state in ("idle", "update_dr", "update_ir")
            self.cycle(0)

    def shift(self, length, value, expected):
        """Shift from a capture state to Exit1, least significant bit first."""
        for index in range(length):
            bit = "X" if expected is None else "LH"[(expected >> index) & 1]
            self.cycle(1 if index == length - 1 else 0, (value >> index) & 1, bit)

    def load_ir(self, code):
        assert self.state == "idle"
        for tms in (1, 1, 0, 0):
            self.cycle(tms)
        self.shift(4, code, IR_CAPTURE)
        self.cycle(1)
        self.cycle(0)

    def scan_dr(self, length, value, expected, settle=4):
        """Scan a data register from Run-Test/Idle. The idle cycles first let
        the synchronizers in front of Capture-DR see the other clocks' state."""
        self.idle(settle)
        for tms in (1, 0, 0):
            self.cycle(tms)
        self.shift(length, value, expected)
        self.cycle(1)
        self.cycle(0)


def cell_types(netlist):
    """Cell of every instance, by instance name without escapes, with the
    flops whose reset pin is tied inactive marked as having no reset."""
    cells = {}
    drivers = {}
    resets = {}
    instance = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
    connection = re.compile(r"\.(\w+)\(\s*\\?([^\s()]+)\s*\)")
    statement = ""
    with open(netlist) as source:
        for line in source:
            if not statement:
                match = instance.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            cell, name = instance.match(statement).groups()
            pins = dict(connection.findall(statement))
            statement = ""
            cells[name] = cell
            for pin in ("X", "Y", "L_HI", "L_LO"):
                if pin in pins:
                    drivers[pins[pin]] = (cell, pins.get("A"))
            if "RESET_B" in pins:
                resets[name] = pins["RESET_B"]

    # Trace each reset pin back through buffers and inverters to a tie cell
    for name, net in resets.items():
        inverted = False
        for _ in range(64):
            cell, source_net = drivers.get(net, ("", None))
            if cell.startswith("sg13g2_tie"):
                if (cell == "sg13g2_tiehi") != inverted:
                    cells[name] = "no_reset:" + cells[name]
                break
            if cell.startswith("sg13g2_inv_"):
                inverted = not inverted
            elif not cell.startswith("sg13g2_buf_"):
                break
            net = source_net
    return cells


def read_chains(path, cells):
    """Chains with the reset value of each flop, from scan_in to scan_out.
    The value comes from the flop's cell and not from its register's name:
    a register that resets to 1 is kept inverted in a flop that resets to 0,
    and the chain shifts the flop's own value."""
    chains = []
    resets = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append((int(words[1]), words[2], words[3], int(words[4])))
                resets[chains[-1][0]] = []
            elif words[0] != "lockup":
                if not chains:
                    raise SystemExit(f"make program: flop before the first chain in {path}")
                cell = cells.get(words[0], "")
                resets[chains[-1][0]].append("0" if RESET_LOW_CELL.search(cell) else "X")
    if not chains:
        raise SystemExit(f"make program: no chain in {path}")
    for number, _, _, length in chains:
        if len(resets[number]) != length:
            raise SystemExit(f"make program: chain {number} has length {length} and {len(resets[number])} flops")
    return chains, resets


def flush_data(length, phase):
    return "".join("0011"[(index + phase) % 4] for index in range(length))


def scan_program(block, netlist, chains_path):
    chains, resets = read_chains(chains_path, cell_types(netlist))
    doc = block.document("Yardarm-DSB scan protocol and chain flush")
    block.tap_table(doc)
    block.shift_tables(doc)
    for number, scan_in, scan_out, length in chains:
        doc.chain(f"chain_{number}", length, scan_in, scan_out)
    doc.group("_si", [scan_in for _, scan_in, _, _ in chains])
    doc.group("_so", [scan_out for _, _, scan_out, _ in chains])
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

    # Shift with scan_en high, strobe before each rising edge
    load_unload = doc.procedure("load_unload")
    load_unload.W("shift")
    load_unload.V({"scan_en": "1", "clk": "0", "ring_clk": "0", "tck": "0", "_so": "X" * count})
    load_unload.shift().V({"_si": "#" * count, "_so": "#" * count, "clk": "P", "ring_clk": "P"})

    # One capture pulse on both clocks with scan_en low
    capture = doc.procedure("capture")
    capture.W("capture")
    capture.V({"scan_en": "0", "clk": "P", "ring_clk": "P", "tck": "0", "_so": "X" * count})

    pattern = doc.pattern("chain_flush")
    pattern.W("tap")
    pattern.comment("Select SCAN through the TAP")
    pattern.macro("test_setup")
    first = {}
    second = {}
    for number, scan_in, scan_out, length in chains:
        data = flush_data(length, number)
        first[scan_in] = data
        first[scan_out] = "X" * length
        second[scan_in] = data
        second[scan_out] = data.replace("0", "L").replace("1", "H")
    pattern.comment("Load 0011 into every chain")
    pattern.call("load_unload", first)
    pattern.comment("Load again and unload the first load")
    pattern.call("load_unload", second)
    pattern.comment("End of shift")
    pattern.W("shift")
    pattern.V({"scan_en": "0", "clk": "0", "ring_clk": "0", "_si": "0" * count, "_so": "X" * count})

    # Load every flop with the opposite of its reset value, pulse the capture
    # clocks with both resets low, and unload the reset values. The result of
    # a capture is known without simulation only under reset.
    pattern = doc.pattern("reset_capture")
    pattern.W("tap")
    pattern.comment("Select SCAN through the TAP")
    pattern.macro("test_setup")
    load = {}
    unload = {}
    unknown = 0
    for number, scan_in, scan_out, length in chains:
        order = resets[number][::-1]
        unknown += order.count("X")
        load[scan_in] = "".join({"0": "1", "1": "0", "X": "0"}[value] for value in order)
        load[scan_out] = "X" * length
        unload[scan_in] = "0" * length
        unload[scan_out] = "".join({"0": "L", "1": "H", "X": "X"}[value] for value in order)
    if unknown:
        print(f"make program: {unknown} flops have no known reset value and are not checked")
    pattern.comment("Load the opposite of every reset value")
    pattern.call("load_unload", load)
    pattern.comment("Capture with both resets low")
    pattern.C({"rst_n": "0", "ring_rst_n": "0"})
    pattern.call("capture")
    pattern.C({"rst_n": "1", "ring_rst_n": "1"})
    pattern.comment("Unload the reset values")
    pattern.call("load_unload", unload)
    pattern.comment("End of shift")
    pattern.W("shift")
    pattern.V({"scan_en": "0", "clk": "0", "ring_clk": "0", "_si": "0" * count, "_so": "X" * count})
    return doc


def mbist_program(block, first_poll):
    doc = block.document("Yardarm-DSB memory BIST through the TAP")
    block.tap_table(doc)
    block.core_table(doc)
    pattern = doc.pattern("mbist")
    tap = Tap(pattern)
    stopped = {"clk": "0"}

    def core(cycles):
        pattern.W("core")
        pattern.loop(cycles).V({"clk": "P", "tck": "0", "ring_clk": "0"})
        pattern.C({"clk": "0"})
        pattern.W("tap")

    # Reset every domain, then let the core leave reset
    pattern.W("tap")
    pattern.comment("Reset every domain")
    block.power_up(pattern, {"tms": "1", "axis_tready": "1"})
    tap.reset(4, {"ring_clk": "P", **stopped})
    pattern.C({"ring_rst_n": "1"})
    for _ in range(8):
        tap.cycle(1, extra={"ring_clk": "P", **stopped})
    core(10)
    pattern.C({"rst_n": "1"})
    core(10)

    # Select MBIST and read the result of no run
    pattern.comment("Select MBIST and read the idle result")
    tap.to_idle()
    tap.load_ir(IR_MBIST)
    tap.scan_dr(MBIST_BITS, 0, 0)

    # Request the run, whose capture still shows no run
    pattern.comment("Request the run")
    tap.scan_dr(MBIST_BITS, 1, 0)

    # Poll once before March C- can have ended, then once after its limit
    pattern.comment("Run March C-")
    core(first_poll)
    pattern.comment("Poll, active and not done")
    tap.scan_dr(MBIST_BITS, 1, 0b01)
    pattern.comment("Run to the end of the limit")
    core(BIST_CYCLES - first_poll)
    pattern.comment("Poll, done with sixteen pass bits")
    passed = (0xFFFF << 2) | 0b11
    tap.scan_dr(MBIST_BITS, 1, passed)

    # Clear the request, after which done and the pass bits stay
    pattern.comment("Clear the request")
    tap.scan_dr(MBIST_BITS, 0, passed)
    core(20)
    pattern.comment("Read the kept result")
    tap.scan_dr(MBIST_BITS, 0, passed & ~1)
    tap.idle(2)
    return doc


def ring_program(block, value):
    doc = block.document("Yardarm-DSB register ring access through the TAP")
    block.tap_table(doc)
    pattern = doc.pattern("ring_access")
    tap = Tap(pattern)
    running = {"clk": "P", "ring_clk": "P"}

    # Reset every domain, first with the clocks still and then running
    pattern.W("tap")
    pattern.comment("Reset every domain")
    block.power_up(pattern, {"tms": "1", "axis_tready": "1"})
    pattern.C(running)
    tap.reset(4)
    pattern.C({"rst_n": "1", "ring_rst_n": "1"})
    for _ in range(8):
        tap.cycle(1)

    # Write SCRATCH, read it back, and capture the read
    pattern.comment("Select RING")
    tap.to_idle()
    tap.load_ir(IR_RING)
    write = (1 << 23) | (SCRATCH << 16) | value
    read = SCRATCH << 16
    pattern.comment("Write SCRATCH")
    tap.scan_dr(RING_BITS, write, 0)
    pattern.comment("Read SCRATCH, capture the write")
    tap.scan_dr(RING_BITS, read, (1 << 23) | (SCRATCH << 16), settle=8)
    pattern.comment("Capture the read")
    tap.scan_dr(RING_BITS, read, (1 << 23) | (SCRATCH << 16) | value, settle=8)
    tap.idle(2)
    return doc


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("program", choices=["scan", "mbist", "ring"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--ring-value", type=lambda text: int(text, 0), default=0xA5C3)
    parser.add_argument("--first-poll", type=int, default=MARCH_CYCLES)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    block = Block(args.netlist)
    if args.program == "scan":
        if not args.chains:
            raise SystemExit("make program: scan needs --chains")
        doc = scan_program(block, args.netlist, args.chains)
    elif args.program == "mbist":
        if not MARCH_CYCLES <= args.first_poll < BIST_CYCLES:
            raise SystemExit(f"make program: the first poll must come {MARCH_CYCLES} to {BIST_CYCLES - 1} cycles after the request")
        doc = mbist_program(block, args.first_poll)
    else:
        doc = ring_program(block, args.ring_value)
    doc.write(args.output)
    print(f"make program: {args.program} written to {args.output}")

    # Count the vectors of each step at each table
    steps = {}
    for cycle in stil.cycles(stil.read(args.output)):
        steps.setdefault((cycle.pattern, cycle.note), {}).setdefault(cycle.table, 0)
        steps[(cycle.pattern, cycle.note)][cycle.table] += 1
    total = 0.0
    for (pattern, note), counts in steps.items():
        time = sum(count * doc.tables[table][0] for table, count in counts.items())
        total += time
        text = ", ".join(f"{count} {table}" for table, count in counts.items())
        print(f"make program: {pattern}: {note}: {text} ({time:.1f} ns)")
    print(f"make program: {args.program} takes {total / 1000.0:.2f} us")


if __name__ == "__main__":
    try:
        main()
    except stil.StilError as error:
        raise SystemExit(f"make program: {error}")
