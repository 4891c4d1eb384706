#!/usr/bin/env python3
# SRAM functional-pin patterns

import argparse
import fnmatch
import itertools
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sram_netlist import X, compile_function, read_chains, read_liberty, read_netlist  # noqa: E402

SEQUENTIAL_FUNCTIONS = ("IQ", "IQN")
SEARCH_LIMIT = 12


def log(text):
    print(f"sram-patterns: {text}", flush=True)


class Design:

    def __init__(self, netlist, top, liberty, chains, macro_cell, held):
        started = time.time()
        ports, instances, assigns = read_netlist(netlist, top)
        cells = read_liberty(liberty)
        self.ports = ports
        self.chains = read_chains(chains)
        self.macro_cell = macro_cell

        # Sort the cells by kind
        compiled = {}
        self.entries = []
        self.driver = {}
        self.sequential = {}
        self.macros = []
        for instance in instances:
            if instance.cell == macro_cell:
                self.macros.append(instance)
                continue
            cell = cells.get(instance.cell)
            if cell is None:
                raise SystemExit(f"sram-patterns: cell {instance.cell} of {instance.name} is not in the Liberty")
            if not cell["outputs"]:
                continue
            functions = cell["outputs"].values()
            if any(text is None or any(word in re.findall(r"\w+", text) for word in SEQUENTIAL_FUNCTIONS)
                   for text in functions):
                self.sequential[instance.name] = instance
                continue
            for pin, text in cell["outputs"].items():
                if (instance.cell, pin) not in compiled:
                    compiled[(instance.cell, pin)] = compile_function(text)
                inputs, function = compiled[(instance.cell, pin)]
                net = instance.pins.get(pin)
                if net is None:
                    continue
                entry = (function, tuple(instance.pins.get(name) for name in inputs), net)
                self.driver[net] = len(self.entries)
                self.entries.append(entry)
        for target, source in assigns:
            entry = (lambda value: value, (source,), target)
            self.driver[target] = len(self.entries)
            self.entries.append(entry)

        # Number the macros by their generate index
        def macro_index(instance):
            numbers = re.findall(r"\[(\d+)\]", instance.name)
            return int(numbers[0]) if numbers else 0
        self.macros.sort(key=macro_index)
        self.macro_names = [instance.name for instance in self.macros]

        # Scan flops and the other state elements
        self.flop_q = {}
        self.flop_position = {}
        for chain_index, chain in enumerate(self.chains):
            for position, name in enumerate(chain["flops"]):
                instance = self.sequential.get(name)
                if instance is None:
                    raise SystemExit(f"sram-patterns: chain {chain['id']} flop {name} is not in the netlist")
                self.flop_q[name] = instance.pins["Q"]
                self.flop_position[name] = (chain_index, position)
        self.q_flop = {net: name for name, net in self.flop_q.items()}
        self.other_state = {}
        for name, instance in self.sequential.items():
            if name in self.flop_q:
                continue
            for pin in ("Q", "GCLK"):
                if pin in instance.pins:
                    self.other_state[name] = (instance, pin)
        self.held = {}
        for pattern, value in held:
            matches = [name for name in self.other_state if fnmatch.fnmatchcase(name, pattern)]
            if not matches:
                raise SystemExit(f"sram-patterns: --hold {pattern} matches no state element off the chains")
            for name in matches:
                self.held[name] = value

        # Order the logic from its sources
        self.order = self.sort_entries(range(len(self.entries)))
        log(f"{len(instances)} instances, {len(self.entries)} logic outputs, {len(self.flop_q)} scan flops "
            f"in {len(self.chains)} chains, {len(self.other_state)} other state elements, "
            f"{len(self.macros)} macros, read in {time.time() - started:.0f} s")

    def sort_entries(self, roots):
        done = set()
        order = []
        for root in roots:
            if root in done:
                continue
            stack = [(root, False)]
            while stack:
                index, expanded = stack.pop()
                if expanded:
                    if index not in done:
                        done.add(index)
                        order.append(index)
                    continue
                if index in done:
                    continue
                stack.append((index, True))
                for net in self.entries[index][1]:
                    source = self.driver.get(net)
                    if source is not None and source not in done:
                        stack.append((source, False))
        return order

    def cone(self, net):
        """Logic feeding a net in source order, with the scan flops at its inputs."""
        entries = self.sort_entries([self.driver[net]]) if net in self.driver else []
        flops = set()
        for index in entries:
            for source in self.entries[index][1]:
                if source in self.q_flop:
                    flops.add(self.q_flop[source])
        if net in self.q_flop:
            flops.add(self.q_flop[net])
        return entries, sorted(flops)

    def evaluate(self, values, entries=None):
        entries = self.order if entries is None else entries
        for index in entries:
            function, inputs, output = self.entries[index]
            values[output] = function(*[values.get(net) for net in inputs])
        return values


def macro_pins(instance):
    pins = {}
    for pin, net in instance.pins.items():
        if isinstance(net, list):
            for bit, name in enumerate(reversed(net)):
                pins[(pin, bit)] = name
        else:
            pins[(pin, 0)] = net
    return pins


# Macro model, words as (value, known bits, source of the unknown bits)
WORD = (1 << 64) - 1


class Macro:

    def __init__(self):
        self.memory = {}
        self.read = (0, 0, "power-up read")

    def word(self, address):
        return self.memory.get(address, (0, 0, f"power-up word {address}"))

    def clock(self, access):
        if access is None:
            return
        enable, write, read, address, data, mask = access
        if enable == 0 or (write == 0 and read == 0):
            return
        if X in (enable, write, read) or address is None:
            raise ValueError("unknown access")
        old_value, old_known, source = self.word(address)
        if write:
            data_value, data_known = data
            mask_value, mask_known = mask
            if (mask_known & WORD) != WORD or (data_known & mask_value) != (mask_value & WORD):
                raise ValueError("write with unknown data or mask")
            new_value = (old_value & ~mask_value) | (data_value & mask_value)
            new_known = old_known | mask_value
            self.memory[address] = (new_value & new_known & WORD, new_known & WORD, source)
            if read:
                self.read = self.memory[address]
        else:
            self.read = (old_value, old_known, source)


def word_of(values, nets):
    value = 0
    known = 0
    for bit, net in enumerate(nets):
        seen = values.get(net)
        if seen is not X:
            known |= 1 << bit
            value |= seen << bit
    return value, known


def number_of(values, nets):
    value, known = word_of(values, nets)
    return value if known == (1 << len(nets)) - 1 else None


# Pattern plan
def byte_mask(mask):
    return sum(0xFF << (8 * byte) for byte in range(8) if mask >> byte & 1)


def plan(address_bits):
    operations = []
    data_cell = int("101010101"[:address_bits].ljust(address_bits, "0"), 2)
    mask_cell = data_cell ^ ((1 << address_bits) - 1)

    # Data and read data at both levels
    for word in (0x5555555555555555, 0xAAAAAAAAAAAAAAAA):
        operations.append(("write", data_cell, word, 0xFF, f"data {word:016x}"))
        operations.append(("read", data_cell, None, None, "data read back"))

    # Each byte mask at 0 and at 1 over a word that flips
    operations.append(("write", mask_cell, 0, 0xFF, "mask cell cleared"))
    operations.append(("read", mask_cell, None, None, "mask cell read cleared"))
    operations.append(("write", mask_cell, WORD, 0x55, "even bytes masked in"))
    operations.append(("read", mask_cell, None, None, "even bytes written"))
    operations.append(("write", mask_cell, 0xFF00FF00FF00FF00, 0xAA, "odd bytes masked in"))
    operations.append(("read", mask_cell, None, None, "odd bytes written"))

    # Each address bit against word 0
    base_word = 0xF0F0F0F0F0F0F0F0
    operations.append(("write", 0, base_word, 0xFF, "address base"))
    for bit in range(address_bits):
        word = 0x1111111111111111 * (bit + 1)
        operations.append(("write", 1 << bit, word, 0xFF, f"address bit {bit}"))
    operations.append(("read", 0, None, None, "address base read"))
    for bit in range(address_bits):
        operations.append(("read", 1 << bit, None, None, f"address bit {bit} read"))
    return operations


class Generator:

    def __init__(self, design, capture_clocks):
        self.design = design
        self.capture_clocks = capture_clocks
        self.pins = [macro_pins(instance) for instance in design.macros]
        self.models = [Macro() for _ in design.macros]

        # Inputs held through capture
        self.inputs = {}
        for name, (direction, high, low) in design.ports.items():
            if direction != "input":
                continue
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(low, high + 1)]
            for bit in bits:
                self.inputs[bit] = 0
        self.input_values = {}

    def set_inputs(self, values):
        for name, value in values.items():
            if name not in self.inputs:
                raise SystemExit(f"sram-patterns: no input {name}")
            self.inputs[name] = value

    def base_values(self, state):
        values = dict(self.inputs)
        for name, (instance, pin) in self.design.other_state.items():
            values[instance.pins[pin]] = self.other[name]
        for name, net in self.design.flop_q.items():
            values[net] = state.get(name, 0) if state is not None else X
        for index, instance in enumerate(self.design.macros):
            value, known, _ = self.models[index].read
            for bit in range(64):
                net = self.pins[index].get(("A_DOUT", bit))
                if net is not None:
                    values[net] = (value >> bit & 1) if known >> bit & 1 else X
        return values

    def settle_other_state(self):
        """Hold the chosen elements and clear those that a reset holds, until nothing changes."""
        self.other = {name: self.design.held.get(name, X) for name in self.design.other_state}
        for _ in range(8):
            values = self.design.evaluate(self.base_values({}))
            changed = False
            for name, (instance, pin) in self.design.other_state.items():
                if name in self.design.held or pin != "Q":
                    continue
                reset = values.get(instance.pins.get("RESET_B"))
                if reset == 0 and self.other[name] != 0:
                    self.other[name] = 0
                    changed = True
            if not changed:
                return values
        raise SystemExit("sram-patterns: the state off the chains does not settle")

    def access(self, values, index):
        pins = self.pins[index]
        get = lambda name: values.get(pins[(name, 0)])
        if get("A_BIST_EN") != 0:
            raise SystemExit(f"sram-patterns: {self.design.macro_names[index]} A_BIST_EN is "
                             f"{get('A_BIST_EN')}, the functional pins are not selected")
        address = number_of(values, [pins[("A_ADDR", bit)] for bit in range(self.address_bits)])
        data = word_of(values, [pins[("A_DIN", bit)] for bit in range(64)])
        mask = word_of(values, [pins[("A_BM", bit)] for bit in range(64)])
        return (get("A_MEN"), get("A_WEN"), get("A_REN"), address, data, mask)

    def prepare(self):
        design = self.design
        self.address_bits = max(bit for (pin, bit) in self.pins[0] if pin == "A_ADDR") + 1

        # Shift never accesses a macro, whatever the chains hold
        self.set_inputs({"scan_en": 1})
        values = self.settle_other_state()
        values = design.evaluate(self.base_values(None))
        for index, name in enumerate(design.macro_names):
            enable = values.get(self.pins[index][("A_MEN", 0)])
            bist_enable = values.get(self.pins[index][("A_BIST_MEN", 0)])
            if enable != 0 or bist_enable != 0:
                raise SystemExit(f"sram-patterns: {name} A_MEN {enable}, A_BIST_MEN {bist_enable} in shift")
        log(f"shift: A_MEN and A_BIST_MEN of all {len(design.macros)} macros are 0 with the chains unknown")
        self.set_inputs({"scan_en": 0})
        self.settle_other_state()

        # Every clock gate passes the clock in capture
        values = design.evaluate(self.base_values(None))
        closed = [name for name, (instance, pin) in design.other_state.items()
                  if pin == "GCLK" and values.get(instance.pins.get("SCE")) != 1]
        if closed:
            raise SystemExit(f"sram-patterns: {len(closed)} clock gates not held open, first {closed[0]}")
        log("capture: every clock gate is held open by its test enable")

        # Cones of the functional pins
        self.cones = {}
        widths = {"A_MEN": 1, "A_WEN": 1, "A_REN": 1, "A_ADDR": self.address_bits, "A_DIN": 64, "A_BM": 64}
        plain = 0
        logic = 0
        for index in range(len(design.macros)):
            for pin, width in widths.items():
                for bit in range(width):
                    net = self.pins[index][(pin, bit)]
                    entries, flops = design.cone(net)
                    if not flops:
                        raise SystemExit(f"sram-patterns: {design.macro_names[index]} {pin}[{bit}] "
                                         f"has no scan flop in its cone")
                    if len(flops) > SEARCH_LIMIT:
                        raise SystemExit(f"sram-patterns: {design.macro_names[index]} {pin}[{bit}] "
                                         f"cone has {len(flops)} scan flops")
                    self.cones[(index, pin, bit)] = (net, entries, flops)
                    if len(flops) == 1:
                        plain += 1
                    else:
                        logic += 1
        log(f"cones: {plain} pins from one scan flop, {logic} through logic of several")

        # Flops that capture the read data
        dout_nets = {}
        for index in range(len(design.macros)):
            for bit in range(64):
                dout_nets[self.pins[index][("A_DOUT", bit)]] = (index, bit)
        self.observers = {}
        for name, instance in design.sequential.items():
            if name not in design.flop_q:
                continue
            entries, _ = design.cone(instance.pins["D"])
            reached = {instance.pins["D"]} | {net for index in entries for net in design.entries[index][1]}
            sources = sorted(dout_nets[net] for net in reached if net in dout_nets)
            if sources:
                self.observers[name] = sources
        single = sum(1 for sources in self.observers.values() if len(sources) == 1)
        covered = {source for sources in self.observers.values() for source in sources}
        log(f"observers: {len(self.observers)} scan flops take A_DOUT, {single} of them from one bit; "
            f"{len(covered)} of {64 * len(design.macros)} A_DOUT bits reach a scan flop")
        if len(covered) != 64 * len(design.macros):
            raise SystemExit("sram-patterns: some A_DOUT bits reach no scan flop")

    def targets(self, operation):
        kind, address, data, mask, _ = operation
        targets = {}
        for index, model in enumerate(self.models):
            if kind == "write":
                pin_values = {"A_WEN": 1, "A_REN": 0, "A_MEN": 1}
                word = data
                bits = byte_mask(mask)
            else:
                stored, known, _ = model.word(address)
                pin_values = {"A_WEN": 0, "A_REN": 1, "A_MEN": 1}
                word = ~stored & WORD
                bits = WORD
            for pin, value in pin_values.items():
                targets[(index, pin, 0)] = value
            for bit in range(self.address_bits):
                targets[(index, "A_ADDR", bit)] = address >> bit & 1
            for bit in range(64):
                targets[(index, "A_DIN", bit)] = word >> bit & 1
                targets[(index, "A_BM", bit)] = bits >> bit & 1
        return targets

    def justify(self, targets):
        design = self.design
        state = {}
        fixed = set()
        base = self.base_values({})
        order = sorted(targets, key=lambda key: (["A_WEN", "A_REN", "A_MEN", "A_ADDR", "A_DIN", "A_BM"].index(key[1]),
                                                 key[0], key[2]))
        for key in order:
            net, entries, flops = self.cones[key]
            wanted = targets[key]

            def value_with(trial):
                values = dict(base)
                for name in flops:
                    values[design.flop_q[name]] = trial.get(name, 0)
                return design.evaluate(values, entries).get(net)

            if value_with(state) != wanted:
                free = [name for name in flops if name not in fixed]
                found = None
                for count in range(1, len(free) + 1):
                    for chosen in itertools.combinations(free, count):
                        trial = dict(state)
                        for name in chosen:
                            trial[name] = 1 - state.get(name, 0)
                        if value_with(trial) == wanted:
                            found = trial
                            break
                    if found is not None:
                        break
                if found is None:
                    raise SystemExit(f"sram-patterns: cannot set {design.macro_names[key[0]]} "
                                     f"{key[1]}[{key[2]}] to {wanted} with {len(free)} free flops")
                state = found
            fixed.update(flops)
        return state

    def clock(self, state):
        """Next state of every scan flop at a capture edge."""
        design = self.design
        values = design.evaluate(self.base_values(state))
        following = {}
        for name in design.flop_q:
            pins = design.sequential[name].pins
            reset = values.get(pins.get("RESET_B"), 1) if "RESET_B" in pins else 1
            enable = values.get(pins.get("SCE"))
            if reset == 0:
                following[name] = 0
            elif reset is X or enable is X:
                following[name] = X
            elif enable == 1:
                following[name] = values.get(pins["SCD"])
            else:
                following[name] = values.get(pins["D"])
        accesses = [self.access(values, index) for index in range(len(design.macros))]
        return values, following, accesses

    def run(self, operations):
        design = self.design
        patterns = []
        self.trace = []
        for number, operation in enumerate(operations):
            targets = self.targets(operation)
            load = self.justify(targets)
            state = dict(load)
            clocks = []
            for clock in range(self.capture_clocks):
                values, following, accesses = self.clock(state)
                if clock == 0:
                    for key, wanted in targets.items():
                        seen = values.get(self.cones[key][0])
                        if seen != wanted:
                            raise SystemExit(f"sram-patterns: pattern {number}: {design.macro_names[key[0]]} "
                                             f"{key[1]}[{key[2]}] is {seen}, wanted {wanted}")
                else:
                    busy = [index for index, access in enumerate(accesses)
                            if access[0] != 0 and (access[1] != 0 or access[2] != 0)]
                    if busy:
                        raise SystemExit(f"sram-patterns: pattern {number}: capture clock {clock + 1} accesses "
                                         f"{design.macro_names[busy[0]]} and {len(busy) - 1} more macros")
                for index, access in enumerate(accesses):
                    self.models[index].clock(access)
                clocks.append(accesses)
                state = following

            # Expected unload of the observing flops
            expected = {name: state[name] for name in self.observers if state.get(name) is not X}
            patterns.append({"name": f"sram_{number:02d}_{operation[0]}", "operation": operation,
                             "load": load, "expected": expected})
            self.trace.append(clocks)
            kind, address, data, mask, text = operation
            log(f"pattern {number:2d}: {kind:5s} address {address:3d}, {text}; {len(load)} flops set, "
                f"{len(expected)} capture bits expected")
        return patterns


# Pin faults on the macro model
def observed_reads(trace, index, pin=None, bit=0, stuck=0):
    model = Macro()
    seen = []
    for clocks in trace:
        observed = None
        for clock, accesses in enumerate(clocks):
            access = list(accesses[index])
            if pin in ("A_MEN", "A_WEN", "A_REN"):
                access[{"A_MEN": 0, "A_WEN": 1, "A_REN": 2}[pin]] = stuck
            elif pin == "A_ADDR":
                access[3] = (access[3] & ~(1 << bit)) | (stuck << bit)
            elif pin in ("A_DIN", "A_BM"):
                position = 4 if pin == "A_DIN" else 5
                value, known = access[position]
                access[position] = ((value & ~(1 << bit)) | (stuck << bit), known | (1 << bit))
            if clock == 1:
                observed = model.read
            if pin != "A_CLK":
                model.clock(tuple(access))
        if pin == "A_DOUT":
            value, known, source = observed
            observed = ((value & ~(1 << bit)) | (stuck << bit), known | (1 << bit), source)
        seen.append(observed)
    return seen


def detected(good, faulty):
    """A known bit that differs, or one power-up bit that would have to read as both levels."""
    levels = {}
    for (good_value, good_known, _), (bad_value, bad_known, source) in zip(good, faulty):
        if (good_value ^ bad_value) & good_known & bad_known:
            return True
        unknown = good_known & ~bad_known
        for position in range(64):
            if unknown >> position & 1:
                seen = levels.setdefault((source, position), set())
                seen.add(good_value >> position & 1)
                if len(seen) == 2:
                    return True
    return False


def coverage(generator):
    design = generator.design
    pins = ([("A_CLK", 0), ("A_MEN", 0), ("A_WEN", 0), ("A_REN", 0), ("A_DLY", 0)]
            + [("A_ADDR", bit) for bit in range(generator.address_bits)]
            + [("A_DIN", bit) for bit in range(64)] + [("A_BM", bit) for bit in range(64)]
            + [("A_DOUT", bit) for bit in range(64)])
    results = []
    for index in range(len(design.macros)):
        good = observed_reads(generator.trace, index)
        for pin, bit in pins:
            found = []
            for stuck in (0, 1):
                if pin == "A_DLY":
                    found.append(False)
                else:
                    faulty = observed_reads(generator.trace, index, pin, bit, stuck)
                    found.append(detected(good, faulty))
            results.append({"macro": index, "instance": design.macro_names[index], "pin": pin, "bit": bit,
                            "stuck_at_0": found[0], "stuck_at_1": found[1]})
    return results


def pin_label(result):
    wide = result["pin"] in ("A_ADDR", "A_DIN", "A_BM", "A_DOUT")
    return f"{result['pin']}[{result['bit']}]" if wide else result["pin"]


# Output
def write_patterns(path, design, generator, patterns):
    chains = []
    for chain in design.chains:
        chains.append({"id": chain["id"], "scan_in": chain["in"], "scan_out": chain["out"],
                       "flops": chain["flops"]})
    observers = {name: [[design.macro_names[index], bit] for index, bit in sources]
                 for name, sources in generator.observers.items()}
    data = {"capture_clocks": generator.capture_clocks, "macros": design.macro_names,
            "chains": chains, "observers": observers, "patterns": []}
    for pattern in patterns:
        loads = []
        expects = []
        for chain in design.chains:
            loads.append("".join(str(pattern["load"].get(name, 0)) for name in chain["flops"]))
            expects.append("".join(str(pattern["expected"][name]) if name in pattern["expected"] else "X"
                                   for name in chain["flops"]))
        kind, address, data_word, mask, text = pattern["operation"]
        data["patterns"].append({"name": pattern["name"], "text": f"{kind} address {address}, {text}",
                                 "load": loads, "unload": expects})
    with open(path, "w") as output:
        json.dump(data, output, indent=1)


def write_coverage(path, results):
    with open(path, "w") as output:
        output.write("macro pin stuck_at_0 stuck_at_1\n")
        for result in results:
            output.write(f"{result['instance']} {pin_label(result)} "
                         f"{'detected' if result['stuck_at_0'] else 'undetected'} "
                         f"{'detected' if result['stuck_at_1'] else 'undetected'}\n")


def main():
    parser = argparse.ArgumentParser(description="SRAM functional-pin patterns")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="yardarm_dsb")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--hold", action="append", default=[], metavar="INSTANCE=VALUE",
                        help="state element off the chains with a known value in test mode")
    parser.add_argument("--input", action="append", default=[], metavar="PORT=VALUE",
                        help="input level during capture")
    parser.add_argument("--patterns", required=True, help="pattern file to write")
    parser.add_argument("--coverage", required=True, help="pin fault list to write")
    parser.add_argument("--cones", help="scan flops of every pin's cone, to write")
    arguments = parser.parse_args()

    held = []
    for text in arguments.hold:
        name, value = text.rsplit("=", 1)
        held.append((name, int(value)))
    design = Design(arguments.netlist, arguments.top, arguments.liberty, arguments.chains,
                    arguments.macro, held)
    generator = Generator(design, capture_clocks=2)
    generator.set_inputs({name: int(value) for name, value in (text.rsplit("=", 1) for text in arguments.input)})
    generator.prepare()
    if arguments.cones:
        with open(arguments.cones, "w") as output:
            for (index, pin, bit), (net, entries, flops) in generator.cones.items():
                output.write(f"{design.macro_names[index]} {pin}[{bit}] {len(entries)} cells: {' '.join(flops)}\n")
            for name, sources in generator.observers.items():
                for index, bit in sources:
                    output.write(f"{design.macro_names[index]} A_DOUT[{bit}] captured by {name}\n")
        log(f"cones written to {arguments.cones}")

    # Generate and check the patterns
    started = time.time()
    patterns = generator.run(plan(generator.address_bits))
    write_patterns(arguments.patterns, design, generator, patterns)
    log(f"{len(patterns)} patterns written to {arguments.patterns} in {time.time() - started:.0f} s")

    # Count the pins whose faults change a captured bit
    results = coverage(generator)
    write_coverage(arguments.coverage, results)
    both = sum(1 for result in results if result["stuck_at_0"] and result["stuck_at_1"])
    faults = sum(result["stuck_at_0"] + result["stuck_at_1"] for result in results)
    log(f"pins observed at both levels: {both} of {len(results)}; stuck-at faults detected: "
        f"{faults} of {2 * len(results)}")
    missed = {}
    for result in results:
        for level in ("stuck_at_0", "stuck_at_1"):
            if not result[level]:
                label = f"{pin_label(result)} {level.replace('_', '-')}"
                missed.setdefault(label, []).append(result["macro"])
    for label, macros in sorted(missed.items()):
        log(f"undetected: {label} on {len(macros)} macros")


if __name__ == "__main__":
    main()
