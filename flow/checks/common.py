# Shared parts of the own checks

import json
import os
import re
import subprocess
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


def signoff_modes(config):
    """[(name, [SDC files])] of a sign-off configuration's [[mode]] entries, the main mode first."""
    with open(repository_path(config), "rb") as handle:
        entries = tomllib.load(handle).get("mode", [])
    if not entries:
        raise CannotRun(f"{config} names no [[mode]]")
    modes = []
    for entry in entries:
        # Refuse a mode's vars or corners, which these sessions would not apply.
        if set(entry) - {"name", "sdc"}:
            raise CannotRun(f"{config} mode {entry.get('name')} sets {sorted(set(entry) - {'name', 'sdc'})}, "
                            f"which the own checks do not pass on")
        for sdc in entry["sdc"]:
            need_file(repository_path(sdc))
        modes.append((entry["name"], entry["sdc"]))
    return modes


def plan_partitions():
    """{instance: level} of the partitions that the plan places in the top."""
    return {entry["instance"]: entry["level"] for entry in load_plan()["partitions"]}


def add_layout_sources(parser):
    """The mutually exclusive options that say where the levels' netlists and parasitics lie."""
    sources = parser.add_mutually_exclusive_group(required=True)
    sources.add_argument("--signoff-dir", help="folder of the levels' whole sign-off runs, "
                                               "LEVEL/layout/final.v and LEVEL/parasitics/CORNER.spef")
    sources.add_argument("--flow-dir", help="folder of the levels' flow outputs, LEVEL/6_final.v and "
                                            "LEVEL/6_final.spef, whose one extraction serves every corner")
    sources.add_argument("--netlists", help="folder of netlists LEVEL.v without parasitics")
    parser.add_argument("--clocks", choices=("ideal", "propagated"),
                        help="default propagated, and ideal with --netlists, which may have no tree")
    return sources


def layout_files(arguments, level, corner):
    """A level's netlist and its parasitics at a corner, or None without them."""
    if arguments.signoff_dir:
        folder = os.path.join(arguments.signoff_dir, level)
        return (need_file(os.path.join(folder, "layout", "final.v")),
                need_file(os.path.join(folder, "parasitics", f"{corner.upper()}.spef")))
    if arguments.flow_dir:
        folder = os.path.join(arguments.flow_dir, level)
        return need_file(os.path.join(folder, "6_final.v")), need_file(os.path.join(folder, "6_final.spef"))
    return need_file(os.path.join(arguments.netlists, f"{level}.v")), None


def clocks(arguments):
    return arguments.clocks or ("ideal" if arguments.netlists else "propagated")


def session_environment(corner, netlists, spef, views, sdc_files, clock_mode, library_dir, **more):
    """Environment of an sta session; spef is a list of (instance path or -, file)."""
    environment = dict(CHECK_CORNER=corner, CHECK_NETLISTS=" ".join(netlists), CHECK_VIEWS=" ".join(views),
                       CHECK_SPEF=";".join(f"{path} {file}" for path, file in spef), CHECK_SDC=" ".join(sdc_files),
                       CHECK_CLOCKS=clock_mode, CHECK_LIBRARY_DIR=library_dir)
    environment.update({f"CHECK_{name.upper()}": str(value) for name, value in more.items()})
    return environment


# Lines of an sta log that stop a check: errors, and the cells or nets that read_verilog,
# link_design or read_spef could not find.
STA_FAULT = re.compile(r"^Error|not found")


def run_sta(script, environment, log, threads=1):
    """Run one of the checks' sta scripts from the repository's root."""
    print(f"  sta running {script}, log {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                 os.path.join(ROOT, "flow", "checks", script)],
                                cwd=ROOT, env=dict(os.environ, **environment), stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        faults = [line.strip() for line in handle if STA_FAULT.search(line)]
    if result.returncode or faults:
        raise CannotRun(f"sta failed (exit {result.returncode}): {faults[:2]}; see {log}")


def open_block(path):
    """The block of an OpenDB database."""
    # Import odb here, since only openroad -python has it and the other checks share this file.
    import odb

    need_file(path)
    print(f"  reading {path}", flush=True)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise CannotRun(f"cannot read {path}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise CannotRun(f"{path} holds no design")
    return block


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
