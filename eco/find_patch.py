#!/usr/bin/env python3
"""Functional patch between two synthesized netlists"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^sg13g2_(s?df|dl[lh])")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
STATE_PINS = ("D", "CLK", "RESET_B", "SET_B")

# Signatures are this many random patterns wide. A net that is 1 (or 0)
# in fewer than RARE of them is never matched by signature, because two
# different rare functions can share a signature.
WIDTH = 8192
RARE = 16


def log(text):
    print(f"find_patch: {text}", flush=True)


class Functions:
    """Cell functions from Liberty, evaluated on signatures"""

    def __init__(self, liberty_files, lef_files, seed):
        self.mask = (1 << WIDTH) - 1
        self.seed = seed
        self.leaves = {}
        self.outputs = defaultdict(set)
        self.formulas = {}
        for path in lef_files:
            self.read_lef(path)
        for path in liberty_files:
            self.read_liberty(path)

    def read_lef(self, path):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                self.outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

    def read_liberty(self, path):
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                self.formulas[(cell, pin)] = self.compile(match.group(1))

    def compile(self, formula):
        """Liberty function to a Python expression over a dict of signatures"""
        text = formula.replace("*", "&").replace("+", "|")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", text)
        text = text.replace("!", "~")
        text = re.sub(r"\b0\b", "0", text)
        text = re.sub(r"\b1\b", "m", text)
        return compile(f"({text}) & m", formula, "eval")

    def leaf(self, name):
        if name == "const:0":
            return 0
        if name == "const:1":
            return self.mask
        if name not in self.leaves:
            seed = int.from_bytes(hashlib.sha256(f"{self.seed}:{name}".encode()).digest()[:8], "big")
            self.leaves[name] = random.Random(seed).getrandbits(WIDTH)
        return self.leaves[name]

    def evaluate(self, master, pin, inputs):
        if master.startswith("sg13g2_slgcp") and pin == "GCLK":
            return inputs["CLK"] & (inputs["GATE"] | inputs["SCE"])
        formula = self.formulas.get((master, pin))
        if formula is None:
            raise SystemExit(f"find_patch: FAIL, no function for {master}/{pin}")
        return eval(formula, {}, {"v": inputs, "m": self.mask})

    def rare(self, value):
        ones = bin(value).count("1")
        return ones < RARE or WIDTH - ones < RARE


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[(){}\[\]:;,.=#]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:].strip() if token.startswith("\\") else token


class Netlist:
    """Flat gate-level netlist: instances, drivers and loads by net name"""

    def __init__(self, path, functions):
        self.functions = functions
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.widths = {}
        self.parse(list(tokens(open(path).read())))
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None and pin in functions.outputs.get(master, ()):
                    self.drivers[net] = (name, pin)
        self.values = {}

    def parse(self, words):
        position = 0

        def take():
            nonlocal position
            position += 1
            return words[position - 1]

        def bit_names(name):
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        def expression():
            word = take()
            if word == "{":
                bits = []
                while True:
                    bits += expression()
                    if take() == "}":
                        return bits
            if "'" in word:
                size, literal = word.split("'")
                number = int(literal[1:], {"b": 2, "h": 16, "d": 10}[literal[0]])
                return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
            if position < len(words) and words[position] == "[":
                take()
                index = take()
                if words[position] == ":":
                    take()
                    low = take()
                    take()
                    step = -1 if int(index) >= int(low) else 1
                    return [f"{word}[{bit}]" for bit in range(int(index), int(low) + step, step)]
                take()
                return [f"{word}[{index}]"]
            return bit_names(word)

        while position < len(words):
            word = take()
            if word == "module":
                while take() != ";":
                    pass
            elif word in ("input", "output", "wire", "inout"):
                width = None
                if words[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = take()
                    if width:
                        self.widths[name] = width
                    if word == "input":
                        self.inputs.update(bit_names(name))
                    elif word == "output":
                        self.outputs.update(bit_names(name))
                    if take() == ";":
                        break
            elif word == "assign":
                target = expression()
                take()
                source = expression()
                take()
                for bit, value in zip(target, source):
                    self.aliases[bit] = value
            elif word == "endmodule":
                break
            else:
                master = word
                name = take()
                take()
                pins = {}
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word == ",":
                        continue
                    pin = take()
                    take()
                    bits = [None] if words[position] == ")" else expression()
                    take()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                take()
                self.cells[name] = (master, pins)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def source(self, net):
        """Follow buffers and inverter pairs back to the net's logical driver"""
        net = self.resolve(net)
        while net in self.drivers:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if BUFFER.match(master):
                net = self.resolve(pins["A"])
                continue
            inner = self.resolve(pins["A"]) if INVERTER.match(master) else None
            if inner in self.drivers and INVERTER.match(self.cells[self.drivers[inner][0]][0]):
                net = self.resolve(self.cells[self.drivers[inner][0]][1]["A"])
                continue
            break
        return net

    def kind(self, master):
        if REGISTER.match(master):
            return "register"
        if master.startswith("RM_"):
            return "macro"
        return "gate"

    def leaf(self, net):
        """A net's name as a leaf of the cones, or None for a gate's output"""
        if net.startswith("const:"):
            return net
        driver = self.drivers.get(net)
        if driver is None:
            return f"port:{net}" if net in self.inputs else "const:0"
        name, pin = driver
        kind = self.kind(self.cells[name][0])
        if kind == "register":
            return f"register:{base_name(name)}" + (":inverted" if pin.endswith("_N") else "")
        if kind == "macro":
            return f"macro:{name}:{pin}"
        return None

    def value(self, net):
        """Signature of a net over random values of registers, ports and macro outputs"""
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                inverted = leaf.endswith(":inverted")
                value = self.functions.leaf(leaf.removesuffix(":inverted"))
                self.values[current] = value ^ self.functions.mask if inverted else value
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.cells[name]
            inputs = {}
            pending = []
            for input_pin, input_net in pins.items():
                if input_net is None or input_pin in self.functions.outputs[master]:
                    continue
                input_net = self.resolve(input_net)
                if input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = self.functions.evaluate(master, pin, inputs)
            stack.pop()
        return self.values[self.resolve(net)]

    def support(self, net, limit=20000):
        """Leaves in a net's fan-in, or None past the limit"""
        found = set()
        seen = set()
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            leaf = self.leaf(current)
            if leaf is not None:
                if not leaf.startswith("const:"):
                    found.add(leaf.removesuffix(":inverted"))
                continue
            name, _ = self.drivers[current]
            master, pins = self.cells[name]
            for input_pin, input_net in pins.items():
                if input_net is not None and input_pin not in self.functions.outputs[master]:
                    stack.append(self.resolve(input_net))
        return frozenset(found)

    def registers(self):
        return {base_name(name): name for name, (master, _) in self.cells.items() if REGISTER.match(master)}


def base_name(name):
    return name.split("$")[0]


def family(master):
    return re.sub(r"_\d+$", "", master)


def db_name(name):
    """A netlist name as the layout database stores it"""
    return name.replace("[", "\\[").replace("]", "\\]") if "." in name else name


def local_name(name, prefix, scope):
    head, _, leaf = name.rpartition(".")
    leaf = re.sub(r"[\[\]]", "_", leaf).strip("_")
    return f"{head + '.' if head else scope}{prefix}{leaf}"


def quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the release's synthesized netlist, the new one and the layout's
    functions = Functions(args.liberty, args.lef, args.seed)
    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
    layout = Netlist(args.layout, functions)
    log(f"read {len(old.cells)} cells of {args.old}, {len(new.cells)} of {args.new}, "
        f"{len(layout.cells)} of {args.layout}")

    # Compare the state pins of every register by name
    old_registers = old.registers()
    new_registers = new.registers()
    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    changed = {}
    for base in sorted(set(old_registers) & set(new_registers)):
        old_master, old_pins = old.cells[old_registers[base]]
        new_master, new_pins = new.cells[new_registers[base]]
        pins = []
        for pin in STATE_PINS:
            before = old.value(old_pins[pin]) if old_pins.get(pin) else None
            after = new.value(new_pins[pin]) if new_pins.get(pin) else None
            if before != after:
                pins.append(pin)
        if family(old_master) != family(new_master):
            pins.append("master")
        if pins:
            changed[base] = pins
    log(f"{len(old_registers)} registers before, {len(new_registers)} after: "
        f"{len(changed)} changed, {len(removed)} removed, {len(added)} added")

    # Compare the outputs and the macro inputs
    others = []
    outputs = []
    for port in sorted(old.outputs & new.outputs):
        if old.value(port) != new.value(port):
            others.append(f"output {port}")
            if port in args.outputs:
                outputs.append(port)
    for name, (master, pins) in sorted(new.cells.items()):
        if not master.startswith("RM_") or name not in old.cells:
            continue
        old_pins = old.cells[name][1]
        for pin, net in sorted(pins.items()):
            if pin not in functions.outputs[master] and net is not None:
                if old.value(old_pins[pin]) != new.value(net):
                    others.append(f"macro input {name}/{pin}")
    log(f"{len(others)} outputs and macro inputs changed{': ' if others else ''}{', '.join(others[:8])}")

    # Stop where the change reaches beyond the scope
    outside = [base for base in list(changed) + removed + added if not base.startswith(args.scope)]
    outside += [other for other in others if other.split()[-1] not in outputs]
    if outside:
        for name in outside[:20]:
            log(f"changed outside {args.scope}: {name}")
        log(f"FAIL, {len(outside)} changes beyond {args.scope}")
        sys.exit(1)

    # Index the layout's nets by signature, so that a copied cone stops at
    # logic that the layout already has
    layout_nets = defaultdict(list)
    for net in set(layout.drivers) | layout.inputs:
        layout_nets[layout.value(net)].append(net)

    cells = {}
    nets = {}
    leaves = {}
    anchors = {}

    def cell_net(net):
        if net not in nets:
            name = local_name(net, "eco_", args.scope)
            while name in nets.values():
                name += "_1"
            nets[net] = name
        return nets[net]

    def reference(net, clock, anchor, direct=False):
        """The layout's net for a net of the new netlist, copying its cone where the layout has none"""
        net = new.source(net)
        leaf = new.leaf(net)
        if leaf is not None and leaf.startswith("const:"):
            return leaf
        driver = new.drivers.get(net)
        if driver and new.kind(new.cells[driver[0]][0]) == "register" and base_name(driver[0]) in added:
            return f"net:{cell_net(net)}"
        value = new.value(net)
        if value in layout_nets and (leaf is not None or not functions.rare(value)):
            support = new.support(net)
            candidates = sorted(db_name(n) for n in layout_nets[value]
                                if support is not None and layout.support(n) == support)
            if candidates:
                kind = ("sink" if direct else "clock") if clock else "data"
                key = (value, kind)
                if key not in leaves:
                    leaves[key] = (f"leaf{len(leaves)}", kind, candidates, net)
                    anchors[key] = set()
                anchors[key].add(anchor)
                return f"leaf:{leaves[key][0]}"
        if leaf is not None:
            raise SystemExit(f"find_patch: FAIL, {net} of {args.new} has no counterpart in {args.layout}")
        name, pin = driver
        if name not in cells:
            cells[name] = None
            master, pins = new.cells[name]
            connections = []
            for input_pin, input_net in sorted(pins.items()):
                if input_pin not in functions.outputs[master] and input_net is not None:
                    connections.append((input_pin, reference(input_net, clock, anchor)))
            for output_pin in sorted(functions.outputs[master]):
                if pins.get(output_pin):
                    connections.append((output_pin, f"net:{cell_net(pins[output_pin])}"))
            cells[name] = (master, connections)
        return f"net:{cell_net(net)}"

    # Copy the cone behind every changed pin, and behind the added registers
    rewires = []
    swaps = []
    for base in sorted(changed):
        master, pins = new.cells[new_registers[base]]
        for pin in changed[base]:
            if pin == "master":
                swaps.append((base, master))
            else:
                rewires.append((base, pin, reference(pins[pin], pin == "CLK", base, True) if pins.get(pin) else "open"))
    for port in outputs:
        rewires.append((port, "port", reference(port, False, f"port:{port}")))
    additions = []
    for base in added:
        name = new_registers[base]
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if pin in functions.outputs[master]:
                connections.append((pin, f"net:{cell_net(new.resolve(net))}"))
            else:
                connections.append((pin, reference(net, pin == "CLK", base, True)))
        additions.append((name, master, connections))

    # Write the patch as Tcl lists, leaves first
    with open(args.patch, "w") as stream:
        for key, (label, kind, candidates, _) in sorted(leaves.items(), key=lambda item: int(item[1][0][4:])):
            near = quote(" ".join(quote(db_name(base)) for base in sorted(anchors[key]) if not base.startswith("port:")))
            stream.write(" ".join(["leaf", label, kind, near] + [quote(n) for n in candidates]) + "\n")
        for name, (master, connections) in sorted(cells.items()):
            words = ["cell", quote(local_name(name, "eco_cell_", args.scope)), master]
            for pin, ref in connections:
                words += [pin, quote(ref)]
            stream.write(" ".join(words) + "\n")
        for name, master, connections in additions:
            words = ["add", quote(db_name(name)), master]
            for pin, ref in connections:
                words += [pin, quote(ref)]
            stream.write(" ".join(words) + "\n")
        for base, pin, ref in rewires:
            kind = "output" if pin == "port" else "rewire"
            stream.write(f"{kind} {quote(db_name(base))} {pin} {quote(ref)}\n")
        for base, master in swaps:
            stream.write(f"swap {quote(db_name(base))} {master}\n")
        for base in removed:
            stream.write(f"remove {quote(db_name(base))}\n")

    # Report the comparison
    with open(args.report, "w") as stream:
        stream.write(f"Registers of {args.old}: {len(old_registers)}\n")
        stream.write(f"Registers of {args.new}: {len(new_registers)}\n\n")
        stream.write(f"Changed registers ({len(changed)}), with the pins whose fan-in changed:\n")
        for base, pins in sorted(changed.items()):
            stream.write(f"  {base}  {' '.join(pins)}\n")
        stream.write(f"\nRemoved registers ({len(removed)}):\n")
        for base in removed:
            stream.write(f"  {base}\n")
        stream.write(f"\nAdded registers ({len(added)}):\n")
        for base in added:
            stream.write(f"  {base}  {new.cells[new_registers[base]][0]}\n")
        stream.write(f"\nChanged outputs and macro inputs ({len(others)}):\n")
        for other in others:
            stream.write(f"  {other}\n")
        stream.write(f"\nCone cells copied from {args.new} ({len(cells)}):\n")
        for name, (master, _) in sorted(cells.items()):
            stream.write(f"  {name}  {master}\n")
        stream.write(f"\nLeaves found in {args.layout} ({len(leaves)}):\n")
        for label, kind, candidates, net in sorted(leaves.values(), key=lambda leaf: int(leaf[0][4:])):
            shown = " ".join(candidates[:3]) + (" ..." if len(candidates) > 3 else "")
            stream.write(f"  {label} {kind} {net}: {len(candidates)} nets, {shown}\n")
    log(f"{len(cells)} cone cells to copy, {len(leaves)} leaves in the layout, "
        f"{len(rewires)} register pins to rewire, {len(swaps)} registers to swap")
    log(f"wrote {args.patch} and {args.report}")


if __name__ == "__main__":
    main()
