# Structural netlist reader

import bisect
import re

TOKEN = re.compile(r"""
  \s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<sized>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;:.=\#])
  | (?P<bad>.)
  | (?P<space>\Z)
  )""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
CONSTANT_BITS = {"0": "'0", "1": "'1", "x": "'x", "X": "'x", "z": "'z", "Z": "'z", "?": "'z"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            raise KeyError(name)
        bounds = self.ranges[name]
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Instance:
    __slots__ = ("cell", "name", "pins", "line")

    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line


def plain(name):
    # Drop the escape where the name is a legal simple identifier anyway
    if name.startswith("\\") and SIMPLE_NAME.match(name[1:]):
        return name[1:]
    return name


def tokenize(text, path):
    newlines = [match.start() for match in re.finditer("\n", text)]
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            line = bisect.bisect_right(newlines, match.start()) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[match.start():match.start() + 40].splitlines()[0]}'")
        if kind != "space" and kind != "comment":
            tokens.append((kind, match.group(kind), match.start(kind)))
    return tokens, newlines


def sized_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size) if size else 32
    bits = []
    if base == "b":
        bits = [CONSTANT_BITS[digit] for digit in digits]
    elif base in ("h", "o"):
        per_digit = 4 if base == "h" else 3
        for digit in digits:
            if digit in CONSTANT_BITS and digit not in "01":
                bits.extend([CONSTANT_BITS[digit]] * per_digit)
            else:
                value = int(digit, 16 if base == "h" else 8)
                bits.extend("'1" if value >> shift & 1 else "'0" for shift in range(per_digit - 1, -1, -1))
    else:
        value = int(digits)
        bits = ["'1" if value >> shift & 1 else "'0" for shift in range(width - 1, -1, -1)]
    if len(bits) < width:
        bits = ["'0"] * (width - len(bits)) + bits
    return bits[-width:]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens, self.newlines = tokenize(text, path)
        self.index = 0
        self.modules = {}

    def line(self, index=None):
        index = self.index if index is None else index
        if index >= len(self.tokens):
            return len(self.newlines) + 1
        return bisect.bisect_right(self.newlines, self.tokens[index][2]) + 1

    def fail(self, message, index=None):
        raise NetlistError(f"{self.path}:{self.line(index)}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        if kind is not None and token[0] not in kind:
            self.fail(f"unexpected '{token[1]}'")
        self.index += 1
        return token[1]

    def identifier(self):
        return plain(self.take(kind=("name", "escaped")))

    def number(self):
        return int(self.take(kind=("number",)))

    def parse(self):
        while self.peek()[0] is not None:
            word = self.take()
            if word != "module":
                self.fail(f"unexpected '{word}' outside a module", self.index - 1)
            self.module()
        return self.modules

    def module(self):
        module = Module(self.identifier())
        if module.name in self.modules:
            self.fail(f"module {module.name} defined twice")
        if self.peek()[1] == "(":
            self.take("(")
            if self.peek()[1] != ")":
                module.ports.append(self.identifier())
                while self.peek()[1] == ",":
                    self.take(",")
                    module.ports.append(self.identifier())
            self.take(")")
        self.take(";")
        while True:
            start = self.index
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif self.tokens[start][0] in ("name", "escaped"):
                self.instance(module, plain(word), start)
            else:
                self.fail(f"unexpected '{word}'", start)
        for port in module.ports:
            if port not in module.directions:
                self.fail(f"port {port} of {module.name} has no direction")
        self.modules[module.name] = module

    def declaration(self, module, kind):
        if self.peek()[1] == "wire":
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if name in module.ranges and module.ranges[name] != bounds:
                self.fail(f"{name} declared twice with different ranges")
            module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        if token[0] == "sized":
            self.take()
            return sized_bits(token[1])
        if token[0] == "number":
            self.fail(f"unsized constant '{token[1]}'")
        name = self.identifier()
        if name not in module.ranges:
            self.fail(f"undeclared net {name}")
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        bounds = module.ranges[name]
        if bounds is None:
            self.fail(f"{name} is not a bus")
        top, bottom = max(bounds), min(bounds)
        if not (bottom <= high <= top and bottom <= low <= top):
            self.fail(f"{name}[{high}:{low}] lies outside its range")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)} bits")
        module.assigns.extend(zip(left, right))

    def instance(self, module, cell, start):
        if self.peek()[1] == "#":
            self.fail("parameterized instances are not read")
        name = self.identifier()
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] != ",":
                    break
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins, self.line(start)))


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).parse()


def read_netlists(paths):
    modules = {}
    for path in paths:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined in more than one netlist")
            modules[name] = module
    return modules
