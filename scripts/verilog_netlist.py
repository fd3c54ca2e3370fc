# Structural Verilog reader

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


@dataclass
class Port:
    name: str
    direction: str
    bits: list


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)
    start: int = 0
    end: int = 0


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    order: list = field(default_factory=list)
    vectors: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(kind), position))
        position = match.end()
    return tokens


def bit_name(name, index):
    return f"{name}[{index}]"


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if any(c in "xz?" for c in digits):
            raise NetlistError(f"constant {text} is not binary")
        digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    count = int(width) if width else len(digits)
    digits = digits.rjust(count, "0")[-count:]
    return [f"1'b{d}" for d in digits]


class Reader:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def error(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.error(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.index]
        if kind not in ("name", "escaped"):
            self.error(f"expected a name, found '{value}'")
        self.index += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                self.error(f"expected 'module', found '{word}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            module.order.append(self.identifier())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)
        for name in module.order:
            if name not in module.ports:
                self.error(f"port {name} of {module.name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if span:
                module.vectors[name] = span
            if kind != "wire":
                module.ports[name] = Port(name, kind, self.expand_name(module, name))
            if self.take() == ";":
                break

    def assign(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            self.error("assign of unequal widths")
        module.assigns.extend(zip(target, source))

    def instance(self, module):
        start = self.tokens[self.index][2]
        cell = self.identifier()
        if self.peek() == "#":
            self.error(f"parameters on an instance of {cell}")
        instance = Instance(cell, self.identifier(), start=start)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        instance.end = self.tokens[self.index][2] + 1
        self.take(";")
        if instance.name in module.instances:
            self.error(f"instance {instance.name} twice")
        module.instances[instance.name] = instance

    def expand_name(self, module, name):
        if name in module.vectors:
            msb, lsb = module.vectors[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.index][0]
        if kind == "constant":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return self.expand_name(module, name)
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [bit_name(name, i) for i in range(msb, lsb + step, step)]
        self.take("]")
        return [bit_name(name, msb)]


def read(path):
    with open(path) as handle:
        text = handle.read()
    return Reader(text, path).modules(), text


def plain(name):
    """Instance name as a report writes it, without the escape."""
    return name[1:] if name.startswith("\\") else name
