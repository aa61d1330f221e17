#!/usr/bin/env python3
"""Supply drop by layer"""

import argparse
import collections
import csv
import re
import sys

import numpy

NODE = re.compile(r"(ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$")
UNITS = 1000
STACK = ("M1", "M2", "M3", "M4", "M5")


def read_network(path):
    """Grid resistors, with each terminal node merged into the grid nodes it is tied to."""
    names = {}
    first, second, ohms = [], [], []
    ties = collections.defaultdict(set)
    with open(path) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            _, a, b, value = line.split()
            if a.startswith(("ITerm", "BPin")) or b.startswith(("ITerm", "BPin")):
                pin, node = (a, b) if a.startswith(("ITerm", "BPin")) else (b, a)
                if pin.startswith("ITerm"):
                    ties[pin].add(names.setdefault(node, len(names)))
                continue
            first.append(names.setdefault(a, len(names)))
            second.append(names.setdefault(b, len(names)))
            ohms.append(float(value[2:]))

    # The tool ties a terminal to its grid nodes by 1 mohm, so a macro's stripes are joined
    # at their middles. Those nodes are merged into one here.
    parent = list(range(len(names)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for nodes in ties.values():
        nodes = sorted(nodes)
        for node in nodes[1:]:
            parent[find(node)] = find(nodes[0])
    root = numpy.array([find(node) for node in range(len(names))])
    first, second = root[numpy.array(first)], root[numpy.array(second)]
    inside = first != second
    ties = {pin: root[sorted(nodes)[0]] for pin, nodes in ties.items()}
    return names, root, first[inside], second[inside], numpy.array(ohms)[inside], ties


def solve(count, first, second, ohms, current, fixed, tolerance):
    """Drop at every node: G d = I with d = 0 at the sources, by Jacobi-preconditioned CG."""
    g = 1.0 / ohms
    diagonal = numpy.bincount(first, g, count) + numpy.bincount(second, g, count)
    free = (diagonal > 0) & ~fixed
    inverse = numpy.zeros(count)
    inverse[free] = 1.0 / diagonal[free]

    def apply(x):
        flow = g * (x[first] - x[second])
        y = numpy.bincount(first, flow, count) - numpy.bincount(second, flow, count)
        y[~free] = 0.0
        return y

    x = numpy.zeros(count)
    r = numpy.where(free, current, 0.0)
    z = inverse * r
    p = z.copy()
    rz = r @ z
    norm = numpy.linalg.norm(r)
    for step in range(100000):
        q = apply(p)
        alpha = rz / (p @ q)
        x += alpha * p
        r -= alpha * q
        if numpy.linalg.norm(r) < tolerance * norm:
            break
        z = inverse * r
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    print(f"solved in {step + 1} steps", flush=True)
    return x


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="stem of an ir_probe.tcl run, e.g. base/VDD")
    parser.add_argument("power", help="instance power (signoff_setup.py)")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area whose nodes go to RUN.nodes.txt, um")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="follow the worst rail terminal inside this area, um")
    parser.add_argument("--tolerance", type=float, default=1e-10)
    args = parser.parse_args()
    supply = args.volts if args.run.endswith("VDD") else 0.0

    # read the network
    print(f"reading {args.run}.sp", flush=True)
    names, root, first, second, ohms, ties = read_network(args.run + ".sp")
    places = {}
    for name, index in names.items():
        match = NODE.match(name)
        places[index] = (match.group(2), int(match.group(3)), int(match.group(4)))
    print(f"{len(names)} grid nodes, {len(ohms)} resistors", flush=True)

    # The tool holds every node inside a source shape at the supply, so the straps under the
    # lane's pins are ideal and the whole drop is taken below M5.
    fixed = numpy.zeros(len(names), dtype=bool)

    with open(args.run + ".sources.txt") as handle:
        shapes = [(line.split()[0], *map(int, line.split()[1:])) for line in handle]
    for index, (layer, x, y) in places.items():
        for shape_layer, x0, y0, x1, y1 in shapes:
            if layer == shape_layer and x0 <= x <= x1 and y0 <= y <= y1:
                fixed[root[index]] = True
                break

    # put each instance's current on its terminal
    power = {}
    with open(args.power) as handle:
        for line in handle:
            inst, watts = line.split()
            power[inst] = float(watts)
    current = numpy.zeros(len(names))
    terminals = {}
    with open(args.run + ".voltage.csv") as handle:
        for row in csv.DictReader(handle):
            x = round(float(row["X location"]) * UNITS)
            y = round(float(row["Y location"]) * UNITS)
            pin = f"ITermNode_{row['Layer']}_{x}_{y}"
            if pin not in ties:
                sys.exit(f"no terminal node {pin} for {row['Instance']}")
            terminals[row["Instance"]] = (pin, abs(float(row["Voltage"]) - supply))
            current[ties[pin]] += power.get(row["Instance"].replace("\\", ""), 0.0) / args.volts
    print(f"{len(terminals)} terminals, {current.sum() * 1e3:.2f} mA, {fixed.sum()} source nodes",
          flush=True)

    # solve and compare with the tool's own figures at the terminals
    drop = solve(len(names), first, second, ohms, current, fixed, args.tolerance)[root] * 1e3
    largest = max(abs(drop[ties[pin]] - tool * 1e3) for pin, tool in terminals.values())
    print(f"largest difference from the tool's voltage file: {largest:.4f} mV")
    if largest > 0.01:
        sys.exit("the solution does not reproduce the tool's; no breakdown written")
    worst = max(terminals, key=lambda inst: terminals[inst][1])
    print(f"worst terminal: {worst} {terminals[worst][1] * 1e3:.3f} mV")

    # The breakdown follows the worst terminal on a rail, inside the area if one is given.
    def on_rail(inst):
        pin = terminals[inst][0]
        layer, px, py = NODE.match(pin).groups()[1:]
        inside = not args.area or (args.area[0] <= int(px) / UNITS <= args.area[2]
                                   and args.area[1] <= int(py) / UNITS <= args.area[3])
        return inside and any(root[index] == ties[pin] and places[index][0] == "M1"
                              for index in rail_index.get(int(py), ()))

    rail_index = collections.defaultdict(list)
    for index, (layer, px, py) in places.items():
        if layer == "M1":
            rail_index[py].append(index)
    cells = sorted(terminals, key=lambda inst: -terminals[inst][1])
    worst = next(inst for inst in cells if on_rail(inst))
    pin = terminals[worst][0]
    py = int(NODE.match(pin).group(4))
    rail = min((index for index in rail_index[py] if root[index] == ties[pin]),
               key=lambda index: places[index][1])
    layer, x, y = places[rail]
    print(f"worst terminal on a rail{' in the area' if args.area else ''}: {worst}, rail node "
          f"({x / UNITS:.3f}, {y / UNITS:.3f}) {drop[rail]:.3f} mV")

    # walk the worst rail's segment and list its stacks
    at = {(layer, px, py): index for index, (layer, px, py) in places.items()}
    rail_nodes = sorted(px for (layer, px, py) in at if layer == "M1" and py == y)
    west = east = rail_nodes.index(x)
    while west > 0 and rail_nodes[west] - rail_nodes[west - 1] < UNITS:
        west -= 1
    while east < len(rail_nodes) - 1 and rail_nodes[east + 1] - rail_nodes[east] < UNITS:
        east += 1
    segment = rail_nodes[west:east + 1]
    print(f"rail at y {y / UNITS:.3f}: M1 from x {segment[0] / UNITS:.3f} to {segment[-1] / UNITS:.3f}")
    stacks = sorted(px for (layer, px, py) in at
                    if layer == "M3" and py == y and segment[0] <= px <= segment[-1])
    print("stack x (um), distance from the worst node (um), drop at M1 M2 M3 M4 M5 (mV)")
    for px in stacks:
        levels = []
        for layer in STACK:
            near = [key for key in at if key[0] == layer and abs(key[1] - px) <= 300
                    and abs(key[2] - y) <= 100]
            if near:
                nearest = min(near, key=lambda key: abs(key[1] - px) + abs(key[2] - y))
                levels.append(f"{drop[at[nearest]]:.3f}")
            else:
                levels.append("-")
        print(f"  {px / UNITS:8.3f} {abs(px - x) / UNITS:7.3f}   {' '.join(levels)}")
    if not stacks:
        print("  none: the segment is fed through the rails of its neighbours only")

    # write the nodes of the window
    if args.window:
        x0, y0, x1, y1 = (round(value * UNITS) for value in args.window)
        with open(args.run + ".nodes.txt", "w") as handle:
            handle.write("layer x y drop_mV\n")
            for index, (layer, px, py) in sorted(places.items(), key=lambda item: item[1]):
                if x0 <= px <= x1 and y0 <= py <= y1:
                    handle.write(f"{layer} {px / UNITS:.3f} {py / UNITS:.3f} {drop[index]:.4f}\n")
        print(f"nodes of the window written to {args.run}.nodes.txt")


if __name__ == "__main__":
    main()
