#!/usr/bin/env python3
# Utilization of a level's core

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common

FILL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL")
FILL_NAMES = ("FILLER", "DECAP")


def main(check):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("database")
    arguments = parser.parse_args()
    level_plan = common.load_plan()["levels"].get(arguments.level)
    if level_plan is None:
        raise common.CannotRun(f"the plan has no level {arguments.level}")

    block = common.open_block(arguments.database)

    # add up cells, taps and macros, leaving out fill
    per_micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / per_micron ** 2
    if core_area <= 0:
        raise common.CannotRun("the core has no area")
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in FILL_TYPES or master.getName().startswith(FILL_NAMES):
            counts["fill"] += 1
            continue
        kind = "macros" if master.isBlock() else "taps" if master.getType() == "CORE_WELLTAP" else "cells"
        areas[kind] += master.getWidth() * master.getHeight() / per_micron ** 2
        counts[kind] += 1
    used = sum(areas.values())
    utilization = used / core_area
    check.note(f"core {core_area:.1f} um2; cells {counts['cells']} ({areas['cells']:.1f} um2), "
               f"taps {counts['taps']} ({areas['taps']:.1f} um2), macros {counts['macros']} ({areas['macros']:.1f} um2), "
               f"{counts['fill']} fill cells left out")

    # judge the start and the present against the plan
    if "utilization" not in level_plan:
        check.note(f"{arguments.level} utilization {utilization:.3f}; the plan sets no target for this level")
        return
    start = odb.dbStringProperty.find(block, "flow_start_utilization")
    if start is None:
        raise common.CannotRun("the database has no starting utilization (flow_start_utilization)")
    start = float(start.getValue())
    target = level_plan["utilization"]
    tolerance = common.load_targets()["utilization"]["start_tolerance"]
    check.item(f"{arguments.level} starting utilization", abs(start - target) <= tolerance,
               f"{start:.3f} after the scan swap, plan {target:.2f} +/- {tolerance}")
    limit = level_plan["utilization_placed_max"]
    check.item(f"{arguments.level} utilization", utilization <= limit,
               f"{utilization:.3f} of the core (cells, taps and macros), at most {limit:.2f}")


if __name__ == "__main__":
    common.run("utilization", main)
