#!/usr/bin/env python3
"""Flat netlist of the assembled design"""

import argparse
import os
import sys

import netlist


def check_instances(top, partitions):
    """Every partition instance must use the partition's own ports, each at its full width."""
    errors = []
    placed = {}
    for instance in top.instances:
        if instance.cell not in partitions:
            continue
        placed.setdefault(instance.cell, []).append(instance.name)
        module = partitions[instance.cell]
        for pin, bits in instance.pins.items():
            if pin not in module.direction:
                errors.append(f"{instance.name}: {instance.cell} has no port {pin}")
            elif bits and len(bits) != module.width.get(pin, 1):
                errors.append(f"{instance.name}.{pin}: {len(bits)} bits on a port of {module.width.get(pin, 1)}")
        for port in module.ports:
            if port not in instance.pins:
                errors.append(f"{instance.name}: port {port} is not connected")
    return placed, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of the top level")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read each level
    texts = []
    modules = {}
    for path in [args.top] + args.partition:
        with open(path) as handle:
            text = handle.read()
        found = netlist.parse(text)
        for name in found:
            if name in modules:
                sys.exit(f"assemble: module {name} is defined twice ({path})")
        modules.update(found)
        texts.append((path, text, list(found)))
        print(f"assemble: {path} defines {', '.join(found)}", flush=True)

    # check the top's partition instances against the partitions' ports
    top_names = texts[0][2]
    if len(top_names) != 1:
        sys.exit(f"assemble: {args.top} defines {len(top_names)} modules, expected one")
    top = modules[top_names[0]]
    partitions = {name: modules[name] for _, _, names in texts[1:] for name in names}
    placed, errors = check_instances(top, partitions)
    for name in partitions:
        if name not in placed:
            errors.append(f"{top.name} does not instantiate {name}")
    for error in errors:
        print(f"assemble: {error}")
    if errors:
        sys.exit(f"assemble: {len(errors)} errors, no netlist written")
    for name, instances in sorted(placed.items()):
        print(f"assemble: {top.name} places {name} as {', '.join(instances)}")

    # Cells and macros stay undefined, so that a simulator or a tool takes them from its own library.
    undefined = sorted({instance.cell for module in modules.values() for instance in module.instances}
                       - set(modules) - {netlist.ASSIGN})
    print(f"assemble: {len(undefined)} cell and macro types left to the library")

    # write the top first, then each partition under its own module name
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    temporary = args.out + ".partial"
    with open(temporary, "w") as out:
        for _, text, _ in texts:
            out.write(text if text.endswith("\n") else text + "\n")
    os.replace(temporary, args.out)
    cells = sum(1 for module in modules.values() for instance in module.instances if instance.cell != netlist.ASSIGN)
    print(f"assemble: wrote {args.out} ({len(modules)} modules, {cells} instances before flattening)")


if __name__ == "__main__":
    main()
