# Netlist model for the SRAM patterns

import re

X = None


# Three-valued gates, with None as unknown
def v_not(a):
    return X if a is X else 1 - a


def v_and(*args):
    if 0 in args:
        return 0
    return X if X in args else 1


def v_or(*args):
    if 1 in args:
        return 1
    return X if X in args else 0


def v_xor(a, b):
    if a is X or b is X:
        return X
    return a ^ b


# Liberty functions
class Expression:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!*&+|^'])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.inputs = []
        self.code = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else f"v_or({', '.join(terms)})"

    def parse_xor(self):
        code = self.parse_and()
        while self.peek() == "^":
            self.take()
            code = f"v_xor({code}, {self.parse_and()})"
        return code

    def parse_and(self):
        factors = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_not())
        return factors[0] if len(factors) == 1 else f"v_and({', '.join(factors)})"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return f"v_not({self.parse_not()})"
        code = self.parse_atom()
        while self.peek() == "'":
            self.take()
            code = f"v_not({code})"
        return code

    def parse_atom(self):
        token = self.take()
        if token == "(":
            code = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return code
        if token in ("0", "1"):
            return token
        if token not in self.inputs:
            self.inputs.append(token)
        return f"p{self.inputs.index(token)}"


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and depth == cell_depth + 1:
                    pin = match.group(1)
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None and depth == cell_depth + 2:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None and depth == cell_depth + 2 and pin in cell["outputs"]:
                    if cell["outputs"][pin] is None:
                        cell["outputs"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None
            elif pin is not None and depth <= cell_depth + 1:
                pin = None
    return cells


def compile_function(text):
    expression = Expression(text)
    arguments = ", ".join(f"p{index}" for index in range(len(expression.inputs)))
    function = eval(f"lambda {arguments}: {expression.code}",
                    {"v_not": v_not, "v_and": v_and, "v_or": v_or, "v_xor": v_xor})
    return expression.inputs, function


# Flat Verilog netlist
class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return net_name(text)


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise SystemExit(f"no module {top} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    statements = body.split(";")
    ports = {}
    instances = []
    assigns = []
    instance_pattern = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
    for statement in statements:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"\s*\w+\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", statement)
            high, low, name = match.groups()
            ports[name] = (keyword, int(high) if high else None, int(low) if low else None)
            continue
        if keyword in ("wire", "reg") or keyword.startswith("("):
            continue
        if keyword == "assign":
            match = re.match(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", statement, re.S)
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = instance_pattern.match(statement)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {pin: split_connection(net) for pin, net in pin_pattern.findall(connections)}
        instances.append(Instance(cell, net_name(name), pins))
    return ports, instances, assigns


# Chain definition
def read_chains(path):
    chains = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                scan_in = int(re.search(r"\[(\d+)\]", words[2]).group(1))
                scan_out = int(re.search(r"\[(\d+)\]", words[3]).group(1))
                chains.append({"id": int(words[1]), "in": scan_in, "out": scan_out,
                               "length": int(words[4]), "flops": []})
            elif words[0] == "lockup":
                continue
            else:
                chains[-1]["flops"].append(words[0])
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"chain {chain['id']}: length {chain['length']} given, "
                             f"{len(chain['flops'])} flops listed")
    return chains
