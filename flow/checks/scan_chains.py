#!/usr/bin/env python3
# Scan chains traced through the netlist

import argparse
import collections

import common

BUFFERS = ("BUF", "HB", "INV")
CLOCK_CELLS = ("BUF", "HB", "INV", "CKINV")


class Hierarchy:
    """A level's netlist with the partitions' netlists linked beneath it."""

    def __init__(self, modules, top):
        if top not in modules:
            raise common.CannotRun(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.connections = {}

    def connections_of(self, name):
        if name not in self.connections:
            self.connections[name] = common.Connections(self.modules, self.modules[name])
        return self.connections[name]

    def module_at(self, path):
        name = self.top
        for instance in path:
            name = self.modules[name].instances[instance].master
        return self.modules[name]

    def flops(self, path=()):
        """Every scan flop below a place in the hierarchy, by full name."""
        found = []
        for instance in self.module_at(path).instances.values():
            if instance.master.startswith("SDFH"):
                found.append("/".join(path + (instance.name,)))
            elif instance.master in self.modules:
                found += self.flops(path + (instance.name,))
        return found

    def next_stage(self, path, net):
        """Where a scan net leads: ("flop", path, instance), ("port", path, bit) or a reason it goes nowhere."""
        module = self.module_at(path)
        connections = self.connections_of(module.name)
        frontier = [module.net(net)]
        seen = set()
        while frontier:
            net = frontier.pop(0)
            if net in seen:
                continue
            seen.add(net)
            outputs = [bit for bit in connections.ports_on(net, "output") if bit.startswith("scan_out")]
            if outputs:
                return ("port", path, outputs[0])
            loads = [(instance, pin) for instance, pin in connections.on(net)
                     if not common.is_output(self.modules, instance, pin)]
            stages = [instance for instance, pin in loads if pin == "SI" and instance.master.startswith("SDFH")]
            blocks = [(instance, pin) for instance, pin in loads
                      if instance.master in self.modules and pin.startswith("scan_in")]
            if len(stages) + len(blocks) > 1:
                return ("fork", path, f"{net} feeds {len(stages) + len(blocks)} scan inputs")
            if stages:
                return ("flop", path, stages[0])
            if blocks:
                instance, pin = blocks[0]
                return ("block", path + (instance.name,), pin)
            for instance, pin in loads:
                if instance.master.startswith(BUFFERS) and pin == "A":
                    frontier.append(common.pin_bits(self.modules, instance)["Y"])
        return ("open", path, f"{net} reaches no scan input or output")

    def trace(self, path, net, depth=0):
        """Flops from a net to the scan output of the same module, entering partitions on the way."""
        chain = []
        seen = set()
        while True:
            kind, where, what = self.next_stage(path, net)
            if kind == "port":
                return chain, what, None
            if kind == "flop":
                name = "/".join(where + (what.name,))
                if name in seen:
                    return chain, None, f"loops at {name}"
                seen.add(name)
                chain.append(name)
                net = common.pin_bits(self.modules, what)["QN"]
                continue
            if kind == "block":
                inner, end, problem = self.trace(where, what, depth + 1)
                chain += inner
                if problem:
                    return chain, None, problem
                block = self.module_at(where[:-1]).instances[where[-1]]
                net = common.pin_bits(self.modules, block)[end]
                continue
            return chain, None, what

    def clock_root(self, name):
        """The top port that a flop's clock comes from, through buffers, inverters and clock gates."""
        parts = name.split("/")
        path, instance = tuple(parts[:-1]), self.module_at(tuple(parts[:-1])).instances[parts[-1]]
        net = common.pin_bits(self.modules, instance)["CLK"]
        for _ in range(64):
            module = self.module_at(path)
            connections = self.connections_of(module.name)
            net = module.net(net)
            ports = connections.ports_on(net, "input")
            if ports:
                if not path:
                    return ports[0]
                block = self.module_at(path[:-1]).instances[path[-1]]
                net = common.pin_bits(self.modules, block)[ports[0]]
                path = path[:-1]
                continue
            drivers = [(instance, pin) for instance, pin in connections.on(net)
                       if common.is_output(self.modules, instance, pin)]
            if len(drivers) != 1:
                return None
            driver = drivers[0][0]
            pins = common.pin_bits(self.modules, driver)
            if driver.master.startswith("ICG"):
                net = pins["CLK"]
            elif driver.master.startswith(CLOCK_CELLS):
                net = pins["A"]
            else:
                return None
        return None


def check_level(check, hierarchy, limit):
    module = hierarchy.modules[hierarchy.top]
    inputs = [bit for bit in module.bits("scan_in")] if "scan_in" in module.ports else []
    if not inputs:
        raise common.CannotRun(f"{hierarchy.top} has no scan_in port")
    flops = hierarchy.flops()
    check.note(f"{hierarchy.top}: {len(inputs)} scan inputs, {len(flops)} scan flops in the hierarchy")

    # trace each chain from its scan input
    covered = collections.Counter()
    domains = collections.defaultdict(list)
    broken = []
    mixed = []
    lengths = {}
    for bit in reversed(inputs):
        chain, end, problem = hierarchy.trace((), bit)
        index = bit[bit.index("[") + 1:-1] if "[" in bit else bit
        if problem:
            broken.append(f"chain {index}: {problem} after {len(chain)} flops")
            continue
        if not chain:
            broken.append(f"chain {index}: no flop between {bit} and {end}")
            continue
        lengths[index] = len(chain)
        covered.update(chain)
        clocks = {hierarchy.clock_root(name) for name in chain}
        if None in clocks or len(clocks) != 1:
            shown = ", ".join(sorted("untraced" if clock is None else clock for clock in clocks))
            mixed.append(f"chain {index} on {shown}")
            continue
        domains[clocks.pop()].append((index, len(chain)))
        check.note(f"chain {index}: {bit} to {end}, {len(chain)} flops")

    # judge the chains
    check.item(f"{hierarchy.top} chains traced", not broken,
               f"{len(lengths)} of {len(inputs)} chains end on a scan output" + (f"; {'; '.join(broken[:4])}" if broken else ""))
    check.item(f"{hierarchy.top} chains on one clock each", not mixed,
               f"{len(lengths) - len(mixed)} of {len(lengths)} chains on one clock port"
               + (f"; {'; '.join(mixed[:4])}" if mixed else ""))
    for clock, members in sorted(domains.items()):
        longest = max(length for _, length in members)
        shortest = min(length for _, length in members)
        over = [index for index, length in members if length > limit]
        check.item(f"{hierarchy.top} chains on {clock}", not over,
                   f"{len(members)} chains, {shortest} to {longest} flops, at most {limit}"
                   + (f"; over: chains {', '.join(over[:8])}" if over else ""))
    twice = [name for name, count in covered.items() if count > 1]
    missing = [name for name in flops if name not in covered]
    check.item(f"{hierarchy.top} scan coverage", not twice and not missing and flops,
               f"{len(covered)} of {len(flops)} scan flops on a chain, {len(twice)} on two"
               + (f"; off every chain: {', '.join(missing[:3])}" if missing else ""))


def main(check):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module whose scan ports start and end the chains")
    parser.add_argument("netlists", nargs="+", help="the level's netlist and those of its partitions")
    arguments = parser.parse_args()
    levels = common.load_plan()["levels"]
    if arguments.top not in levels:
        raise common.CannotRun(f"the plan has no level {arguments.top}")
    level_plan = levels[arguments.top]
    limit = level_plan["scan"]["chain_max"] if "scan" in level_plan else level_plan["chain_max"]
    modules = common.read_netlists(arguments.netlists)
    check_level(check, Hierarchy(modules, arguments.top), limit)


if __name__ == "__main__":
    common.run("scan chains", main)
