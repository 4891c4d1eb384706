"""STIL writer and reader

Build a document, then write it:

    doc = stil.Document("title")
    doc.signal("clk", "In"); doc.group("_pi", ["clk", ...])
    doc.table("tap", 50.0, {"tck": {"0": [(0, "D")], "P": [(0, "D"), (25, "U")]},
                            "tdo": {"LHX": [(20, "L/H/X")]}})
    doc.chain("chain_0", 1187, "scan_in[0]", "scan_out[0]")
    body = doc.procedure("load_unload")      # or doc.macro(name)
    body.W("shift"); body.shift().V({"scan_in[0]": "#", "clk": "P"})
    pattern = doc.pattern("flush")
    pattern.W("tap"); pattern.V({"tck": "P", "tms": "1"})
    pattern.loop(100).V({"clk": "P"})
    pattern.call("load_unload", {"scan_in[0]": "0011..."})
    doc.write("file.stil")

Times are in ns. A group name can stand wherever a signal name can, with one
waveform character for each member. Read a file with read(path), and expand
its patterns with cycles(doc) or events(doc).
"""

import re

DRIVE_EVENTS = "DUZN"
COMPARE_EVENTS = "LHXT"


class Block:
    """A list of pattern statements, as in a Pattern, Procedure or Loop."""

    def __init__(self):
        self.statements = []

    def W(self, table):
        self.statements.append(("W", table))

    def V(self, values):
        self.statements.append(("V", list(values.items())))

    def C(self, values):
        self.statements.append(("C", list(values.items())))

    def loop(self, count):
        body = Block()
        self.statements.append(("Loop", count, body))
        return body

    def shift(self):
        body = Block()
        self.statements.append(("Shift", body))
        return body

    def call(self, name, data=None):
        self.statements.append(("Call", name, list((data or {}).items())))

    def macro(self, name, data=None):
        self.statements.append(("Macro", name, list((data or {}).items())))

    def comment(self, text):
        self.statements.append(("Ann", text))


class Document:

    def __init__(self, title=""):
        self.title = title
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.chains = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}

    def signal(self, name, direction):
        self.signals[name] = direction

    def group(self, name, members):
        self.groups[name] = list(members)

    def table(self, name, period, waveforms):
        self.tables[name] = (period, waveforms)

    def chain(self, name, length, scan_in, scan_out):
        self.chains[name] = (length, scan_in, scan_out)

    def procedure(self, name):
        self.procedures[name] = Block()
        return self.procedures[name]

    def macro(self, name):
        self.macros[name] = Block()
        return self.macros[name]

    def pattern(self, name):
        self.patterns[name] = Block()
        return self.patterns[name]

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"unknown signal or group {name}")

    def write(self, path):
        with open(path, "w") as output:
            output.write(self.text())

    def text(self):
        lines = ["STIL 1.0;", ""]
        if self.title:
            lines += [f"Header {{ Title {quote(self.title)}; }}", ""]

        scan_in = {chain[1] for chain in self.chains.values()}
        scan_out = {chain[2] for chain in self.chains.values()}
        lines.append("Signals {")
        for name, direction in self.signals.items():
            role = " { ScanIn; }" if name in scan_in else " { ScanOut; }" if name in scan_out else ";"
            lines.append(f"  {quote(name)} {direction}{role}")
        lines += ["}", ""]

        if self.groups:
            lines.append("SignalGroups {")
            for name, members in self.groups.items():
                joined = " + ".join(quote(member) for member in members)
                lines.append(f"  {quote(name)} = '{joined}';")
            lines += ["}", ""]

        if self.chains:
            lines.append("ScanStructures {")
            for name, (length, scan_in, scan_out) in self.chains.items():
                lines.append(f"  ScanChain {quote(name)} {{ ScanLength {length}; "
                             f"ScanIn {quote(scan_in)}; ScanOut {quote(scan_out)}; }}")
            lines += ["}", ""]

        lines.append("Timing {")
        for name, (period, waveforms) in self.tables.items():
            lines.append(f"  WaveformTable {quote(name)} {{")
            lines.append(f"    Period '{number(period)}ns';")
            lines.append("    Waveforms {")
            for target, shapes in waveforms.items():
                parts = []
                for characters, edges in shapes.items():
                    text = " ".join(f"'{number(time)}ns' {event};" for time, event in edges)
                    parts.append(f"{characters} {{ {text} }}")
                lines.append(f"      {quote(target)} {{ {' '.join(parts)} }}")
            lines += ["    }", "  }"]
        lines += ["}", ""]

        lines.append('PatternBurst "burst" {')
        lines.append("  PatList { " + " ".join(f"{quote(name)};" for name in self.patterns) + " }")
        lines += ["}", "", 'PatternExec { PatternBurst "burst"; }', ""]

        if self.procedures:
            lines.append("Procedures {")
            for name, body in self.procedures.items():
                lines.append(f"  {quote(name)} {{")
                lines += block_text(body, 4)
                lines.append("  }")
            lines += ["}", ""]

        if self.macros:
            lines.append("MacroDefs {")
            for name, body in self.macros.items():
                lines.append(f"  {quote(name)} {{")
                lines += block_text(body, 4)
                lines.append("  }")
            lines += ["}", ""]

        for name, body in self.patterns.items():
            lines.append(f"Pattern {quote(name)} {{")
            lines += block_text(body, 2)
            lines += ["}", ""]
        return "\n".join(lines)


class StilError(Exception):
    pass


def quote(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return '"' + name + '"'


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def assignments(values):
    return " ".join(f"{quote(target)}={data};" for target, data in values)


def block_text(block, indent):
    pad = " " * indent
    lines = []
    for statement in block.statements:
        kind = statement[0]
        if kind == "W":
            lines.append(f"{pad}W {quote(statement[1])};")
        elif kind in ("V", "C"):
            lines.append(f"{pad}{kind} {{ {assignments(statement[1])} }}")
        elif kind == "Loop":
            lines.append(f"{pad}Loop {statement[1]} {{")
            lines += block_text(statement[2], indent + 2)
            lines.append(f"{pad}}}")
        elif kind == "Shift":
            lines.append(f"{pad}Shift {{")
            lines += block_text(statement[1], indent + 2)
            lines.append(f"{pad}}}")
        elif kind in ("Call", "Macro"):
            if statement[2]:
                lines.append(f"{pad}{kind} {quote(statement[1])} {{")
                for target, data in statement[2]:
                    lines.append(f"{pad}  {quote(target)}={data};")
                lines.append(f"{pad}}}")
            else:
                lines.append(f"{pad}{kind} {quote(statement[1])};")
        elif kind == "Ann":
            lines.append(f"{pad}Ann {{* {statement[1]} *}}")
    return lines


# Reader

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<symbol>[{};=])
  | (?P<word>[^\s{};="']+)
)""", re.X | re.S)


def tokens(text):
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group(kind)
        if kind == "string":
            value = value[1:-1]
        if kind == "annotation":
            value = value[value.index("{*") + 2:-2].strip()
        found.append((kind, value))
    if text[position:].strip():
        raise StilError(f"cannot read STIL near: {text[position:position + 40]!r}")
    return found


class Parser:

    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def annotation(self):
        return self.index < len(self.items) and self.items[self.index][0] == "annotation"

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise StilError("unexpected end of file")
        kind, value = self.items[self.index]
        self.index += 1
        if expected is not None and value != expected:
            raise StilError(f"expected {expected!r}, found {value!r}")
        return value

    def skip_block(self):
        depth = 0
        while True:
            value = self.take()
            if value == "{":
                depth += 1
            elif value == "}":
                depth -= 1
                if depth == 0:
                    return
            elif value == ";" and depth == 0:
                return

    def data(self):
        """Vector data up to the semicolon, with white space removed."""
        parts = []
        while self.peek() != ";":
            parts.append(self.take())
        self.take(";")
        return "".join(parts)


def parse_time(expression):
    match = re.fullmatch(r"\s*([0-9.]+)\s*(ns|ps|us)?\s*", expression.strip("'"))
    if not match:
        raise StilError(f"time expression {expression} is not a plain number")
    scale = {"ps": 0.001, "ns": 1.0, "us": 1000.0, None: 1.0}[match.group(2)]
    return float(match.group(1)) * scale


def read(path):
    with open(path) as source:
        return parse(source.read())


def parse(text):
    parser = Parser(text)
    doc = Document()
    parser.take("STIL")
    parser.take()
    parser.take(";")
    while parser.peek() is not None:
        if parser.annotation():
            parser.take()
            continue
        keyword = parser.take()
        if keyword == "Header":
            parser.take("{")
            while parser.peek() != "}":
                if parser.peek() == "Title":
                    parser.take()
                    doc.title = parser.take()
                    parser.take(";")
                else:
                    parser.skip_block()
            parser.take("}")
        elif keyword == "Signals":
            parser.take("{")
            while parser.peek() != "}":
                name = parser.take()
                direction = parser.take()
                if parser.peek() == "{":
                    parser.skip_block()
                else:
                    parser.take(";")
                doc.signal(name, direction)
            parser.take("}")
        elif keyword == "SignalGroups":
            parser.take("{")
            while parser.peek() != "}":
                name = parser.take()
                parser.take("=")
                expression = parser.take().strip("'")
                doc.group(name, [member.strip().strip('"') for member in expression.split("+")])
                if parser.peek() == "{":
                    parser.skip_block()
                else:
                    parser.take(";")
            parser.take("}")
        elif keyword == "ScanStructures":
            parser.take("{")
            while parser.peek() != "}":
                parser.take("ScanChain")
                name = parser.take()
                fields = {}
                parser.take("{")
                while parser.peek() != "}":
                    field = parser.take()
                    fields[field] = parser.take()
                    parser.take(";")
                parser.take("}")
                doc.chain(name, int(fields["ScanLength"]), fields["ScanIn"], fields["ScanOut"])
            parser.take("}")
        elif keyword == "Timing":
            parse_timing(parser, doc)
        elif keyword in ("PatternBurst", "PatternExec"):
            if parser.peek() != "{":
                parser.take()
            parser.skip_block()
        elif keyword in ("Procedures", "MacroDefs"):
            parser.take("{")
            while parser.peek() != "}":
                name = parser.take()
                body = doc.procedure(name) if keyword == "Procedures" else doc.macro(name)
                parse_block(parser, body)
            parser.take("}")
        elif keyword == "Pattern":
            name = parser.take()
            parse_block(parser, doc.pattern(name))
        else:
            raise StilError(f"block {keyword} is not supported")
    return doc


def parse_timing(parser, doc):
    parser.take("{")
    while parser.peek() != "}":
        parser.take("WaveformTable")
        name = parser.take()
        parser.take("{")
        period = None
        waveforms = {}
        while parser.peek() != "}":
            field = parser.take()
            if field == "Period":
                period = parse_time(parser.take())
                parser.take(";")
            elif field == "Waveforms":
                parser.take("{")
                while parser.peek() != "}":
                    target = parser.take()
                    parser.take("{")
                    while parser.peek() != "}":
                        characters = parser.take()
                        parser.take("{")
                        edges = []
                        while parser.peek() != "}":
                            time = parse_time(parser.take())
                            event = parser.take()
                            parser.take(";")
                            edges.append((time, event))
                        parser.take("}")
                        waveforms.setdefault(target, {})[characters] = edges
                    parser.take("}")
                parser.take("}")
            else:
                raise StilError(f"WaveformTable {name}: {field} is not supported")
        parser.take("}")
        if period is None:
            raise StilError(f"WaveformTable {name} has no Period")
        doc.table(name, period, waveforms)
    parser.take("}")


def parse_block(parser, block):
    parser.take("{")
    while parser.peek() != "}":
        if parser.annotation():
            block.comment(parser.take())
            continue
        keyword = parser.take()
        if keyword.endswith(":"):
            continue
        elif keyword in ("W", "WaveformTable"):
            block.W(parser.take())
            parser.take(";")
        elif keyword in ("V", "Vector", "C", "Condition"):
            values = {}
            parser.take("{")
            while parser.peek() != "}":
                target = parser.take()
                parser.take("=")
                values[target] = parser.data()
            parser.take("}")
            (block.V if keyword[0] == "V" else block.C)(values)
        elif keyword == "Loop":
            count = int(parser.take())
            parse_block(parser, block.loop(count))
        elif keyword == "Shift":
            parse_block(parser, block.shift())
        elif keyword in ("Call", "Macro"):
            name = parser.take()
            values = {}
            if parser.peek() == "{":
                parser.take("{")
                while parser.peek() != "}":
                    target = parser.take()
                    parser.take("=")
                    values[target] = parser.data()
                parser.take("}")
            else:
                parser.take(";")
            (block.call if keyword == "Call" else block.macro)(name, values)
        else:
            raise StilError(f"pattern statement {keyword} is not supported")
    parser.take("}")


# Expansion

class Cycle:
    __slots__ = ("pattern", "number", "table", "values", "note")

    def __init__(self, pattern, number, table, values, note):
        self.pattern = pattern
        self.number = number
        self.table = table
        self.values = values
        self.note = note


def cycles(doc):
    """Yield every vector of every pattern, with the waveform character of each signal."""
    for name, body in doc.patterns.items():
        state = {"table": None, "values": {}, "count": 0, "note": None}
        yield from run_block(doc, name, body, state, None)


def split_values(doc, values):
    """Map each assignment onto single signals."""
    result = []
    for target, data in values:
        members = doc.members(target)
        if len(members) != len(data) and not (len(members) == 1 and data in ("#", "%")):
            raise StilError(f"{target} has {len(members)} signals but {len(data)} characters: {data[:40]}")
        for index, member in enumerate(members):
            result.append((member, data[index] if len(members) > 1 else data))
    return result


def run_block(doc, pattern, block, state, parameters):
    for statement in block.statements:
        kind = statement[0]
        if kind == "W":
            if statement[1] not in doc.tables:
                raise StilError(f"unknown WaveformTable {statement[1]}")
            state["table"] = statement[1]
        elif kind in ("V", "C"):
            for signal, character in split_values(doc, statement[1]):
                if character in ("#", "%"):
                    character = substitute(signal, parameters)
                state["values"][signal] = character
            if kind == "V":
                if state["table"] is None:
                    raise StilError(f"pattern {pattern}: vector before any W statement")
                state["count"] += 1
                yield Cycle(pattern, state["count"], state["table"], state["values"], state["note"])
        elif kind == "Ann":
            state["note"] = statement[1]
        elif kind == "Loop":
            for _ in range(statement[1]):
                yield from run_block(doc, pattern, statement[2], state, parameters)
        elif kind == "Shift":
            if parameters is None:
                raise StilError("Shift outside a procedure or macro")
            while parameters["pending"]():
                yield from run_block(doc, pattern, statement[1], state, parameters)
        elif kind in ("Call", "Macro"):
            name = statement[1]
            library = doc.procedures if kind == "Call" else doc.macros
            if name not in library:
                raise StilError(f"unknown {'procedure' if kind == 'Call' else 'macro'} {name}")
            table = state["table"]
            yield from run_block(doc, pattern, library[name], state, make_parameters(doc, library[name], statement[2]))
            if kind == "Call":
                state["table"] = table


def make_parameters(doc, body, values):
    """Scan data of a Call, padded to the number of shifts that the longest needs."""
    data = {}
    for target, text in values:
        members = doc.members(target)
        if len(members) != 1:
            raise StilError(f"Call data for group {target} is not supported, give each signal")
        data[members[0]] = text
    for name, (length, scan_in, scan_out) in doc.chains.items():
        for signal in (scan_in, scan_out):
            if signal in data and len(data[signal]) != length:
                raise StilError(f"{len(data[signal])} bits of scan data for {signal}, chain {name} has {length}")
    shifts = max((len(text) for text in data.values()), default=0)
    for signal, text in data.items():
        pad = shifts - len(text)
        # Pad scan inputs before their data and scan outputs after it, so that
        # every chain's data ends in its own flops and its unload starts at once.
        if doc.signals.get(signal) == "Out":
            data[signal] = text + "X" * pad
        else:
            data[signal] = text[0] * pad + text if text else text
    position = {signal: 0 for signal in data}
    parameters = {}

    def pending():
        return any(position[signal] < len(text) for signal, text in data.items())

    def next_character(signal):
        if signal not in data:
            raise StilError(f"no scan data for {signal}")
        if position[signal] >= len(data[signal]):
            raise StilError(f"scan data for {signal} ran out")
        character = data[signal][position[signal]]
        position[signal] += 1
        return character

    parameters["pending"] = pending
    parameters["next"] = next_character
    return parameters


def substitute(signal, parameters):
    if parameters is None:
        raise StilError(f"# for {signal} outside a procedure or macro")
    return parameters["next"](signal)


def waveform_map(doc):
    """For each table, each signal's events for each waveform character."""
    result = {}
    for name, (period, waveforms) in doc.tables.items():
        shapes = {}
        for target, definitions in waveforms.items():
            for signal in doc.members(target):
                for characters, edges in definitions.items():
                    for index, character in enumerate(characters):
                        events = []
                        for time, event in edges:
                            choices = event.split("/")
                            choice = choices[index] if len(choices) > 1 else choices[0]
                            if choice not in DRIVE_EVENTS + COMPARE_EVENTS:
                                raise StilError(f"table {name}: event {choice} is not supported")
                            if time >= period:
                                raise StilError(f"table {name}: event at {time} ns is past the period")
                            events.append((time, choice))
                        shapes.setdefault(signal, {})[character] = events
        result[name] = (period, shapes)
    return result


def events(doc):
    """Yield (time_ns, pattern, cycle, signal, event) for every drive change and every strobe."""
    tables = waveform_map(doc)
    driven = {}
    start = 0.0
    for cycle in cycles(doc):
        period, shapes = tables[cycle.table]
        timed = []
        for signal, character in cycle.values.items():
            if signal not in shapes or character not in shapes[signal]:
                raise StilError(f"pattern {cycle.pattern} vector {cycle.number}: table {cycle.table} "
                                f"has no waveform {character} for {signal}")
            for order, (time, event) in enumerate(shapes[signal][character]):
                timed.append((time, order, signal, event))
        timed.sort(key=lambda item: (item[0], item[1]))
        for time, _, signal, event in timed:
            if event in DRIVE_EVENTS:
                if driven.get(signal) == event:
                    continue
                driven[signal] = event
            elif event == "X":
                continue
            yield (start + time, cycle.pattern, cycle.number, signal, event)
        start += period
    yield (start, None, None, None, "end")
