"""Flat gate-level netlists and Liberty cell functions, as and-inverter graphs."""

import gzip
import random
import re
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")


def base_name(master):
    return VT_SUFFIX.sub("", master)


# Liberty

def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?[^)]*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False


def read_liberty(paths):
    """Cells by name: pin directions, output functions and whether they hold state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in read_text(path).splitlines():
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = Cell(name.strip())
                    cells[cell.name] = cell
                    cell_depth = depth
                elif cell is not None and kind in ("pin", "bus") and depth == cell_depth + 1:
                    pin = name.strip()
                    pin_depth = depth
                elif cell is not None and kind in ("ff", "latch", "statetable"):
                    cell.sequential = True
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    if key == "clock_gating_integrated_cell":
                        cell.sequential = True
                    elif pin is not None and key == "direction":
                        cell.directions[pin] = value.strip()
                    elif pin is not None and key == "function":
                        cell.functions[pin] = value.strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def parse_function(text):
    """A Liberty function as nested tuples: ('and'|'or'|'xor', a, b), ('not', a), pin name, 0 or 1."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = token
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def xor_term():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
        return value

    def and_term():
        value = xor_term()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, xor_term())
        return value

    def expression():
        value = and_term()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, and_term())
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError("cannot read function %r" % text)
    return result


# Verilog

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z_0-9$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z_0-9]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*;\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z_0-9]*)\s*\(")


def clean(name):
    """An instance or port name as sign-off and the database print it: no escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    """A flat netlist: each instance's master and its pins' nets, bit by bit."""

    def __init__(self, path):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement)

    @staticmethod
    def statements(body):
        # a statement ends at a semicolon outside an escaped identifier
        start = 0
        index = 0
        length = len(body)
        while index < length:
            char = body[index]
            if char == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield body[start:index + 1]
                start = index + 1
            index += 1

    def read_statement(self, statement):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in re.findall(IDENTIFIER, names):
                name = name.strip()
                if high is not None:
                    self.ranges[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    self.ports[name] = kind
            return
        assign = ASSIGN.match(statement)
        if assign:
            left = self.bits(assign.group(1))
            right = self.bits(assign.group(2))
            self.aliases.extend(zip(left, right))
            return
        instance = INSTANCE.match(statement)
        if not instance:
            if statement.strip() and statement.strip() != ";":
                raise ValueError("cannot read %r" % statement[:200])
            return
        master, name, connections = instance.groups()
        pins = {}
        for pin, expression in self.connections(connections):
            bits = self.bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - position)] = bit
        self.instances[clean(name)] = (master, pins)

    @staticmethod
    def connections(text):
        found = []
        index = 0
        while True:
            match = PIN.search(text, index)
            if not match:
                return found
            depth = 1
            position = match.end()
            start = position
            while depth:
                char = text[position]
                if char == "\\":
                    while not text[position].isspace():
                        position += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                position += 1
            found.append((match.group(1), text[start:position - 1].strip()))
            index = position

    def bits(self, expression):
        """The nets of an expression, most significant first; None for an open pin."""
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            result = []
            for part in self.split_concatenation(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width, radix, digits = constant.groups()
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[radix])
            return ["const:%d" % ((value >> bit) & 1) for bit in reversed(range(int(width)))]
        match = re.match(r"^(" + IDENTIFIER + r")\s*(?:\[(\d+)(?::(\d+))?\])?\s*$", expression + " ")
        if not match:
            raise ValueError("cannot read the connection %r" % expression)
        name, high, low = match.groups()
        name = name.strip()
        if high is None:
            if name in self.ranges:
                first, last = self.ranges[name]
                step = -1 if first >= last else 1
                return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]
            return [name]
        if low is None:
            return ["%s[%s]" % (name, high)]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    @staticmethod
    def split_concatenation(text):
        parts = []
        depth = 0
        current = []
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end + 1])
                index = end + 1
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        parts.append("".join(current))
        return [part for part in parts if part.strip()]

    def port_bits(self, direction):
        result = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            if name in self.ranges:
                result.extend(self.bits(name))
            else:
                result.append(name)
        return result


# and-inverter graph, literals 2 * node + complement, node 0 the constant

class Graph:
    def __init__(self):
        self.fanins = [None]
        self.table = {}
        self.inputs = {}

    def input(self, key):
        if key not in self.inputs:
            self.fanins.append(None)
            self.inputs[key] = 2 * (len(self.fanins) - 1)
        return self.inputs[key]

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ 1 == b:
            return 0
        key = (a, b)
        found = self.table.get(key)
        if found is None:
            self.fanins.append(key)
            found = 2 * (len(self.fanins) - 1)
            self.table[key] = found
        return found

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjunction(self.conjunction(a, b ^ 1), self.conjunction(a ^ 1, b))

    def evaluate(self, tree, pins):
        if isinstance(tree, int):
            return tree
        if isinstance(tree, str):
            return pins[tree]
        if tree[0] == "not":
            return self.evaluate(tree[1], pins) ^ 1
        left = self.evaluate(tree[1], pins)
        right = self.evaluate(tree[2], pins)
        if tree[0] == "and":
            return self.conjunction(left, right)
        if tree[0] == "or":
            return self.disjunction(left, right)
        return self.exclusive(left, right)

    def simulate(self, width, seed):
        """Random words for the inputs, and each node's word."""
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = [0] * len(self.fanins)
        for literal in self.inputs.values():
            values[literal >> 1] = generator.getrandbits(width)
        for node, fanin in enumerate(self.fanins):
            if fanin is None:
                continue
            a, b = fanin
            left = values[a >> 1] ^ (mask if a & 1 else 0)
            right = values[b >> 1] ^ (mask if b & 1 else 0)
            values[node] = left & right
        return values, mask

    def word(self, values, mask, literal):
        return values[literal >> 1] ^ (mask if literal & 1 else 0)

    def write_aiger(self, path, outputs):
        """A binary AIGER file of the cones of outputs, inputs first, in node order."""
        needed = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            node = stack.pop()
            if node in needed or node == 0:
                continue
            needed.add(node)
            fanin = self.fanins[node]
            if fanin is not None:
                stack.append(fanin[0] >> 1)
                stack.append(fanin[1] >> 1)
        inputs = sorted(node for node in needed if self.fanins[node] is None)
        gates = sorted(node for node in needed if self.fanins[node] is not None)
        index = {0: 0}
        for position, node in enumerate(inputs + gates):
            index[node] = position + 1

        def mapped(literal):
            return 2 * index[literal >> 1] + (literal & 1)

        def encode(value):
            data = bytearray()
            while value & ~0x7F:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return bytes(data)

        with open(path, "wb") as stream:
            stream.write(b"aig %d %d 0 %d %d\n" % (len(inputs) + len(gates), len(inputs), len(outputs), len(gates)))
            for literal in outputs:
                stream.write(b"%d\n" % mapped(literal))
            for node in gates:
                a, b = (mapped(literal) for literal in self.fanins[node])
                a, b = max(a, b), min(a, b)
                stream.write(encode(2 * index[node] - a) + encode(a - b))

    @staticmethod
    def read_aiger_outputs(path):
        with open(path, "rb") as stream:
            header = stream.readline().split()
            count = int(header[4])
            return [int(stream.readline()) for _ in range(count)]
