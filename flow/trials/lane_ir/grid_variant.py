"""Lane grid variants"""

import argparse
import collections
import sys

import odb

# hi channel's mouth: between the hi macro columns, three rows of cells either side of copy a's foot
MOUTH = (44.216, 70.20, 63.342, 76.68)
# the grid's straps: VSS at 1.092 + 3.888 k, VDD 0.816 um east of it (plan's offset and spacing)
STRAP_PITCH = 3.888
STRAP_WIDTH = 0.216
VSS_FIRST = 1.092
PAIR_STEP = 0.816
STACK = ("VIA23", "VIA34", "via4_5_216_46_1_1_250_58")


def open_db(path):
    print(f"reading {path}", flush=True)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"cannot read {path}")
    return db


def supply_vias(block):
    """Every supply via by net, master name and origin."""
    vias = {}
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    vias[(name, via.getName(), *box.getViaXY())] = box
    return vias


def rails(block, name):
    """The net's M2 followpins as (x0, x1, y) in dbu."""
    found = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M2" and box.getDX() > box.getDY():
                found.append((box.xMin(), box.xMax(), (box.yMin() + box.yMax()) // 2))
    return found


class Builder:
    """Supply shapes added to a copy of the database, kept for the overlap count."""

    def __init__(self, db):
        self.block = db.getChip().getBlock()
        self.tech = db.getTech()
        self.units = self.block.getDbUnitsPerMicron()
        self.added = []
        self.swires = {}

    def dbu(self, microns):
        return int(round(microns * self.units))

    def swire(self, name):
        if name not in self.swires:
            self.swires[name] = odb.dbSWire_create(self.block.findNet(name), "ROUTED")
        return self.swires[name]

    def via(self, name, master, x, y):
        via = self.tech.findVia(master) or self.block.findVia(master)
        if via is None:
            sys.exit(f"no via {master}")
        odb.dbSBox_create(self.swire(name), via, x, y, "STRIPE")
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer.getType() == "ROUTING":
                self.added.append((name, layer.getName(), x + box.xMin(), y + box.yMin(),
                                   x + box.xMax(), y + box.yMax()))

    def strap(self, name, x_center, y0, y1):
        """An M5 strap that is a supply pin too, with a stack on every rail of its net below."""
        half = self.dbu(STRAP_WIDTH) // 2
        x = self.dbu(x_center)
        box = (x - half, self.dbu(y0), x + half, self.dbu(y1))
        m5 = self.tech.findLayer("M5")
        odb.dbSBox_create(self.swire(name), m5, *box, "STRIPE")
        self.added.append((name, "M5", *box))
        pin = self.block.findNet(name).getBTerms()[0].getBPins()[0]
        odb.dbBox_create(pin, m5, *box)
        stacks = 0
        for rail_x0, rail_x1, rail_y in rails(self.block, name):
            if rail_x0 + half <= x <= rail_x1 - half and box[1] < rail_y < box[3]:
                for master in STACK:
                    self.via(name, master, x, rail_y)
                stacks += 1
        print(f"{name} strap at x {x_center:.3f}, y {y0:.3f} to {y1:.3f}, {stacks} stacks")


def kept(builder, pdn_path):
    """Put back every supply via that the routes dropped since the grid stage."""
    built = supply_vias(open_db(pdn_path).getChip().getBlock())
    final = supply_vias(builder.block)
    missing = sorted(set(built) - set(final))
    for name, master, x, y in missing:
        builder.via(name, master, x, y)
    counts = collections.Counter(master for _, master, _, _ in missing)
    print(f"supply vias put back: {len(missing)} ({dict(counts)})")


def rule(builder, pdn_path, limit):
    """Put back only what a stack drop that keeps every rail end within limit um of a stack, and
    every macro stripe via, would have kept."""
    built = supply_vias(open_db(pdn_path).getChip().getBlock())
    final = supply_vias(builder.block)
    missing = set(built) - set(final)
    reach = builder.dbu(limit)
    restored = set()
    for name in ("VDD", "VSS"):
        stacks = collections.defaultdict(set)
        dropped = collections.defaultdict(set)
        for net, master, x, y in final:
            if net == name and master == STACK[0]:
                stacks[y].add(x)
        for net, master, x, y in missing:
            if net == name and master == STACK[0]:
                dropped[y].add(x)
        for x0, x1, y in rails(builder.block, name):
            while True:
                on_rail = sorted(x for x in stacks[y] if x0 <= x <= x1)
                spare = sorted(x for x in dropped[y] if x0 <= x <= x1)
                if not spare:
                    break
                if not on_rail or on_rail[0] - x0 > reach:
                    pick = spare[0]
                elif x1 - on_rail[-1] > reach:
                    pick = spare[-1]
                else:
                    break
                stacks[y].add(pick)
                dropped[y].discard(pick)
                restored.add((name, pick, y))
    count = 0
    for name, master, x, y in sorted(missing):
        if (name, x, y) in restored or master == "macro_stripe_v45":
            builder.via(name, master, x, y)
            count += 1
    print(f"supply vias put back by the rule: {count} of {len(missing)} "
          f"({len(restored)} rail stacks)")


def pair(builder, y0, y1):
    """A VSS and VDD strap at the hi channel's west rail ends, 0.6 um apart as the grid's pairs."""
    edge = 44.892
    builder.strap("VSS", edge + 0.6 + STRAP_WIDTH / 2, y0, y1)
    builder.strap("VDD", edge + 0.6 + STRAP_WIDTH + 0.6 + STRAP_WIDTH / 2, y0, y1)


def channels(builder, spans, y0, y1):
    """A strap pair halfway between the grid's pairs wherever it lies over a channel's rails."""
    for x0, x1 in spans:
        for step in range(int(72 / STRAP_PITCH) + 1):
            vss = VSS_FIRST + STRAP_PITCH / 2 + STRAP_PITCH * step + STRAP_WIDTH / 2
            for name, center in (("VSS", vss), ("VDD", vss + PAIR_STEP)):
                if x0 + STRAP_WIDTH / 2 <= center <= x1 - STRAP_WIDTH / 2:
                    builder.strap(name, center, y0, y1)


def signal_shapes(block, cuts=False):
    """Every routed signal shape as (net, layer, x0, y0, x1, y1), cut shapes too if asked."""
    shapes = []
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        walker = odb.dbWirePathItr()
        walker.begin(net.getWire())
        while walker.getNextPath(path):
            while walker.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    boxes = [(box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                              y + box.yMax()) for box in via.getBoxes()]
                else:
                    boxes = [(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                              shape.yMax())]
                for layer, x0, y0, x1, y1 in boxes:
                    if layer.getType() == "ROUTING" or (cuts and layer.getType() == "CUT"):
                        shapes.append((net.getName(), layer.getName(), x0, y0, x1, y1))
    return shapes


BIN = 2000


def binned(shapes):
    """Shapes by layer and 2 um bin, each listed in every bin it touches."""
    bins = collections.defaultdict(list)
    for shape in shapes:
        layer, x0, y0, x1, y1 = shape[1:]
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                bins[(layer, bx, by)].append(shape)
    return bins


def near(bins, layer, x0, y0, x1, y1, margin):
    found = set()
    for bx in range((x0 - margin) // BIN, (x1 + margin) // BIN + 1):
        for by in range((y0 - margin) // BIN, (y1 + margin) // BIN + 1):
            found.update(bins.get((layer, bx, by), ()))
    return found


def report_cost(builder, supply_before, out):
    """Signal shapes that the added supply shapes overlap or crowd, and the tracks they cross."""
    block, tech = builder.block, builder.tech
    mouth = [builder.dbu(value) for value in MOUTH]
    signals = binned(signal_shapes(block))
    supply = binned(supply_before)

    # A pad inside a shape the grid already had (a via's M2 pad on its rail, its M5 pad on
    # its strap) takes nothing new, so it is left out.
    added = []
    for shape in builder.added:
        name, layer, x0, y0, x1, y1 = shape
        inside = any(other[0] == name and other[2] <= x0 and other[3] <= y0 and x1 <= other[4]
                     and y1 <= other[5] for other in near(supply, layer, x0, y0, x1, y1, 0))
        if not inside:
            added.append(shape)

    overlap, crowd, nets, overlap_mouth = set(), set(), set(), set()
    taken = collections.defaultdict(set)
    for name, layer, x0, y0, x1, y1 in added:
        tech_layer = tech.findLayer(layer)
        spacing = tech_layer.getSpacing()
        for shape in near(signals, layer, x0, y0, x1, y1, spacing):
            sx0, sy0, sx1, sy1 = shape[2:]
            if sx0 < x1 and x0 < sx1 and sy0 < y1 and y0 < sy1:
                overlap.add(shape)
                nets.add(shape[0])
                if mouth[0] <= sx0 <= mouth[2] and mouth[1] <= sy0 <= mouth[3]:
                    overlap_mouth.add(shape)
            elif sx0 < x1 + spacing and x0 - spacing < sx1 and sy0 < y1 + spacing and y0 - spacing < sy1:
                crowd.add(shape)

        # A track is crossed where a wire on it would come within the layer's spacing.
        if not (x1 > mouth[0] and x0 < mouth[2] and y1 > mouth[1] and y0 < mouth[3]):
            continue
        grid = block.findTrackGrid(tech_layer)
        reach = spacing + tech_layer.getWidth() // 2
        vertical = tech_layer.getDirection() == "VERTICAL"
        positions = grid.getGridX() if vertical else grid.getGridY()
        low, high = (x0, x1) if vertical else (y0, y1)
        for track in positions:
            if low - reach < track < high + reach:
                taken[layer].add(track)

    lines = [
        f"supply shapes added: {len(builder.added)}, {len(added)} of them outside the grid's own shapes",
        f"signal shapes overlapped: {len(overlap)} on {len(nets)} nets, {len(overlap_mouth)} of them in the hi mouth",
        f"signal shapes within spacing (not overlapped): {len(crowd)}",
    ]
    per_layer = collections.Counter(shape[1] for shape in overlap)
    lines.append("overlaps by layer: " + (", ".join(f"{k} {v}" for k, v in sorted(per_layer.items())) or "none"))
    for layer in sorted(taken):
        lines.append(f"{layer} tracks crossed in the hi mouth: {len(taken[layer])}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def supply_shapes(block):
    """The grid's own wires and via pads as (net, layer, x0, y0, x1, y1)."""
    shapes = []
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for part in via.getBoxes():
                        if part.getTechLayer().getType() == "ROUTING":
                            shapes.append((name, part.getTechLayer().getName(), x + part.xMin(),
                                           y + part.yMin(), x + part.xMax(), y + part.yMax()))
                else:
                    shapes.append((name, box.getTechLayer().getName(), box.xMin(), box.yMin(),
                                   box.xMax(), box.yMax()))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db", help="final database (read only)")
    parser.add_argument("variant", choices=("kept", "rule", "pair", "channels"))
    parser.add_argument("out", help="database to write")
    parser.add_argument("--pdn", help="the grid stage's database, for kept and rule")
    args = parser.parse_args()

    db = open_db(args.db)
    builder = Builder(db)
    before = supply_shapes(builder.block)
    if args.variant == "kept":
        kept(builder, args.pdn)
    elif args.variant == "rule":
        rule(builder, args.pdn, STRAP_PITCH)
    elif args.variant == "pair":
        pair(builder, 72.09, 80.73)
    else:
        channels(builder, [(9.44, 26.40), (45.31, 62.25)], 72.09, 158.95)

    report_cost(builder, before, args.out.replace(".odb", ".cost.txt"))
    print(f"writing {args.out}", flush=True)
    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
