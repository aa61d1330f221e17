"""Scan chain tracing through a hierarchical netlist"""

import re

import netlist

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


def is_buffer(cell):
    return cell == netlist.ASSIGN or BUFFER.match(cell) is not None


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.errors = []


class Tracer:
    """Follows scan_in[i] through buffers, inverters, flops and partition ports to scan_out[i]."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.loads = {}
        self.drivers = {}
        self.ports_out = {}
        for module in modules.values():
            loads = {}
            drivers = {}
            for instance in module.instances:
                child = modules.get(instance.cell)
                for pin, bits in instance.pins.items():
                    names = child.port_bits(pin) if child else [pin] * len(bits)
                    if child and len(names) != len(bits):
                        raise ValueError(f"{module.name}/{instance.name}.{pin}: {len(bits)} bits on a port of {len(names)}")
                    for bit, inner in zip(bits, names):
                        if self.is_output(instance.cell, inner, child):
                            drivers.setdefault(bit, []).append((instance, inner))
                        else:
                            loads.setdefault(bit, []).append((instance, inner))
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers
            self.ports_out[module.name] = {bit for port in module.ports if module.direction[port] == "output"
                                           for bit in module.port_bits(port)}

    @staticmethod
    def is_output(cell, pin, child):
        if child is not None:
            return child.direction.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or pin.startswith("rdata")

    def next_links(self, path, net):
        """Chain events reachable from a net: (kind, path, item, inversions), kind flop or port."""
        found = []
        pending = [(path, net, 0)]
        seen = set()
        while pending:
            path, net, inversions = pending.pop()
            if (tuple(path), net) in seen:
                continue
            seen.add((tuple(path), net))
            module = self.modules[path[-1][1]] if path else self.top
            for instance, pin in self.loads[module.name].get(net, []):
                if instance.cell in self.modules:
                    pending.append((path + [(instance, instance.cell)], pin, inversions))
                elif is_buffer(instance.cell) and pin == "A":
                    pending.extend((path, bit, inversions) for bit in instance.pins.get("Y", []))
                elif INVERTER.match(instance.cell) and pin == "A":
                    pending.extend((path, bit, inversions + 1) for bit in instance.pins.get("Y", []))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", path, instance, inversions))
            if net in self.ports_out[module.name]:
                if not path:
                    if net.startswith("scan_out["):
                        found.append(("port", path, net, inversions))
                    continue
                parent_path = path[:-1]
                instance = path[-1][0]
                port = re.sub(r"\[\d+\]$", "", net)
                bits = instance.pins.get(port, [])
                names = self.modules[instance.cell].port_bits(port)
                for bit, inner in zip(bits, names):
                    if inner == net:
                        pending.append((parent_path, bit, inversions))
        return found

    def clock_root(self, path, net, depth=0):
        """Top port that clocks a net, through buffers, inverters, clock gates and partition ports."""
        if depth > 200:
            return None
        module = self.modules[path[-1][1]] if path else self.top
        if not path and self.top.direction.get(net) == "input":
            return net
        port = re.sub(r"\[\d+\]$", "", net)
        if path and module.direction.get(port) == "input":
            instance = path[-1][0]
            names = module.port_bits(port)
            for bit, inner in zip(instance.pins.get(port, []), names):
                if inner == net:
                    return self.clock_root(path[:-1], bit, depth + 1)
            return None
        drivers = self.drivers[module.name].get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance.cell in self.modules:
            inner_path = path + [(instance, instance.cell)]
            return self.clock_root(inner_path, pin, depth + 1)
        source = "CLK" if CLOCK_GATE.match(instance.cell) else "A"
        if not (is_buffer(instance.cell) or INVERTER.match(instance.cell) or CLOCK_GATE.match(instance.cell)):
            return None
        bits = instance.pins.get(source, [])
        return self.clock_root(path, bits[0], depth + 1) if bits else None

    @staticmethod
    def flop_name(path, instance):
        return "/".join([step[0].name for step in path] + [instance.name])

    def trace(self, index, limit=100000):
        chain = Chain(index)
        path = []
        net = f"scan_in[{index}]"
        clock_cache = {}
        while True:
            links = self.next_links(path, net)
            if len(links) != 1:
                where = self.flop_name(path, chain.flops[-1][1]) if chain.flops else f"scan_in[{index}]"
                chain.errors.append(f"{len(links)} scan links after {where}")
                return chain
            kind, path, item, inversions = links[0]
            chain.inversions += inversions
            if kind == "port":
                if item != f"scan_out[{index}]":
                    chain.errors.append(f"ends at {item}")
                return chain
            name = self.flop_name(path, item)
            chain.flops.append((name, item))
            clock_net = item.pins.get("CLK", [None])[0]
            key = (tuple(step[0].name for step in path), clock_net)
            if key not in clock_cache:
                clock_cache[key] = self.clock_root(path, clock_net) if clock_net else None
            chain.clocks.add(clock_cache[key])
            chain.inversions += 1
            net = item.pins.get("QN", [None])[0]
            if net is None:
                chain.errors.append(f"{name} has no QN net")
                return chain
            if len(chain.flops) > limit:
                chain.errors.append("does not end")
                return chain

    def flop_count(self, module=None):
        """Scan flops of the flattened design."""
        module = module or self.top
        count = 0
        for instance in module.instances:
            if instance.cell in self.modules:
                count += self.flop_count(self.modules[instance.cell])
            elif SCAN_FLOP.match(instance.cell):
                count += 1
        return count

    def plain_flops(self):
        """Flip-flops and latches of the flattened design that are not scan flops."""
        names = []
        for module in self.modules.values():
            for instance in module.instances:
                if instance.cell in self.modules or instance.cell == netlist.ASSIGN or SCAN_FLOP.match(instance.cell):
                    continue
                if re.match(r"^(DFF|DHL|DLL|SDF)", instance.cell):
                    names.append(f"{module.name}/{instance.name}")
        return names
