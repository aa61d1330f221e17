"""Structural Verilog netlist reader"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
ASSIGN = "assign"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.msb = {}
        self.instances = []

    def port_bits(self, port):
        """Bit names of a port, most significant first, as the netlist spells them."""
        if port not in self.width:
            return [port]
        msb = self.msb[port]
        lsb = msb - self.width[port] + 1 if msb >= 0 else 0
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ValueError(f"unreadable netlist text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start(), match.end()


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.items[position] if position < len(self.items) else (None, None, None, None)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise ValueError("netlist ends early")
        if expected is not None and item[1] != expected:
            raise ValueError(f"expected {expected!r}, found {item[1]!r} at character {item[2]}")
        self.index += 1
        return item

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def net(self):
        """One net expression: a name, a bit select, a constant or a concatenation, as a bit list."""
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.net())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        self.take()
        if kind == "number":
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", value)
            if not match:
                raise ValueError(f"constant {value} is not binary")
            digits = match.group(3).replace("_", "")
            width = int(match.group(1)) if match.group(1) else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()[1]
            if self.peek()[1] == ":":
                raise ValueError(f"part select of {value} is not supported")
            self.take("]")
            return [f"{value}[{bit}]"]
        return [value]


def parse(text):
    """Modules of a structural netlist, by name."""
    parser = Parser(text)
    modules = {}
    while parser.peek()[0] is not None:
        _, word, start, _ = parser.take()
        if word != "module":
            raise ValueError(f"expected module, found {word!r} at character {start}")
        module = Module(parser.take()[1])
        if parser.peek()[1] == "(":
            parser.take("(")
            while parser.peek()[1] != ")":
                kind, value, _, _ = parser.take()
                if value != ",":
                    module.ports.append(value)
            parser.take(")")
        parser.take(";")

        while True:
            _, word, statement_start, _ = parser.take()
            if word == "endmodule":
                break

            # declarations
            if word in DIRECTIONS or word in ("wire", "supply0", "supply1", "tri"):
                width = None
                if parser.peek()[1] == "[":
                    msb, lsb = parser.range()
                    width = (msb, lsb)
                while True:
                    name = parser.take()[1]
                    if word in DIRECTIONS:
                        module.direction[name] = word
                        if width:
                            module.width[name] = abs(width[0] - width[1]) + 1
                            module.msb[name] = width[0]
                    if parser.peek()[1] == ",":
                        parser.take(",")
                        continue
                    break
                parser.take(";")
                continue

            # Each bit of an assignment becomes a buffer of its own, so tracing can pass through it.
            if word == "assign":
                targets = parser.net()
                parser.take("=")
                sources = parser.net()
                end = parser.take(";")[3]
                if len(targets) != len(sources):
                    raise ValueError(f"{module.name}: assignment of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    module.instances.append(Instance(ASSIGN, f"assign {target}", {"A": [source], "Y": [target]},
                                                     (statement_start, end)))
                continue

            # instances
            cell = word
            name = parser.take()[1]
            pins = {}
            parser.take("(")
            while parser.peek()[1] != ")":
                parser.take(".")
                pin = parser.take()[1]
                parser.take("(")
                pins[pin] = parser.net() if parser.peek()[1] != ")" else []
                parser.take(")")
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            end = parser.take(";")[3]
            module.instances.append(Instance(cell, name, pins, (statement_start, end)))
        modules[module.name] = module
    return modules

