#!/usr/bin/env python3
# Channels between the partitions of the top

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common


def main(check):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    arguments = parser.parse_args()
    limit = common.load_plan()["levels"]["vrf_top"]["channel_max"]

    block = common.open_block(arguments.database)
    per_micron = block.getDbUnitsPerMicron()

    # find the partitions, west to east
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                        key=lambda inst: inst.getBBox().xMin())
    if len(partitions) < 2:
        raise common.CannotRun(f"{len(partitions)} partitions in the design, so it has no channel")
    for inst in partitions:
        box = inst.getBBox()
        check.note(f"{inst.getName()} ({inst.getMaster().getName()}): x {box.xMin() / per_micron:.3f} to "
                   f"{box.xMax() / per_micron:.3f}, y {box.yMin() / per_micron:.3f} to {box.yMax() / per_micron:.3f} um")

    # measure each channel and the margins to the core's west and east edges
    core = block.getCoreArea()
    gaps = [("west margin", core.xMin(), partitions[0].getBBox().xMin())]
    for west, east in zip(partitions, partitions[1:]):
        first, second = west.getBBox(), east.getBBox()
        if first.yMax() <= second.yMin() or second.yMax() <= first.yMin():
            raise common.CannotRun(f"{west.getName()} and {east.getName()} do not stand in one row")
        gaps.append((f"channel {west.getName()} to {east.getName()}", first.xMax(), second.xMin()))
    gaps.append(("east margin", partitions[-1].getBBox().xMax(), core.xMax()))
    for name, start, end in gaps:
        width = (end - start) / per_micron
        check.item(name, 0 <= width <= limit, f"{width:.3f} um wide, at most {limit} um")


if __name__ == "__main__":
    common.run("channels", main)
