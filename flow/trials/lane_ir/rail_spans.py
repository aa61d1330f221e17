"""Rail spans between supply stacks"""

import argparse
import collections
import sys

import odb


def spans(path, limit):
    print(f"reading {path}", flush=True)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"cannot read {path}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    found = []
    for name in ("VDD", "VSS"):
        rails, stacks = [], collections.defaultdict(list)
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via.getBottomLayer().getName() == "M2":
                        x, y = box.getViaXY()
                        stacks[y].append(x)
                elif box.getTechLayer().getName() == "M2" and box.getDX() > box.getDY():
                    rails.append((box.xMin(), box.xMax(), (box.yMin() + box.yMax()) // 2))

        # measure each rail's ends (fed from one side) and its gaps (fed from both)
        for x0, x1, y in rails:
            on_rail = sorted(x for x in stacks[y] if x0 <= x <= x1)
            if not on_rail:
                found.append((name, y / units, x0 / units, x1 / units, None, None))
                continue
            end = max(on_rail[0] - x0, x1 - on_rail[-1])
            gap = max([b - a for a, b in zip(on_rail, on_rail[1:])] or [0])
            found.append((name, y / units, x0 / units, x1 / units, end / units, gap / units))
    bare = [item for item in found if item[4] is None]
    long_ends = sorted((item for item in found if item[4] is not None and item[4] > limit),
                       key=lambda item: -item[4])
    print(f"{len(found)} rail segments, {len(bare)} without a stack, "
          f"{len(long_ends)} with an end more than {limit} um from its nearest stack")
    fed = [item for item in found if item[4] is not None]
    top = max(fed, key=lambda item: item[4])
    print(f"  longest end: {top[0]} y {top[1]:.3f} x {top[2]:.3f} to {top[3]:.3f}, {top[4]:.3f} um; "
          f"largest gap {max(item[5] for item in fed):.3f} um")
    for name, y, x0, x1, end, gap in long_ends[:20]:
        print(f"  {name} y {y:.3f} x {x0:.3f} to {x1:.3f}: end {end:.3f} um, largest gap {gap:.3f} um")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db", nargs="+")
    parser.add_argument("--limit", type=float, default=3.888, help="strap pitch, um")
    args = parser.parse_args()
    for path in args.db:
        spans(path, args.limit)


if __name__ == "__main__":
    main()
