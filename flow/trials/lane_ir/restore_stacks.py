"""Supply stacks put back on a routed copy"""

import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from grid_variant import signal_shapes  # noqa: E402

# Clearance of a via's shapes to every signal shape, on its own layer. Twice ASAP7's M2 to M4
# pitch on metal and three cut widths on cuts, so that no spacing or end-of-line rule of the
# routed wires can reach a stack put back.
METAL_CLEARANCE_UM = 0.072
CUT_CLEARANCE_UM = 0.108
BIN_DBU = 1000


def open_block(path):
    print(f"restore_stacks: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"restore_stacks: cannot read {path}")
    return database, database.getChip().getBlock()


def via_of(box):
    return box.getTechVia() or box.getBlockVia()


def supply_vias(block):
    vias = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"restore_stacks: no net {name} in {block.getName()}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    vias[(name, via_of(box).getName(), *box.getViaXY())] = box
    return vias


def binned(shapes):
    bins = collections.defaultdict(list)
    for _, layer, *box in shapes:
        for bin_x in range(box[0] // BIN_DBU, box[2] // BIN_DBU + 1):
            for bin_y in range(box[1] // BIN_DBU, box[3] // BIN_DBU + 1):
                bins[(layer, bin_x, bin_y)].append(tuple(box))
    return bins


def clashes(bins, layer, box):
    for bin_x in range(box[0] // BIN_DBU, box[2] // BIN_DBU + 1):
        for bin_y in range(box[1] // BIN_DBU, box[3] // BIN_DBU + 1):
            for other in bins.get((layer, bin_x, bin_y), ()):
                if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                    return True
    return False


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: restore_stacks.py LEVEL ROUTED_ODB GRID_ODB OUT_ODB [CLEARANCE_UM]")
    level, routed_path, grid_path, out_path = sys.argv[1:5]
    metal_um, cut_um = METAL_CLEARANCE_UM, CUT_CLEARANCE_UM
    if len(sys.argv) == 6:
        metal_um = cut_um = float(sys.argv[5])

    # compare the supply vias of the routed level with the grid as built
    database, block = open_block(routed_path)
    grid_database, grid_block = open_block(grid_path)
    built = supply_vias(grid_block)
    routed = supply_vias(block)
    missing = sorted(set(built) - set(routed))
    print(f"restore_stacks: {level} has {len(routed)} of the grid's {len(built)} supply vias, "
          f"{len(missing)} missing", flush=True)

    # group the missing vias by stack
    stacks = collections.defaultdict(list)
    for key in missing:
        name, master, x, y = key
        stacks[(name, x, y)].append(master)

    # put back every whole stack whose shapes clear every signal shape
    units = block.getDbUnitsPerMicron()
    metal = round(metal_um * units)
    cut = round(cut_um * units)
    bins = binned(signal_shapes(block, cuts=True))
    tech = database.getTech()
    restored = 0
    kept_out = 0
    swires = {}
    for (name, x, y), masters in sorted(stacks.items()):
        vias = []
        clear = True
        for master in masters:
            via = tech.findVia(master) or block.findVia(master)
            if via is None:
                sys.exit(f"restore_stacks: no via {master} in {block.getName()}")
            vias.append(via)
            for box in via.getBoxes():
                layer = box.getTechLayer()
                margin = cut if layer.getType() == "CUT" else metal
                shape = (x + box.xMin() - margin, y + box.yMin() - margin,
                         x + box.xMax() + margin, y + box.yMax() + margin)
                if clashes(bins, layer.getName(), shape):
                    clear = False
        if not clear:
            kept_out += 1
            print(f"restore_stacks: {name} stack at ({x / units:.3f}, {y / units:.3f}) "
                  f"stays out, a signal wire is within its clearance")
            continue
        if name not in swires:
            swires[name] = odb.dbSWire_create(block.findNet(name), "ROUTED")
        for via in vias:
            odb.dbSBox_create(swires[name], via, x, y, "STRIPE")
        restored += 1
    print(f"restore_stacks: put back {restored} of {len(stacks)} stacks, {kept_out} kept out by "
          f"signal wires", flush=True)
    odb.write_db(database, out_path)
    print(f"restore_stacks: wrote {out_path}")


main()
