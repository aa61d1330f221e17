#!/usr/bin/env python3
# SLVT share of the cells at each level

import argparse
import collections

import common


def count_cells(module):
    """Standard cells of one module by threshold flavour, without taps and fill."""
    flavours = collections.Counter()
    for instance in module.instances.values():
        if common.is_standard_cell(instance.master):
            flavours[instance.master.rsplit("_", 1)[1]] += 1
    return flavours


def main(check):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the whole die")
    parser.add_argument("netlists", nargs="+", help="final netlist of every level")
    arguments = parser.parse_args()
    limit = common.load_targets()["slvt"]["max_share_pct"]
    modules = common.read_netlists(arguments.netlists)
    if arguments.top not in modules:
        raise common.CannotRun(f"no module {arguments.top} in the netlists")

    # count each level's own cells
    counts = {name: count_cells(module) for name, module in modules.items()}
    for name, flavours in sorted(counts.items()):
        total = sum(flavours.values())
        if not total:
            raise common.CannotRun(f"{name} has no standard cell")
        unknown = set(flavours) - {"L", "SL", "R", "SRAM"}
        if unknown:
            raise common.CannotRun(f"{name} has cells of an unknown flavour {sorted(unknown)}")
        share = 100.0 * flavours["SL"] / total
        check.item(f"{name} SLVT share", share <= limit,
                   f"{flavours['SL']} of {total} cells, {share:.2f}% (at most {limit}%)")

    # count the whole die, every partition once for each instance
    placed = collections.Counter()
    for instance in modules[arguments.top].instances.values():
        if instance.master in modules:
            placed[instance.master] += 1
    slvt = counts[arguments.top]["SL"] + sum(counts[name]["SL"] * copies for name, copies in placed.items())
    total = sum(counts[arguments.top].values()) + sum(sum(counts[name].values()) * copies for name, copies in placed.items())
    share = 100.0 * slvt / total
    check.note("partition instances: " + ", ".join(f"{copies} x {name}" for name, copies in sorted(placed.items())))
    check.item("die SLVT share", share <= limit, f"{slvt} of {total} cells, {share:.2f}% (at most {limit}%)")


if __name__ == "__main__":
    common.run("SLVT share", main)
