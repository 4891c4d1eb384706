#!/usr/bin/env python3
"""Replay vectors from a STIL file"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil  # noqa: E402

DRIVE_CODE = {"D": 0, "U": 1, "Z": 2, "N": 3}
COMPARE_CODE = {"L": 0, "H": 1, "T": 2}
KIND_MARK = 0
KIND_DRIVE = 1
KIND_COMPARE = 2
KIND_END = 3
MARK_EVERY = 1000


def top_ports(netlist, top):
    """Ports of the top module with their width, read from its declarations."""
    ports = {}
    inside = False
    with open(netlist) as source:
        for line in source:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*(endmodule|wire|reg|assign)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 0
                ports[name] = (direction, width, int(low) if low is not None else 0)
    if not ports:
        raise SystemExit(f"stil vectors: no module {top} with ports in {netlist}")
    return ports


def port_bit(signal):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", signal)
    if not match:
        raise SystemExit(f"stil vectors: signal {signal} is not a port or port bit")
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def write_include(path, doc, signals, ports, top, patterns, event_count):
    index = {name: position for position, name in enumerate(signals)}
    lines = [f"// Replay ports of {top}, written by stil_vectors.py"]
    lines.append(f"localparam int SIGNALS = {len(signals)};")
    lines.append(f"localparam int EVENTS = {event_count};")
    lines.append(f"localparam int PATTERNS = {len(patterns)};")
    lines.append("localparam string SIGNAL_NAME [SIGNALS] = '{" + ", ".join(f'"{name}"' for name in signals) + "};")
    lines.append("localparam string PATTERN_NAME [PATTERNS] = '{" + ", ".join(f'"{name}"' for name in patterns) + "};")
    lines.append("logic [SIGNALS-1:0] pin_drive;")
    lines.append("wire  [SIGNALS-1:0] pin_seen;")

    # Every port of the top, with the bits that no signal names tied low or left open
    connections = []
    for port, (direction, width, low) in ports.items():
        bits = []
        for bit in reversed(range(low, low + max(width, 1))):
            name = port if width == 0 else f"{port}[{bit}]"
            if name in index:
                bits.append(f"pin_seen[{index[name]}]" if direction == "output" else f"pin_drive[{index[name]}]")
            elif direction == "input":
                bits.append("1'b0")
            else:
                bits.append(None)
        if all(bit is None for bit in bits):
            connections.append(f"    .{port} ()")
            continue
        if None in bits:
            spare = f"unused_{port}"
            lines.append(f"wire [{len(bits) - 1}:0] {spare};")
            bits = [bit if bit is not None else f"{spare}[{len(bits) - 1 - position}]"
                    for position, bit in enumerate(bits)]
        connections.append(f"    .{port} ({{{', '.join(bits)}}})" if len(bits) > 1 else f"    .{port} ({bits[0]})")
    for name in signals:
        if ports[port_bit(name)[0]][0] == "input":
            lines.append(f"assign pin_seen[{index[name]}] = pin_drive[{index[name]}];")
    lines.append(f"{top} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def strobe_timing(doc, clocks):
    """Time from each clock's rising edge to the output strobe, for each table.

    A timed netlist needs the strobe well after the edge that launches the
    data and before the next edge of the same clock moves it. The time is
    taken from the last rising edge before the strobe, in this vector or
    the one before.
    """
    lines = []
    for table, (period, shapes) in stil.waveform_map(doc).items():
        strobes = {time for shape in shapes.values() for events in shape.values()
                   for time, event in events if event in ("L", "H")}
        if not strobes:
            continue
        for clock in clocks:
            rises = sorted(time for time, event in shapes.get(clock, {}).get("P", []) if event == "U")
            if not rises:
                continue
            for strobe in sorted(strobes):
                if strobe in rises:
                    raise SystemExit(f"stil vectors: table {table} strobes at the rising edge of {clock}, "
                                     f"{strobe} ns, where a timed netlist has no settled output")
                before = [rise for rise in rises if rise < strobe]
                launch = before[-1] if before else rises[-1] - period
                lines.append(f"stil vectors: table {table}, strobe at {strobe:g} ns, "
                             f"{strobe - launch:g} ns after the rising edge of {clock}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil_file")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--top", default="yardarm_dsb")
    args = parser.parse_args()

    print(f"stil vectors: reading {args.stil_file}")
    doc = stil.read(args.stil_file)
    ports = top_ports(args.netlist, args.top)
    signals = list(doc.signals)

    # Check every signal against the ports
    for name in signals:
        port, bit = port_bit(name)
        if port not in ports:
            raise SystemExit(f"stil vectors: {name} is not a port of {args.top}")
        direction, width, low = ports[port]
        if (bit is None) != (width == 0) or (bit is not None and not low <= bit < low + width):
            raise SystemExit(f"stil vectors: {name} does not match port {port} of width {width}")
        wanted = {"input": "In", "output": "Out"}[direction]
        if doc.signals[name] not in (wanted, "InOut"):
            raise SystemExit(f"stil vectors: {name} is declared {doc.signals[name]}, the port is an {direction}")
    for port, (direction, width, low) in ports.items():
        names = [port] if width == 0 else [f"{port}[{bit}]" for bit in range(low, low + width)]
        missing = [name for name in names if name not in doc.signals]
        if missing and direction == "input":
            print(f"stil vectors: {len(missing)} bits of input {port} are not in the file and are held at 0")

    # Check the chain definitions against the ports
    for name, (length, scan_in, scan_out) in doc.chains.items():
        for signal in (scan_in, scan_out):
            if signal not in doc.signals:
                raise SystemExit(f"stil vectors: chain {name} names {signal}, which is not a signal")

    os.makedirs(args.out_dir, exist_ok=True)
    signal_index = {name: position for position, name in enumerate(signals)}
    patterns = list(doc.patterns)
    records = []
    last_ps = 0
    cycles = {}
    strobes = 0
    last_mark = None
    for time, pattern, number, signal, event in stil.events(doc):
        time_ps = round(time * 1000)
        delay = time_ps - last_ps
        last_ps = time_ps
        if event == "end":
            records.append((delay, KIND_END, 0, 0, 0, 0))
            break
        pattern_index = patterns.index(pattern)
        cycles[pattern] = max(cycles.get(pattern, 0), number)
        mark = (pattern_index, number // MARK_EVERY)
        if mark != last_mark:
            records.append((delay, KIND_MARK, 0, 0, number, pattern_index))
            delay = 0
            last_mark = mark
        if event in DRIVE_CODE:
            records.append((delay, KIND_DRIVE, DRIVE_CODE[event], signal_index[signal], number, pattern_index))
        else:
            records.append((delay, KIND_COMPARE, COMPARE_CODE[event], signal_index[signal], number, pattern_index))
            strobes += 1

    with open(os.path.join(args.out_dir, "events.hex"), "w") as output:
        for delay, kind, value, signal, number, pattern_index in records:
            output.write(f"{delay:08x}{kind:01x}{value:01x}{signal:04x}{number:08x}{pattern_index:02x}\n")
    write_include(os.path.join(args.out_dir, "stil_replay.svh"), doc, signals, ports, args.top, patterns,
                  len(records))

    for pattern in patterns:
        print(f"stil vectors: pattern {pattern}, {cycles.get(pattern, 0)} vectors")
    for line in strobe_timing(doc, ("clk", "ring_clk", "tck")):
        print(line)
    print(f"stil vectors: {len(signals)} signals, {len(records)} events, {strobes} strobes, "
          f"{last_ps / 1000.0:.1f} ns, written to {args.out_dir}")


if __name__ == "__main__":
    try:
        main()
    except stil.StilError as error:
        raise SystemExit(f"stil vectors: {error}")
