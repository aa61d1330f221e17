# Shared parts of the own checks

import json
import os
import re
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


class CannotRun(Exception):
    """An input is missing or could not be read, which fails the check."""


class Checker:
    def __init__(self, title):
        self.title = title
        self.failures = 0
        print(f"{title}: started", flush=True)

    def note(self, text):
        print(f"  {text}", flush=True)

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1
        return passed

    def finish(self):
        if self.failures:
            print(f"FAIL {self.title}: {self.failures} items missed", flush=True)
            sys.exit(1)
        print(f"PASS {self.title}", flush=True)
        sys.exit(0)

    def cannot_run(self, reason):
        print(f"FAIL {self.title}: cannot run, {reason}", flush=True)
        sys.exit(1)


def run(title, body):
    """Run a check's body with its Checker, turning a missing or unread input into a failure."""
    check = Checker(title)
    try:
        body(check)
    except (CannotRun, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        check.cannot_run(str(error) or type(error).__name__)
    check.finish()


def repository_path(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def need_file(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")
    return path


def load_plan():
    with open(repository_path("flow/plan.json")) as handle:
        return json.load(handle)


def load_targets(path=None):
    with open(path or repository_path("flow/checks/targets.toml"), "rb") as handle:
        return tomllib.load(handle)


def level_limits(level):
    with open(repository_path(f"signoff/{level}.limits.toml"), "rb") as handle:
        return tomllib.load(handle)


# structural Verilog, as write_verilog leaves it

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def net(self, name):
        """The net that a bit belongs to, after the assignments that join nets."""
        while name in self.aliases:
            name = self.aliases[name]
        return name


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path} line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            found.append((kind, match.group(kind)))
    return found


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = tokens(handle.read(), path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CannotRun(f"{self.path}: ends early")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise CannotRun(f"{self.path}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def until(self, symbol):
        values = []
        while self.peek() != symbol:
            values.append(self.take())
        self.take(symbol)
        return values

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise CannotRun(f"{self.path}: expected a number, found {value!r}")
        return int(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        self.until(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        for name in names:
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind

    def expression(self, module):
        """Bits of a connection or an assignment's side, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "constant":
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [f"'{value}"] * width
        if self.peek() != "[":
            return module.bits(value)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise CannotRun(f"{self.path}: assignment of {len(right)} bits to {len(left)} in {module.name}")
        for target, source in zip(left, right):
            target, source = module.net(target), module.net(source)
            if target != source:
                module.aliases[target] = source

    def instance(self, module, master):
        name = self.take().lstrip("\\")
        instance = Instance(master, name)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = instance


def read_netlists(paths):
    modules = {}
    for path in paths:
        need_file(path)
        print(f"  reading {path}", flush=True)
        modules.update(Parser(path).modules())
    return modules


def pin_bits(modules, instance):
    """{pin bit: net} of an instance, with a partition's bus pins cut into bits."""
    found = {}
    child = modules.get(instance.master)
    for pin, bits in instance.pins.items():
        if child is not None and (len(bits) > 1 or pin in child.ranges):
            names = child.bits(pin)
            if len(names) != len(bits):
                raise CannotRun(f"{instance.name}.{pin} connects {len(bits)} bits to a {len(names)}-bit port")
        else:
            names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        found.update(zip(names, bits))
    return found


def is_output(modules, instance, pin):
    child = modules.get(instance.master)
    if child is not None:
        return child.ports.get(pin.split("[")[0]) == "output"
    return pin in OUTPUT_PINS


def is_standard_cell(master):
    return "_ASAP7_75t_" in master and not master.startswith(PHYSICAL_CELLS)


class Connections:
    """Every instance pin on each net of a module."""

    def __init__(self, modules, module):
        self.module = module
        self.pins = {}
        for instance in module.instances.values():
            for pin, net in pin_bits(modules, instance).items():
                self.pins.setdefault(module.net(net), []).append((instance, pin))

        self.ports = {}
        for name, kind in module.ports.items():
            for bit in module.bits(name):
                self.ports.setdefault((kind, module.net(bit)), []).append(bit)

    def on(self, net):
        return self.pins.get(self.module.net(net), [])

    def ports_on(self, net, direction):
        """Port bits of one direction that a net connects to."""
        return self.ports.get((direction, self.module.net(net)), [])
