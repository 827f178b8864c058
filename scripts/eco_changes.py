#!/usr/bin/env python3
# ============================================================================
# eco_changes.py
# Metal-only ECO change list from two netlists
# ============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import re
import sys
from collections import defaultdict, deque

# Blocks of 256 patterns: two with ones and zeros alike, then ones at 1 in
# 4, 8 and 16, and zeros at 1 in 4, 8 and 16, so that decodes of a few bits
# of an address are met too. A word is the AND or OR of that many draws.
BLOCK = 256
DENSITIES = ((1, "and"), (1, "and"), (2, "and"), (3, "and"), (4, "and"), (2, "or"), (3, "or"), (4, "or"))
WIDTH = BLOCK * len(DENSITIES)
FULL = (1 << WIDTH) - 1

REVISION_CELL = re.compile(r"^(.*g_revision\\\[[0-9]+\\\]\.u_bit)\.u_(high|low)$")
SPARE_NAME = re.compile(r"^(.*g[0-9]+)_([a-z0-9]+)_[0-9]+$")


class EcoError(Exception):
    pass


class Unmappable(EcoError):
    pass


def word(key, seed=""):
    key = seed + key
    value = 0
    for block, (count, join) in enumerate(DENSITIES):
        part = None
        for draw in range(count):
            digest = hashlib.blake2b(f"{block}.{draw}:{key}".encode(), digest_size=BLOCK // 8).digest()
            number = int.from_bytes(digest, "big")
            part = number if part is None else (part & number if join == "and" else part | number)
        value |= part << (block * BLOCK)
    return value


# ============================================================================
# Boolean functions
# ============================================================================

class Node:
    __slots__ = ("op", "kids", "name")

    def __init__(self, op, kids=(), name=None):
        self.op = op
        self.kids = list(kids)
        self.name = name


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(\S))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            tokens.append(("mark", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in (("mark", "+"), ("mark", "|")):
            take()
            node = Node("or", [node, both()])
        return node

    def both():
        node = exclusive()
        while True:
            kind, value = peek()
            if (kind, value) in (("mark", "*"), ("mark", "&")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("mark", "("), ("mark", "!"))):
                return node
            node = Node("and", [node, exclusive()])

    def exclusive():
        node = unary()
        while peek() == ("mark", "^"):
            take()
            node = Node("xor", [node, unary()])
        return node

    def unary():
        if peek() == ("mark", "!"):
            take()
            return Node("not", [unary()])
        node = primary()
        while peek() == ("mark", "'"):
            take()
            node = Node("not", [node])
        return node

    def primary():
        kind, value = take()
        if kind == "name":
            return Node("var", name=value)
        if kind == "const":
            return Node("const", name=value)
        if (kind, value) == ("mark", "("):
            node = either()
            if take() != ("mark", ")"):
                raise EcoError(f"function '{text}': ')' expected")
            return node
        raise EcoError(f"function '{text}': cannot read '{value}'")

    node = either()
    if position != len(tokens):
        raise EcoError(f"function '{text}': left over at token {position}")
    return node


def variables(node, found=None):
    found = set() if found is None else found
    if node.op == "var":
        found.add(node.name)
    for kid in node.kids:
        variables(kid, found)
    return found


def python_code(node, index):
    if node.op == "var":
        return f"a[{index[node.name]}]"
    if node.op == "const":
        return "F" if node.name else "0"
    if node.op == "not":
        return f"(~{python_code(node.kids[0], index)})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[node.op]
    return f"({python_code(node.kids[0], index)}{symbol}{python_code(node.kids[1], index)})"


def compile_function(node, names):
    index = {name: position for position, name in enumerate(names)}
    return eval(f"lambda a, F={FULL}: {python_code(node, index)} & F")


def evaluate(node, leaves, mask):
    """Value of node in words of mask's width; leaves maps a name or node to a word."""
    if id(node) in leaves:
        return leaves[id(node)]
    if node.op == "var":
        return leaves[node.name]
    if node.op == "const":
        return mask if node.name else 0
    values = [evaluate(kid, leaves, mask) for kid in node.kids]
    if node.op == "not":
        return ~values[0] & mask
    if node.op == "and":
        return values[0] & values[1]
    if node.op == "or":
        return values[0] | values[1]
    return values[0] ^ values[1]


def columns(count):
    """Truth table columns of count inputs over 2**count rows, and the row mask."""
    rows = 1 << count
    mask = (1 << rows) - 1
    result = []
    for position in range(count):
        column = 0
        for row in range(rows):
            if row >> position & 1:
                column |= 1 << row
        result.append(column)
    return result, mask


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.gate_pins = {}
        self.state = None
        self.clock_gate = False
        self.other_state = False
        self._compiled = {}

    def pin_bits(self, pin):
        return self.buses.get(pin, [pin])

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def function(self, pin):
        """Parsed function of an output pin and its compiled form with its inputs."""
        if pin not in self._compiled:
            tree = parse_function(self.functions[pin])
            names = sorted(variables(tree))
            self._compiled[pin] = (tree, names, compile_function(tree, names))
        return self._compiled[pin]

    def is_flop(self):
        return self.state is not None and not self.clock_gate


LIB_GROUP = re.compile(r"\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
LIB_ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(.*?)\s*;")

PIN_ATTRIBUTES = {"direction", "function", "state_function", "clock_gate_clock_pin",
                  "clock_gate_enable_pin", "clock_gate_test_pin", "bus_type"}
STATE_ATTRIBUTES = {"next_state", "clocked_on", "clear", "preset"}


def unquote(text):
    return text.strip().strip('"').strip()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                if not opens and (not closes and ":" not in line or len(stack) > 3 and len(stack) - closes >= 3):
                    if closes:
                        del stack[-closes:]
                    continue
                if opens:
                    match = LIB_GROUP.match(line)
                    kind, name = (match.group(1), unquote(match.group(2))) if match else ("", "")
                    stack.append([kind, name, {}])
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif cell is not None and len(stack) == 3 and kind in ("ff", "latch", "statetable",
                                                                           "ff_bank", "latch_bank"):
                        if kind == "ff":
                            cell.state = {"vars": [unquote(part) for part in name.split(",")]}
                        else:
                            cell.other_state = True
                    text = line[line.index("{") + 1:]
                else:
                    text = line
                for match in LIB_ATTRIBUTE.finditer(text) if stack else ():
                    key, value = match.group(1), unquote(match.group(2))
                    top = stack[-1]
                    if len(stack) == 2 and top[0] == "type":
                        top[2][key] = value
                    elif len(stack) == 2 and top[0] == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif len(stack) == 3 and top[0] in ("pin", "bus") and key in PIN_ATTRIBUTES:
                        top[2][key] = value
                    elif len(stack) == 3 and top[0] == "ff" and key in STATE_ATTRIBUTES:
                        cell.state[key] = value
                for _ in range(closes):
                    if not stack:
                        break
                    kind, name, attributes = stack.pop()
                    if kind == "type" and not stack[1:]:
                        types[name] = attributes
                    elif kind in ("pin", "bus") and len(stack) == 2 and cell is not None:
                        finish_pin(cell, kind, name, attributes, types, path)
                    elif kind == "cell" and len(stack) == 1:
                        cell = None
    return cells


def finish_pin(cell, kind, name, attributes, types, path):
    direction = attributes.get("direction")
    if direction is None:
        return
    if kind == "bus":
        bus_type = types.get(attributes.get("bus_type"))
        if bus_type is None:
            raise EcoError(f"{path}: bus {cell.name}/{name} has no known bus_type")
        first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
        step = -1 if first >= last else 1
        bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
        cell.buses[name] = bits
        for bit in bits:
            cell.directions[bit] = direction
        return
    cell.directions[name] = direction
    for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
        if attributes.get(key) == "true":
            cell.gate_pins[name] = key
    if direction == "output" and "function" in attributes:
        cell.functions[name] = attributes["function"]


# ============================================================================
# Netlists
# ============================================================================

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

CONSTANT_NETS = ("1'b0", "1'b1")


def database_name(escaped):
    """An escaped Verilog name as the layout database spells it."""
    return escaped.replace("[", "\\[").replace("]", "\\]")


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise EcoError(f"constant {text}: x and z are not supported")
    value = int(digits, base)
    width = int(size) if size else max(1, value.bit_length())
    return [CONSTANT_NETS[value >> index & 1] for index in range(width - 1, -1, -1)]


class Design:
    def __init__(self, path, library):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.ranges = {}
        self.assigns = []
        self.read(path, library)

    def bits(self, name):
        width = self.ranges.get(name)
        if width is None:
            return [name]
        first, last = width
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def read(self, path, library):
        with open(path) as handle:
            text = handle.read()
        tokens = []
        for match in NETLIST_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "name", database_name(value[1:])
            tokens.append((kind, value))
        if sum(len(value) for _, value in tokens) == 0:
            raise EcoError(f"{path}: empty netlist")
        self.tokens = tokens
        self.at = 0
        modules = 0
        while self.at < len(tokens):
            self.expect("module")
            modules += 1
            if modules > 1:
                raise EcoError(f"{path}: one flat module expected")
            self.name = self.take_name()
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    self.take()
                self.take()
            self.expect(";")
            self.read_body(library)
        del self.tokens

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self):
        self.at += 1
        return self.tokens[self.at - 1][1]

    def expect(self, wanted):
        value = self.take()
        if value != wanted:
            raise EcoError(f"{self.path}: '{wanted}' expected, found '{value}'")

    def take_name(self):
        kind, value = self.tokens[self.at]
        if kind != "name":
            raise EcoError(f"{self.path}: a name expected, found '{value}'")
        self.at += 1
        return value

    def take_range(self):
        if self.peek() != "[":
            return None
        self.take()
        first = int(self.take())
        self.expect(":")
        last = int(self.take())
        self.expect("]")
        return (first, last)

    def expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        kind, value = self.tokens[self.at]
        if kind == "constant":
            self.at += 1
            return constant_bits(value)
        name = self.take_name()
        if self.peek() != "[":
            return self.bits(name)
        self.take()
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            last = int(self.take())
            self.expect("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.expect("]")
        return [f"{name}[{first}]"]

    def read_body(self, library):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                width = self.take_range()
                while True:
                    name = self.take_name()
                    self.ranges[name] = width
                    if word != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise EcoError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns += list(zip(left, right))
            else:
                self.read_instance(word, library)

    def read_instance(self, master, library):
        if self.peek() == "#":
            raise EcoError(f"{self.path}: parameters on {master} are not supported")
        name = self.take_name()
        cell = library.get(master)
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take_name()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.take()
            if not bits:
                continue
            if cell is None:
                raise EcoError(f"{self.path}: {master} ({name}) is in no Liberty file")
            targets = cell.pin_bits(pin)
            if len(targets) != len(bits):
                raise EcoError(f"{self.path}: {name}/{pin} takes {len(targets)} bits, given {len(bits)}")
            pins.update(zip(targets, bits))
        self.expect(")")
        self.expect(";")
        if pins:
            self.instances[name] = (master, pins)


# ============================================================================
# Signatures
# ============================================================================
# Every source gets a word from its name, so that the same register, port,
# macro pin or revision bit reads the same in both netlists, and each gate's
# output follows from its Liberty function.

class Signatures:
    def __init__(self, design, library, holds, spare_prefix, seed=""):
        self.design = design
        self.seed = seed
        self.library = library
        self.values = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.flops = {}
        self.stored = {}
        self.points = {}
        self.revisions = {}
        self.undriven = []
        self.spare_prefix = spare_prefix
        self.build(holds)

    def skipped(self, name):
        return bool(self.spare_prefix) and name.startswith(self.spare_prefix)

    def build(self, holds):
        design, values = self.design, self.values
        values["1'b0"] = 0
        values["1'b1"] = FULL
        for bit, direction in design.ports.items():
            if direction == "input":
                values[bit] = holds.get(bit, word("port:" + bit, self.seed))
                self.drivers[bit] = ("port", bit)
            elif direction == "output":
                self.sinks[bit].append(("port", bit))
            else:
                raise EcoError(f"{design.path}: inout port {bit} is not supported")

        pairs = defaultdict(dict)
        for name in design.instances:
            match = REVISION_CELL.match(name)
            if match:
                pairs[match.group(1)][match.group(2)] = name

        gates = []
        for name, (master, pins) in design.instances.items():
            if self.skipped(name):
                continue
            cell = self.library[master]
            for pin, net in pins.items():
                direction = cell.directions.get(pin)
                if direction == "output":
                    if net in self.drivers:
                        raise EcoError(f"{design.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.sinks[net].append((name, pin))
            if cell.clock_gate:
                for pin, net in pins.items():
                    if cell.directions.get(pin) == "output":
                        values[net] = word(f"gate:{name}/{pin}", self.seed)
                    elif cell.gate_pins.get(pin) != "clock_gate_clock_pin" and cell.directions.get(pin) == "input":
                        self.points[f"pin:{name}/{pin}"] = (net, name, pin)
            elif cell.is_flop():
                self.add_flop(name, cell, pins)
            elif cell.other_state or any(pin not in cell.functions for pin in cell.outputs() if pin in pins):
                for pin, net in pins.items():
                    if cell.directions.get(pin) == "output":
                        values[net] = word(f"out:{name}/{pin}", self.seed)
                    elif cell.directions.get(pin) == "input":
                        self.points[f"pin:{name}/{pin}"] = (net, name, pin)
            else:
                gates.append(name)
        for left, right in design.assigns:
            gates.append(("assign", left, right))
            self.drivers[left] = ("assign", right)
            self.sinks[right].append(("assign", left))

        for stem, sides in pairs.items():
            self.revisions[stem] = self.revision_side(stem, sides)
            _, net = self.revisions[stem]
            values[net] = word("revision:" + stem, self.seed)

        for bit, direction in design.ports.items():
            if direction == "output":
                self.points["port:" + bit] = (bit, None, bit)
        self.evaluate(gates)

    def add_flop(self, name, cell, pins):
        state = cell.state
        first, second = state["vars"]
        if "D" not in cell.directions:
            raise EcoError(f"{self.design.path}: flop {name} ({cell.name}) has no D pin")
        tree = parse_function(state["next_state"])
        inputs = sorted(variables(tree))
        probe = {pin: (FULL if pin == "D" else 0) for pin in inputs}
        positive = evaluate(tree, probe, FULL) == FULL
        stored = word("reg:" + name, self.seed)
        held = stored if positive else ~stored & FULL
        for pin, net in pins.items():
            if cell.directions.get(pin) != "output":
                continue
            out_tree = parse_function(cell.functions[pin])
            self.values[net] = evaluate(out_tree, {first: held, second: ~held & FULL}, FULL)
        self.flops[name] = (cell, pins, tree, inputs, positive)
        self.stored[name] = stored

    def revision_side(self, stem, sides):
        if set(sides) != {"high", "low"}:
            raise EcoError(f"{self.design.path}: revision bit {stem} lacks a tie cell")
        loaded = []
        for side, name in sides.items():
            master, pins = self.design.instances[name]
            for pin, net in pins.items():
                if self.library[master].directions.get(pin) == "output":
                    if self.sinks.get(net):
                        loaded.append((side, net))
        if len(loaded) != 1:
            raise EcoError(f"{self.design.path}: revision bit {stem} has {len(loaded)} loaded tie cells")
        return loaded[0]

    def evaluate(self, gates):
        values = self.values
        plans = []
        waiting = defaultdict(list)
        count = []
        ready = deque()
        revision_nets = {net for _, net in self.revisions.values()}
        for gate in gates:
            if isinstance(gate, tuple):
                _, left, right = gate
                plans.append((None, [right], [(left, right, None)]))
            else:
                master, pins = self.design.instances[gate]
                cell = self.library[master]
                inputs = set()
                outputs = []
                for pin in cell.outputs():
                    net = pins.get(pin)
                    if net is None or net in revision_nets:
                        continue
                    tree, names, function = cell.function(pin)
                    nets = [pins.get(name, "1'b0") for name in names]
                    inputs.update(nets)
                    outputs.append((net, nets, function))
                plans.append((gate, sorted(inputs), outputs))
            index = len(plans) - 1
            unknown = 0
            for net in plans[index][1]:
                if net not in values:
                    if net not in self.drivers:
                        values[net] = 0
                        self.undriven.append(net)
                        continue
                    unknown += 1
                    waiting[net].append(index)
            count.append(unknown)
            if not unknown:
                ready.append(index)
        done = 0
        while ready:
            index = ready.popleft()
            done += 1
            gate, _, outputs = plans[index]
            for net, nets, function in outputs:
                if gate is None:
                    values[net] = values[nets]
                else:
                    values[net] = function([values[name] for name in nets])
                for other in waiting.pop(net, ()):
                    count[other] -= 1
                    if not count[other]:
                        ready.append(other)
        if done != len(plans):
            stuck = [plans[index][0] for index in range(len(plans)) if count[index]][:5]
            raise EcoError(f"{self.design.path}: a loop of gates, among them {', '.join(map(str, stuck))}")
        for net in self.sinks:
            if net not in values:
                values[net] = 0
                self.undriven.append(net)

        for name, (cell, pins, tree, inputs, positive) in self.flops.items():
            sampled = evaluate(tree, {pin: values.get(pins.get(pin, "1'b0"), 0) for pin in inputs}, FULL)
            data = sampled if positive else ~sampled & FULL
            enable = self.clock_enable(pins.get("CLK"))
            kept = (enable & data) | (~enable & self.stored[name] & FULL)
            self.points["reg:" + name] = (pins.get("D"), name, "D", data, kept)

    def clock_enable(self, net):
        """Enable of the clock gate that a register's clock passes, if any."""
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return FULL
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, pins = self.design.instances[driver[0]]
            cell = self.library[master]
            if cell.clock_gate:
                enable = 0
                for pin, role in cell.gate_pins.items():
                    if role != "clock_gate_clock_pin":
                        enable |= self.values.get(pins.get(pin, "1'b0"), 0)
                return enable
            if driver[1] not in cell.functions or cell.function(driver[1])[0].op != "var":
                return FULL
            net = pins.get(cell.function(driver[1])[1][0], "1'b0")

    def point_value(self, key, gated=False):
        """A point's signature; with gated, a register's next state behind its clock gate."""
        point = self.points[key]
        if len(point) > 3:
            return point[4] if gated else point[3]
        return self.values.get(point[0], 0)


# ============================================================================
# Spare kinds
# ============================================================================

class Kind:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.master = cell.name
        self.inputs = [pin for pin in cell.inputs() if pin != "CLK"]
        outputs = cell.outputs()
        if len(outputs) != 1:
            raise EcoError(f"spare kind {name} ({cell.name}) has {len(outputs)} outputs")
        self.output = outputs[0]


def spare_kinds(design, library, signatures, prefix):
    """Kinds of the layout's spares and how many of each are free."""
    kinds = {}
    free = defaultdict(int)
    for name, (master, pins) in design.instances.items():
        if not name.startswith(prefix):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            continue
        kind = match.group(2)
        cell = library[master]
        if kind == "tie":
            continue
        if kind not in kinds:
            kinds[kind] = Kind(kind, cell)
        tie = match.group(1) + "_tie"
        tied = all(net == tie for pin, net in pins.items() if cell.directions.get(pin) == "input" and pin != "CLK")
        outputs = [net for pin, net in pins.items() if cell.directions.get(pin) == "output"]
        if tied and not any(signatures.sinks.get(net) for net in outputs):
            free[kind] += 1
    return kinds, free


class Mapper:
    """Covers a gate's function with the spare kinds, cut by cut."""

    def __init__(self, kinds):
        self.kinds = {name: kind for name, kind in kinds.items() if not kind.cell.is_flop()}
        self.tables = {}
        self.inverter = None
        for name in sorted(self.kinds):
            kind = self.kinds[name]
            tree, names, _ = kind.cell.function(kind.output)
            count = len(kind.inputs)
            if count > 4 or set(names) != set(kind.inputs):
                continue
            cols, mask = columns(count)
            for order in itertools.permutations(range(count)):
                leaves = {pin: cols[order[position]] for position, pin in enumerate(kind.inputs)}
                table = evaluate(tree, leaves, mask)
                key = (count, table)
                if key in self.tables or table in (0, mask):
                    continue
                self.tables[key] = (name, {pin: order[position] for position, pin in enumerate(kind.inputs)})
                if count == 1 and table == 1:
                    self.inverter = name

    def cover(self, root):
        """Cheapest cover of root as a plan, or None."""
        cuts_memo = {}
        best_memo = {}

        def key(node):
            return ("var", node.name) if node.op == "var" else ("node", id(node))

        nodes = {}

        def cuts(node):
            if id(node) in cuts_memo:
                return cuts_memo[id(node)]
            nodes[key(node)] = node
            own = frozenset([key(node)])
            if node.op == "var":
                result = [own]
            elif node.op == "not":
                result = [own] + cuts(node.kids[0])
            else:
                seen = {own}
                result = [own]
                for left in cuts(node.kids[0]):
                    for right in cuts(node.kids[1]):
                        joined = left | right
                        if len(joined) <= 4 and joined not in seen:
                            seen.add(joined)
                            result.append(joined)
            cuts_memo[id(node)] = result
            return result

        def table(node, cut):
            order = sorted(cut)
            cols, mask = columns(len(order))
            leaves = {item[1]: cols[position] for position, item in enumerate(order)}
            return order, evaluate(node, leaves, mask), mask

        def best(node):
            if node.op == "var":
                return (0, None)
            if id(node) in best_memo:
                return best_memo[id(node)]
            best_memo[id(node)] = (None, None)
            choice = (None, None)
            for cut in cuts(node)[1:]:
                order, value, mask = table(node, cut)
                below = 0
                for item in order:
                    if item[0] == "node":
                        cost = best(nodes[item])[0]
                        if cost is None:
                            below = None
                            break
                        below += cost
                if below is None:
                    continue
                options = []
                if len(order) == 1 and value == 2:
                    options.append((below, ("alias", order)))
                match = self.tables.get((len(order), value))
                if match:
                    options.append((below + 1, ("kind", order, match)))
                match = self.tables.get((len(order), ~value & mask))
                if match and self.inverter:
                    options.append((below + 2, ("inverted", order, match)))
                for option in options:
                    if choice[0] is None or option[0] < choice[0]:
                        choice = option
            best_memo[id(node)] = choice
            return choice

        cuts(root)
        cost, _ = best(root)
        if cost is None:
            return None
        return (cost, lambda build: self.build(root, best_memo, nodes, build))

    def build(self, root, plans, nodes, gate):
        """Makes the gates of root's cover with gate(kind, {pin: handle}) and returns root's handle."""
        made = {}

        def handle(item):
            if item[0] == "var":
                return item[1]
            node = nodes[item]
            if id(node) in made:
                return made[id(node)]
            _, plan = plans[id(node)]
            if plan[0] == "alias":
                result = handle(plan[1][0])
            else:
                _, order, (kind, assignment) = plan
                result = gate(kind, {pin: handle(order[position]) for pin, position in assignment.items()})
                if plan[0] == "inverted":
                    result = gate(self.inverter, {self.kinds[self.inverter].inputs[0]: result})
            made[id(node)] = result
            return result

        return handle(("node", id(root))) if root.op != "var" else root.name


def substitute(node, handles):
    """The tree with each input replaced by its handle, constants folded."""
    if node.op == "var":
        value = handles[node.name]
        if value in CONSTANTS:
            return Node("const", name=CONSTANTS.index(value))
        return Node("var", name=value)
    if node.op == "const":
        return Node("const", name=node.name)
    kids = [substitute(kid, handles) for kid in node.kids]
    constant = [kid.name if kid.op == "const" else None for kid in kids]
    if node.op == "not":
        if constant[0] is not None:
            return Node("const", name=1 - constant[0])
        if kids[0].op == "not":
            return kids[0].kids[0]
        return Node("not", kids)
    if node.op in ("and", "or"):
        absorbing = 0 if node.op == "and" else 1
        for position in (0, 1):
            if constant[position] == absorbing:
                return Node("const", name=absorbing)
            if constant[position] is not None:
                return kids[1 - position]
        return Node(node.op, kids)
    for position in (0, 1):
        if constant[position] == 0:
            return kids[1 - position]
        if constant[position] == 1:
            other = kids[1 - position]
            return Node("const", name=1 - other.name) if other.op == "const" else Node("not", [other])
    return Node("xor", kids)


CONSTANTS = ("@const0", "@const1")
TIE = "@tie"


# ============================================================================
# Change
# ============================================================================

class Change:
    def __init__(self, layout, changed, library, args):
        self.layout = layout
        self.changed = changed
        self.library = library
        self.args = args
        self.gates = []
        self.nets = []
        self.reconnects = []
        self.memo = {}
        self.flop_outputs = {}
        self.registers = {}
        self.made = {}
        self.used = defaultdict(int)
        self.kinds, self.free = spare_kinds(layout.design, library, layout, args.spare_prefix)
        self.mapper = Mapper(self.kinds)
        self.flop_kind = next((name for name, kind in self.kinds.items() if kind.cell.is_flop()), None)
        self.index = self.index_layout()
        self.free_clock = self.spare_clock()
        self.tainted = self.new_state_fanout()

    def new_state_fanout(self):
        """Nets that new registers reach through gates alone, each with those
        registers' outputs. Random patterns seldom carry a new register's
        state through a decode, so such a net may read like a layout net that
        it is not, and it is never mapped onto one by its signature alone."""
        changed = self.changed
        tainted = defaultdict(set)
        for name in changed.flops:
            if name in self.layout.flops:
                continue
            master, pins = changed.design.instances[name]
            for pin, source in pins.items():
                if self.library[master].directions.get(pin) != "output":
                    continue
                tainted[source].add(source)
                queue = deque([source])
                while queue:
                    net = queue.popleft()
                    for owner, pin_name in changed.sinks.get(net, ()):
                        if owner == "port":
                            continue
                        if owner == "assign":
                            outputs = [pin_name]
                        else:
                            gate_master, gate_pins = changed.design.instances[owner]
                            cell = self.library[gate_master]
                            if cell.state is not None or cell.clock_gate or cell.other_state:
                                continue
                            outputs = [gate_pins[out] for out in cell.functions if out in gate_pins]
                        for output in outputs:
                            if source not in tainted[output]:
                                tainted[output].add(source)
                                queue.append(output)
        return dict(tainted)

    def index_layout(self):
        index = defaultdict(list)
        for net, value in self.layout.values.items():
            if value in (0, FULL) or net in CONSTANT_NETS:
                continue
            if self.args.spare_prefix and net.startswith(self.args.spare_prefix):
                continue
            index[value].append(net)
        return index

    def spare_clock(self):
        for name, (master, pins) in self.layout.design.instances.items():
            if name.startswith(self.args.spare_prefix) and self.library[master].is_flop():
                return self.layout.values.get(pins.get("CLK"))
        return None

    def choose(self, nets):
        """Of the layout nets with one signature, the one nearest the logic that makes it."""
        def rank(net):
            driver = self.layout.drivers.get(net)
            follows = 0
            if driver and driver[0] not in ("port", "assign"):
                master = self.layout.design.instances[driver[0]][0]
                cell = self.library[master]
                if driver[1] in cell.functions:
                    tree = cell.function(driver[1])[0]
                    follows = int(tree.op == "var")
            return (follows, len(self.layout.sinks.get(net, ())), net)
        return min(nets, key=rank)

    def new_net(self):
        name = f"{self.args.net_prefix}{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def gate(self, kind, inputs, origin):
        key = (kind, tuple(sorted(inputs.items())))
        if key in self.made:
            return self.made[key]
        output = self.new_net()
        self.made[key] = output
        number = len(self.gates) + 1
        self.gates.append((f"g{number}", kind, dict(inputs), {self.kinds[kind].output: output}, origin))
        self.used[kind] += 1
        return output

    # ------------------------------------------------------------------------
    # The changed netlist's nets in the layout's terms
    # ------------------------------------------------------------------------

    def resolve(self, net):
        if net in self.memo:
            return self.memo[net]
        value = self.changed.values.get(net, 0)
        if net in self.tainted:
            result = self.switch_in(net)
            if result is None:
                result = self.build(net)
        elif value == 0:
            result = CONSTANTS[0]
        elif value == FULL:
            result = CONSTANTS[1]
        elif value in self.index:
            result = self.choose(self.index[value])
        elif (~value & FULL) in self.index and self.mapper.inverter:
            source = self.choose(self.index[~value & FULL])
            inverter = self.kinds[self.mapper.inverter]
            result = self.gate(self.mapper.inverter, {inverter.inputs[0]: source}, f"not {source}")
        else:
            result = self.build(net)
        self.memo[net] = result
        return result

    def existing(self, value):
        """A layout net or constant with this signature, and whether it is the
        complement, without new gates."""
        if value == 0:
            return CONSTANTS[0], False
        if value == FULL:
            return CONSTANTS[1], False
        if value in self.index:
            return self.choose(self.index[value]), False
        if (~value & FULL) in self.index:
            return self.choose(self.index[~value & FULL]), True
        return None

    def cofactor(self, net, source, forced, memo):
        """Signature of net with the new register output source held at forced."""
        if net == source:
            return forced
        if source not in self.tainted.get(net, ()):
            return self.changed.values.get(net, 0)
        if net in memo:
            return memo[net]
        driver = self.changed.drivers[net]
        if driver[0] == "assign":
            value = self.cofactor(driver[1], source, forced, memo)
        else:
            master, pins = self.changed.design.instances[driver[0]]
            _, names, function = self.library[master].function(driver[1])
            value = function([self.cofactor(pins.get(name, "1'b0"), source, forced, memo) for name in names])
        memo[net] = value
        return value

    def switch_in(self, net):
        """A net that one new register reaches, written as the layout's own
        logic with the register switched in (V ? high : low, where low and high
        are the net with the register's output V held at 0 and 1, and their
        difference S). Returns None where the layout holds too few of these."""
        sources = self.tainted[net]
        if len(sources) != 1 or net in sources:
            return None
        source = next(iter(sources))
        low = self.cofactor(net, source, 0, {})
        high = self.cofactor(net, source, FULL, {})
        difference = low ^ high
        found = {"L": self.existing(low), "H": self.existing(high), "S": self.existing(difference)}

        def leaf(label):
            node = Node("var", name=label)
            return Node("not", [node]) if found[label][1] else node

        def var(label):
            return Node("var", name=label)

        options = []
        if found["L"] and found["H"]:
            options.append(Node("or", [Node("and", [var("V"), leaf("H")]),
                                       Node("and", [Node("not", [var("V")]), leaf("L")])]))
        for base, other, select in (("L", high, var("V")), ("H", low, Node("not", [var("V")]))):
            if not (found[base] and found["S"]):
                continue
            own = low if base == "L" else high
            switched = Node("and", [select, leaf("S")])
            if other & ~own & FULL == difference:
                options.append(Node("or", [leaf(base), switched]))
            elif own & ~other & FULL == difference:
                options.append(Node("and", [leaf(base), Node("not", [switched])]))
            else:
                options.append(Node("xor", [leaf(base), switched]))
        if not options:
            return None

        handles = {label: entry[0] for label, entry in found.items() if entry}
        handles["V"] = self.resolve(source)
        best = None
        for tree in options:
            folded = substitute(tree, handles)
            cost = 0 if folded.op in ("var", "const") else (self.mapper.cover(folded) or (None,))[0]
            if cost is not None and (best is None or cost < best[0]):
                best = (cost, folded)
        if best is None:
            return None
        driver = self.changed.drivers.get(net)
        return self.cover(best[1], f"{net} with the new register {source} switched in ({driver[0]})")

    def build(self, net):
        driver = self.changed.drivers.get(net)
        if driver is None:
            raise EcoError(f"changed netlist: net {net} has no driver")
        if driver[0] == "assign":
            return self.resolve(driver[1])
        if driver[0] == "port":
            raise EcoError(f"changed netlist: input {net} is missing from the layout")
        name, pin = driver
        master, pins = self.changed.design.instances[name]
        cell = self.library[master]
        if cell.is_flop():
            self.new_register(name)
            return self.flop_outputs[(name, pin)]
        if pin not in cell.functions or cell.clock_gate or cell.other_state:
            raise Unmappable(f"no spare kind gives {name} ({master}), a cell without a plain function")
        tree, names, _ = cell.function(pin)
        handles = {input_pin: self.resolve(pins.get(input_pin, "1'b0")) for input_pin in names}
        return self.cover(substitute(tree, handles), f"{name} ({master}) {pin}")

    def cover(self, tree, origin):
        if tree.op == "const":
            if tree.name == 0:
                return CONSTANTS[0]
            if not self.mapper.inverter:
                raise Unmappable(f"no spare kind gives a constant 1 for {origin}")
            inverter = self.kinds[self.mapper.inverter]
            return self.gate(self.mapper.inverter, {inverter.inputs[0]: TIE}, origin)
        if tree.op == "var":
            return tree.name
        plan = self.mapper.cover(tree)
        if plan is None:
            raise Unmappable(f"no spare kind gives {origin}")
        return plan[1](lambda kind, inputs: self.gate(kind, {pin: self.tie(value) for pin, value in inputs.items()},
                                                      origin))

    @staticmethod
    def tie(handle):
        return TIE if handle == CONSTANTS[0] else handle

    def new_register(self, name):
        if any(key[0] == name for key in self.flop_outputs):
            return
        master, pins = self.changed.design.instances[name]
        cell, _, _, inputs, positive = self.changed.flops[name]
        state = cell.state
        if state.get("clear") or state.get("preset"):
            raise Unmappable(f"no spare kind gives {name} ({master}), a flop with a reset or preset")
        if set(inputs) != {"D"} or state.get("clocked_on") != "CLK":
            raise Unmappable(f"no spare kind gives {name} ({master}), a flop that is not a plain rising-edge D flop")
        if self.flop_kind is None:
            raise Unmappable(f"no spare kind gives {name} ({master}), since the layout has no spare flop")
        spare = self.kinds[self.flop_kind].cell
        spare_tree = parse_function(spare.state["next_state"])
        spare_positive = evaluate(spare_tree, {"D": FULL}, FULL) == FULL
        spare_output = self.kinds[self.flop_kind].output
        spare_sense = self.output_sense(spare, spare_output, spare_positive)

        output = self.new_net()
        number = len(self.gates) + 1
        gate = [f"g{number}", self.flop_kind, {}, {spare_output: output}, f"{name} ({master})"]
        self.gates.append(gate)
        self.registers[gate[0]] = name
        self.used[self.flop_kind] += 1
        for pin in cell.outputs():
            if pin not in pins:
                continue
            sense = self.output_sense(cell, pin, positive)
            if sense == spare_sense:
                self.flop_outputs[(name, pin)] = output
            else:
                inverter = self.kinds[self.mapper.inverter]
                self.flop_outputs[(name, pin)] = self.gate(self.mapper.inverter, {inverter.inputs[0]: output},
                                                           f"{name} {pin}")
            self.memo[pins[pin]] = self.flop_outputs[(name, pin)]

        data = Node("var", name="D")
        handles = {"D": self.resolve(pins["D"])}
        clock = self.changed.values.get(pins.get("CLK"))
        if clock != self.free_clock:
            enable = self.gated_enable(name, master, pins.get("CLK"))
            handles["EN"] = enable
            handles["Q"] = output
            held = Node("var", name="Q") if spare_sense else Node("not", [Node("var", name="Q")])
            data = Node("or", [Node("and", [Node("var", name="EN"), data]),
                               Node("and", [Node("not", [Node("var", name="EN")]), held])])
        gate[2]["D"] = self.tie(self.cover(substitute(data, handles), f"{name} ({master}) D"))

    @staticmethod
    def output_sense(cell, pin, positive):
        first, second = cell.state["vars"]
        held = FULL if positive else 0
        return evaluate(parse_function(cell.functions[pin]), {first: held, second: ~held & FULL}, FULL) == FULL

    def gated_enable(self, name, master, clock_net):
        """Enable of the clock gate in front of a new register, for a feedback mux on the free clock."""
        net = clock_net
        while True:
            driver = self.changed.drivers.get(net)
            if driver is None or driver[0] in ("port", "assign"):
                break
            gate_master, gate_pins = self.changed.design.instances[driver[0]]
            cell = self.library[gate_master]
            if cell.clock_gate:
                if self.args.gated_flops != "mux":
                    break
                pins = {kind: gate_pins.get(pin) for pin, kind in cell.gate_pins.items()}
                if self.changed.values.get(pins.get("clock_gate_clock_pin")) != self.free_clock:
                    break
                tree = Node("var", name="E")
                handles = {"E": self.resolve(pins["clock_gate_enable_pin"])}
                if pins.get("clock_gate_test_pin"):
                    tree = Node("or", [tree, Node("var", name="T")])
                    handles["T"] = self.resolve(pins["clock_gate_test_pin"])
                return self.tie(self.cover(substitute(tree, handles), f"enable of {driver[0]} ({gate_master})"))
            if driver[1] in cell.functions and cell.function(driver[1])[0].op == "var":
                net = gate_pins[cell.function(driver[1])[1][0]]
                continue
            break
        raise Unmappable(f"no spare kind gives {name} ({master}), a flop on a gated clock that no spare flop sits on")

    # ------------------------------------------------------------------------
    # Points
    # ------------------------------------------------------------------------

    def skipped_port(self, key):
        return key.startswith("port:") and any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in self.args.skip_port)

    def sink_in_layout(self, key):
        """The layout pin that a point names, moved up through buffers that feed it alone."""
        point = self.layout.points[key]
        net, owner = point[0], (("port", point[2]) if point[1] is None else (point[1], point[2]))
        while True:
            driver = self.layout.drivers.get(net)
            if driver is None or driver[0] in ("port", "assign") or self.layout.sinks.get(net) != [owner]:
                return owner, net
            master, pins = self.layout.design.instances[driver[0]]
            cell = self.library[master]
            if driver[1] not in cell.functions:
                return owner, net
            tree, names, _ = cell.function(driver[1])
            if tree.op != "var":
                return owner, net
            owner, net = (driver[0], names[0]), pins[names[0]]

    def derive(self):
        layout, changed = self.layout, self.changed
        changes = []
        for key in sorted(changed.points):
            if self.skipped_port(key):
                continue
            if key not in layout.points:
                if key.startswith("reg:"):
                    continue
                raise EcoError(f"point {key} of the changed netlist is missing from the layout")
            if changed.point_value(key) != layout.point_value(key) or changed.points[key][0] in self.tainted:
                changes.append(key)
        missing = sorted(key for key in layout.points if key not in changed.points and not self.skipped_port(key)
                         and not key.startswith("reg:"))
        if missing:
            raise EcoError(f"{len(missing)} points of the layout are missing from the changed netlist, "
                           f"first {missing[0]}")
        self.removed = sorted(key[4:] for key in layout.points if key.startswith("reg:") and key not in changed.points)
        self.added = sorted(key[4:] for key in changed.points if key.startswith("reg:") and key not in layout.points)
        self.changed_points = changes
        if len(changes) + len(self.added) > self.args.max_points:
            raise EcoError(f"{len(changes)} changed points and {len(self.added)} new registers, over the limit of "
                           f"{self.args.max_points}; synthesis may have restructured logic outside the change "
                           f"(first points: {', '.join(changes[:5])})")

        for stem in sorted(set(layout.revisions) | set(changed.revisions)):
            if stem not in layout.revisions or stem not in changed.revisions:
                raise EcoError(f"revision bit {stem} is in one netlist only")
            was, net = layout.revisions[stem]
            wanted, _ = changed.revisions[stem]
            if was == wanted:
                continue
            cells = {}
            for side in ("high", "low"):
                name = f"{stem}.u_{side}"
                master, pins = layout.design.instances[name]
                pin = self.library[master].outputs()[0]
                cells[side] = (name, pin, pins.get(pin))
            old_name, old_pin, _ = cells[was]
            new_name, new_pin, spare_net = cells[wanted]
            self.reconnects.append(("connect", new_name, new_pin, spare_net or "-", net, f"revision {was} to {wanted}"))
            self.reconnects.append(("connect", old_name, old_pin, net, spare_net or "-", f"revision {was} to {wanted}"))

        for name in self.added:
            self.new_register(name)
        for key in changes:
            point = changed.points[key]
            handle = self.tie(self.resolve(point[0]))
            if key.startswith("reg:"):
                if layout.flops[point[1]][4] != changed.flops[point[1]][4]:
                    raise Unmappable(f"register {point[1]} changed its polarity")
            owner, net = self.sink_in_layout(key)
            if owner[0] == "port":
                self.reconnects.append(("port", owner[1], net, handle, key))
            else:
                self.reconnects.append(("connect", owner[0], owner[1], net, handle, key))

        for kind, count in sorted(self.used.items()):
            if count > self.free.get(kind, 0):
                raise Unmappable(f"{count} spares of kind {kind} needed, {self.free.get(kind, 0)} free")

    def validate(self, holds):
        """The layout with the change applied, against the changed netlist on
        patterns of a second seed. A signature that matched by chance on the
        first seed shows here as a point that differs."""
        layout = self.layout.design
        instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}
        assigns = list(layout.assigns)
        for number, kind, inputs, outputs, _ in self.gates:
            name = self.registers.get(number, f"eco_{number}")
            pins = {pin: ("1'b0" if net == TIE else net) for pin, net in {**inputs, **outputs}.items()}
            instances[name] = (self.kinds[kind].master, pins)
        for action in self.reconnects:
            if action[0] == "connect":
                _, owner, pin, _, new, _ = action
                master, pins = instances[owner]
                if new == "-":
                    pins.pop(pin, None)
                else:
                    pins[pin] = "1'b0" if new == TIE else new
            else:
                _, port, _, new, _ = action
                moved = port + "$eco_old"
                for master, pins in instances.values():
                    for pin, net in pins.items():
                        if net == port:
                            pins[pin] = moved
                assigns.append((port, "1'b0" if new == TIE else new))
        patched = Design.__new__(Design)
        patched.path = "the patched layout"
        patched.ports = layout.ports
        patched.instances = instances
        patched.assigns = assigns
        seed = "check:"
        after = Signatures(patched, self.library, holds, self.args.spare_prefix, seed)
        wanted = Signatures(self.changed.design, self.library, holds, self.args.spare_prefix, seed)
        wrong = [key for key in sorted(wanted.points) if not self.skipped_port(key)
                 and (key not in after.points or after.point_value(key, True) != wanted.point_value(key, True))]
        if wrong:
            raise EcoError(f"the change list does not give the changed netlist on a second seed at "
                           f"{len(wrong)} points, first {wrong[0]}")
        return len(wanted.points)

    def write(self, path, inputs):
        lines = ["# Change list of a metal-only ECO, written by scripts/eco_changes.py"]
        for label, value in inputs:
            lines.append(f"# {label:<8} {value}")
        lines.append(f"# points   {len(self.changed_points)} changed, {len(self.added)} new registers, "
                     f"{len(self.removed)} registers left unused")
        lines.append(f"# spares   " + (", ".join(f"{kind} {count} of {self.free.get(kind, 0)}"
                                                 for kind, count in sorted(self.used.items())) or "none"))
        for name in self.removed:
            lines.append(f"# unused   {name}")
        lines.append("")
        for net in self.nets:
            lines.append(f"net {{{net}}}")
        for number, kind, inputs, outputs, origin in self.gates:
            lines.append(f"# {number}: {origin}")
            lines.append(f"gate {{{number}}} {{{kind}}} {{{self.pairs(inputs)}}} {{{self.pairs(outputs)}}}")
        for action in self.reconnects:
            lines.append(f"# {action[-1]}")
            lines.append(" ".join([action[0]] + [f"{{{field}}}" for field in action[1:-1]]))
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    @staticmethod
    def pairs(mapping):
        return " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(mapping.items()))


def changes_command(args):
    holds = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise EcoError(f"--hold {item}: the value must be 0 or 1")
        holds[name] = FULL if value == "1" else 0
    library = read_liberty(args.liberty)
    layout_design = Design(args.layout, library)
    changed_design = Design(args.changed, library)
    layout = Signatures(layout_design, library, holds, args.spare_prefix)
    changed = Signatures(changed_design, library, holds, args.spare_prefix)
    change = Change(layout, changed, library, args)
    change.derive()
    checked = change.validate(holds)
    change.write(args.out, [("layout", args.layout), ("changed", args.changed),
                            ("liberty", f"{len(args.liberty)} files"),
                            ("holds", " ".join(args.hold) or "none")])
    print(f"eco_changes: {len(change.changed_points)} changed points, {len(change.added)} new registers, "
          f"{len(change.gates)} spares, {len(change.reconnects)} reconnections; "
          f"the patched layout matches the changed netlist at all {checked} points on a second seed")
    for key in change.changed_points:
        print(f"eco_changes: changed {key}")
    for name in change.added:
        print(f"eco_changes: new register {name}")
    for name in change.removed:
        print(f"eco_changes: register {name} is no longer read and stays in place")
    for net in layout.undriven + changed.undriven:
        if not net.startswith(args.spare_prefix):
            print(f"eco_changes: undriven net {net} reads 0")


# ============================================================================
# Wires by layer
# ============================================================================
# Routing statements of two DEFs, net by net, counted by layer.

DEF_LAYER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)(.*)")


def def_wires(path):
    wires = defaultdict(list)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("NETS ", "SPECIALNETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END NETS") or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                net = (section, stripped.split()[1])
                stripped = stripped[2 + len(net[1]) + 1:]
            for match in DEF_LAYER.finditer(stripped):
                wires[net].append((match.group(1), " ".join(match.group(2).split()).rstrip(" ;")))
    return wires


def wires_command(args):
    before = def_wires(args.before)
    after = def_wires(args.after)
    added = defaultdict(int)
    removed = defaultdict(int)
    nets = defaultdict(set)
    changed = 0
    for net in set(before) | set(after):
        old = defaultdict(int)
        new = defaultdict(int)
        for item in before.get(net, ()):
            old[item] += 1
        for item in after.get(net, ()):
            new[item] += 1
        if old == new:
            continue
        changed += 1
        for item in set(old) | set(new):
            delta = new[item] - old[item]
            if delta > 0:
                added[item[0]] += delta
            elif delta < 0:
                removed[item[0]] -= delta
            if delta:
                nets[item[0]].add(net)
    with open(args.out, "w") as handle:
        handle.write(f"{'layer':<8} {'added':>8} {'removed':>8} {'nets':>6}\n")
        for layer in sorted(nets):
            handle.write(f"{layer:<8} {added[layer]:>8} {removed[layer]:>8} {len(nets[layer]):>6}\n")
        handle.write(f"nets with other wires {changed}\n")
        for section, name in sorted(net for net in set(before) | set(after) if net[0] == "SPECIALNETS"):
            if sorted(before.get((section, name), ())) != sorted(after.get((section, name), ())):
                handle.write(f"supply net {name} changed\n")
    print(f"eco_changes: {changed} nets with other wires, layers {' '.join(sorted(nets)) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="Change list of a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)

    changes = commands.add_parser("changes", help="change list from the layout and the changed netlist")
    changes.add_argument("--layout", required=True, help="netlist of the released layout")
    changes.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    changes.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    changes.add_argument("--out", required=True, help="change list")
    changes.add_argument("--hold", action="append", default=[], help="input held at a value, NAME=0 or NAME=1")
    changes.add_argument("--skip-port", action="append", default=[], help="output ports left out (pattern)")
    changes.add_argument("--spare-prefix", default="spare_")
    changes.add_argument("--net-prefix", default="eco_net_")
    changes.add_argument("--max-points", type=int, default=32)
    changes.add_argument("--gated-flops", choices=("mux", "stop"), default="mux",
                         help="a new register on a gated clock gets a feedback mux, or stops the run")

    wires = commands.add_parser("wires", help="wires of two DEFs compared by layer")
    wires.add_argument("before")
    wires.add_argument("after")
    wires.add_argument("--out", required=True)

    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        if args.command == "changes":
            changes_command(args)
        else:
            wires_command(args)
    except Unmappable as error:
        print(f"eco_changes: {error}", file=sys.stderr)
        sys.exit(1)
    except EcoError as error:
        print(f"eco_changes: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
