"""Structural Verilog reader for scan tracing"""

import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = {}
        self.masters = {}
        self.aliases = {}

    def bits(self, name):
        """Bit names of a whole port or net, most significant first."""
        if name not in self.range:
            return [name]
        high, low = self.range[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


def clean(name):
    """Drop escapes, so that a table's name and the netlist's name agree."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("xxxx" if c == "x" else "zzzz" if c == "z" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        text = "".join(format(int(c, 8), "03b") for c in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{c}" for c in text]


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.source}: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token.startswith("`"):
                continue
        return found

    def number(self):
        return int(self.take())

    def module(self):
        module = Module(clean(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(clean(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            elif token in ("timeunit", "timeprecision", "specify", "parameter", "localparam"):
                self.skip_to("endspecify" if token == "specify" else ";")
            else:
                self.instance(module, clean(token))

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = clean(self.take())
            if span:
                module.range[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.source}: bad declaration of {name} in {module.name}")

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.source}: bad concatenation in {module.name}")
        if "'" in token:
            return constant_bits(token)
        name = clean(token)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take()
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
        module.aliases.update(zip(left, right))

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = clean(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = clean(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.source}: instance {name} appears twice in {module.name}")
        module.instances[name] = pins
        module.masters[name] = master


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
        with open(path) as handle:
            found = Parser(handle.read(), path).modules()
        for name in found:
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
        modules.update(found)
    return modules


def read_cell_pins(model_dir):
    """Port order and direction of every cell model in the kit's Verilog."""
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no cell models in {model_dir}")
    cells = {}
    header = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", re.S | re.M)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            direction = {}
            for declared in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for pin in declared.group(2).split(","):
                    direction[pin.strip()] = declared.group(1)
            cells[match.group(1)] = [(pin.strip(), direction[pin.strip()]) for pin in match.group(2).split(",")]
    return files, cells


def model_name(master):
    """The kit's models cover the regular threshold only, and the others share their function."""
    return CELL_SUFFIX.sub("_ASAP7_75t_R", master)
