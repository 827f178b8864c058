# ============================================================================
# netlist.py
# Reader for flat gate-level Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.=:])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.widths = {}
        self.instances = {}
        self.assigns = []


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "", self.tokens[-1][2])

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"line {token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"line {line}: expected an index, found {value!r}")
        return int(value)


def constant_bits(text, line):
    match = re.fullmatch(r"(\d+)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        raise NetlistError(f"line {line}: unsized constant {text!r} in a connection")
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base != "b":
        if re.search(r"[xXzZ]", digits):
            raise NetlistError(f"line {line}: constant {text!r} holds x or z")
        digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in digits]


def range_bits(base, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]


def net_bits(reader, netlist):
    """Bits of one connection, most significant first."""
    kind, value, line = reader.peek()
    if value == "{":
        reader.take()
        bits = []
        while True:
            bits.extend(net_bits(reader, netlist))
            if reader.peek()[1] == ",":
                reader.take()
                continue
            reader.take("}")
            return bits
    if kind == "number":
        reader.take()
        return constant_bits(value, line)
    base = reader.identifier()
    if reader.peek()[1] == "[":
        reader.take()
        msb = reader.integer()
        if reader.peek()[1] == ":":
            reader.take()
            lsb = reader.integer()
            reader.take("]")
            return range_bits(base, msb, lsb)
        reader.take("]")
        return [f"{base}[{msb}]"]
    if base in netlist.widths:
        msb, lsb = netlist.widths[base]
        return range_bits(base, msb, lsb)
    return [base]


def declaration(reader, netlist):
    bounds = None
    if reader.peek()[1] == "[":
        reader.take()
        msb = reader.integer()
        reader.take(":")
        lsb = reader.integer()
        reader.take("]")
        bounds = (msb, lsb)
    while True:
        name = reader.identifier()
        if bounds:
            netlist.widths[name] = bounds
        if reader.peek()[1] == ",":
            reader.take()
            continue
        reader.take(";")
        return


def instance(reader, netlist, cell, line):
    name = reader.identifier()
    if name in netlist.instances:
        raise NetlistError(f"line {line}: instance {name} appears twice")
    item = Instance(cell, name, line)
    reader.take("(")
    while reader.peek()[1] != ")":
        reader.take(".")
        pin = reader.identifier()
        reader.take("(")
        item.pins[pin] = [] if reader.peek()[1] == ")" else net_bits(reader, netlist)
        reader.take(")")
        if reader.peek()[1] == ",":
            reader.take()
        elif reader.peek()[1] != ")":
            raise NetlistError(f"line {reader.peek()[2]}: expected ',' or ')' in {name}")
    reader.take(")")
    reader.take(";")
    netlist.instances[name] = item


def read(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    if not tokens:
        raise NetlistError(f"{path} is empty")
    reader = Reader(tokens)
    netlist = Netlist()

    reader.take("module")
    netlist.module = reader.identifier()
    reader.take("(")
    while reader.peek()[1] != ")":
        netlist.ports.append(reader.identifier())
        if reader.peek()[1] == ",":
            reader.take()
    reader.take(")")
    reader.take(";")

    while True:
        kind, value, line = reader.peek()
        if value == "endmodule":
            reader.take()
            break
        if value in DECLARATIONS:
            reader.take()
            declaration(reader, netlist)
        elif value == "assign":
            reader.take()
            target = net_bits(reader, netlist)
            reader.take("=")
            source = net_bits(reader, netlist)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"line {line}: assign of {len(source)} bits to {len(target)}")
            netlist.assigns.extend(zip(target, source))
        elif kind in ("name", "escaped"):
            reader.take()
            instance(reader, netlist, value, line)
        else:
            raise NetlistError(f"line {line}: cannot read statement at {value!r}")

    if reader.peek()[0] != "end":
        raise NetlistError(f"line {reader.peek()[2]}: text after endmodule")
    return netlist
