"""Structural Verilog netlists as written by the layout tools, read down to single bits."""

import gzip
import re

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")
OUTPUT = re.compile(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+?)\s*(?=[;)]|,\s*(?:input|output|inout)\b)")
CELL_MODEL = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> direction
        self.ranges = {}       # vector name -> list of bit indices, msb first
        self.order = []        # port names as listed
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            return [f"{name}[{index}]" for index in self.ranges[name]]
        return [name]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    width, _, value = token.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def number_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self, module):
        """A connection: name, name[i], name[h:l], constant or concatenation, as bits msb first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            high = self.take()
            if self.peek() == ":":
                self.take()
                low = self.take()
                self.take("]")
                high, low = int(high), int(low)
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        indices = self.number_range() if self.peek() == "[" else None
        while True:
            name = plain(self.take())
            if indices is not None:
                module.ranges[name] = indices
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.order.append(plain(token))
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                self.instance(module, plain(self.take()))


def read_netlist(path):
    """Every module of a structural netlist, by name."""
    tokens = TOKEN.findall(read_text(path))
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"{path}: unexpected {parser.peek()!r} outside a module")
        module = parser.module()
        modules[module.name] = module
    return modules


def read_cell_outputs(paths):
    """Output pins of each cell, from Verilog models (one module a cell, ports declared in the body)."""
    outputs = {}
    for path in paths:
        for name, header, body in CELL_MODEL.findall(read_text(path)):
            found = set()
            for declaration in OUTPUT.findall(header + ";" + body):
                found.update(word.strip() for word in declaration.split(",") if word.strip())
            outputs[name] = found
    return outputs


class Drivers:
    """The driver of each net bit of a module: an instance's output pin, an input port or an assign."""

    def __init__(self, module, cell_outputs, modules):
        self.module = module
        self.driver = {}
        for left, right in module.assigns:
            self.add(left, ("assign", right))
        for cell, name, pins in module.instances:
            if cell in modules:
                outputs = {port for port, kind in modules[cell].ports.items() if kind == "output"}
                for pin, bits in pins.items():
                    if pin in outputs:
                        for index, bit in zip(modules[cell].ranges.get(pin, [None]), bits):
                            port_bit = pin if index is None else f"{pin}[{index}]"
                            self.add(bit, ("instance", cell, name, port_bit))
                continue
            if cell not in cell_outputs:
                raise NetlistError(f"{module.name}: no model of cell {cell} ({name})")
            for pin, bits in pins.items():
                if pin in cell_outputs[cell]:
                    for bit in bits:
                        self.add(bit, ("cell", cell, name, pin, pins))
        for port, kind in module.ports.items():
            if kind == "input":
                for bit in module.bits(port):
                    self.add(bit, ("port", bit))

    def add(self, bit, driver):
        if bit.startswith("1'b"):
            return
        if bit in self.driver:
            raise NetlistError(f"{self.module.name}: net {bit} has two drivers")
        self.driver[bit] = driver

    def of(self, bit):
        if bit.startswith("1'b"):
            return ("constant", bit)
        return self.driver.get(bit)
