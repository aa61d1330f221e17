#!/usr/bin/env python3
"""Pin placement"""

import bisect
import fnmatch
import sys

import odb

import flowdb

PIN_LENGTH = 0.24

# The grid generator stops a strap 0.3 um short of the edge when a pin lies closer than
# about this to it, and the strap would then not reach the edge as a supply pin.
STRAP_CLEARANCE = 0.3

VERTICAL_EDGES = ("west", "east")


def strap_spans(straps, start, length):
    """Keep-out ranges along an edge around the VDD and VSS straps that cross it."""
    spans = []
    x = start + straps["offset"] - straps["width"] / 2
    while x < start + length:
        for first in (x, x + straps["width"] + straps["spacing"]):
            spans.append((first - STRAP_CLEARANCE, first + straps["width"] + STRAP_CLEARANCE))
        x += straps["pitch"]
    return spans


def middle_strap_spans(level_plan, block, units):
    """Keep-out ranges around the straps over the middle of the macros that the settings name
    (macro_middle_straps), which the grid adds to a partition's straps. Two south-edge pins of
    the lane sat under those straps, which then stopped 0.072 um above them, and detailed
    routing kept an M5 spacing marker at each (runs R34 and R36)."""
    pattern = flowdb.string_property(block, "flow_middle_strap_macros")
    if not pattern:
        return []
    width = level_plan["straps"]["width"]
    spans = []
    for inst in flowdb.macros(block):
        if fnmatch.fnmatchcase(inst.getName(), pattern):
            # the grid's offset, as flow/scripts/pdn.tcl gives it, is the strap's centre
            box = inst.getBBox()
            centre = units.um((box.xMin() + box.xMax()) // 2) - width / 2
            spans.append((centre - width / 2 - STRAP_CLEARANCE, centre + width / 2 + STRAP_CLEARANCE))
    return spans


def edge_spans(level_plan, edge, tech, block, units):
    """Straps that cross the edge on or below its highest pin layer."""
    if "straps" in level_plan:
        return (strap_spans(level_plan["straps"], 0.0, units.um(block.getDieArea().dx()))
                + middle_strap_spans(level_plan, block, units))
    core = block.getCoreArea()
    highest = max(tech.findLayer(name).getRoutingLevel() for name in level_plan["pins"][edge]["layers"])
    spans = []
    for straps in level_plan["grid"]["straps"]:
        layer = tech.findLayer(straps["layer"])
        across = "HORIZONTAL" if edge in VERTICAL_EDGES else "VERTICAL"
        if layer.getDirection() != across or layer.getRoutingLevel() > highest:
            continue
        if edge in VERTICAL_EDGES:
            spans.extend(strap_spans(straps, units.um(core.yMin()), units.um(core.dy())))
        else:
            spans.extend(strap_spans(straps, units.um(core.xMin()), units.um(core.dx())))
    return spans


def free_tracks(block, layer, units, spans, edge, length):
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit(f"no tracks on {layer.getName()}")
    half = layer.getWidth() / 2
    tracks = []
    for position in (grid.getGridY() if edge in VERTICAL_EDGES else grid.getGridX()):
        low = units.um(position - half)
        high = units.um(position + half)
        if low < 0.1 or high > length - 0.1:
            continue
        if any(low < end and high > start for start, end in spans):
            continue
        tracks.append(position)
    return tracks


def anchors(block, group, edge, units):
    """Port names and wanted positions of a group that lines up with a partition's pins."""
    inst = block.findInst(group["block"])
    if inst is None:
        sys.exit(f"pin group {group['name']}: no instance {group['block']}")
    low, high = group["bits"]
    wanted = []
    for bit in range(low, high + 1):
        for port, pin in group["follow"]:
            iterm = inst.findITerm(f"{pin}[{bit}]")
            if iterm is None:
                sys.exit(f"pin group {group['name']}: {group['block']} has no pin {pin}[{bit}]")
            box = iterm.getBBox()
            middle = (box.yMin() + box.yMax()) / 2 if edge in VERTICAL_EDGES else (box.xMin() + box.xMax()) / 2
            wanted.append((units.um(middle), f"{port}[{group['offset'] + bit}]", group["name"]))
    return wanted


def targets(block, edge, edge_plan, length, units, ordered):
    """Each port's wanted position along the edge, west to east or south to north."""
    wanted = []
    for group in edge_plan["groups"]:
        if "follow" in group:
            wanted.extend(anchors(block, group, edge, units))
            continue
        names = flowdb.group_ports(group)
        first, last = group["span"]
        for index, name in enumerate(names):
            fraction = first + (last - first) * (index + 0.5) / len(names)
            wanted.append((fraction * length, name, group["name"]))
    if not ordered:
        wanted.sort(key=lambda item: item[0])
    return wanted


def main():
    level, source, target, order_file = sys.argv[1:5]
    level_plan = flowdb.load_plan()["levels"][level]
    db = flowdb.open_db(source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = flowdb.Units(block)
    die = block.getDieArea()

    # The top keeps the plan's order along each edge, a partition sorts its groups together.
    ordered = bool(level_plan.get("blocks"))

    # clear earlier placements
    for bterm in block.getBTerms():
        for bpin in list(bterm.getBPins()):
            odb.dbBPin.destroy(bpin)

    placed = {}
    order = []
    for edge, edge_plan in level_plan["pins"].items():
        length = units.um(die.dy() if edge in VERTICAL_EDGES else die.dx())
        spans = edge_spans(level_plan, edge, tech, block, units)
        layers = [tech.findLayer(name) for name in edge_plan["layers"]]
        tracks = [free_tracks(block, layer, units, spans, edge, length) for layer in layers]
        last = [-1 << 30] * len(layers)
        previous = -1 << 30

        # alternate the layers along the edge and take the next free track
        for index, (wanted, name, group) in enumerate(targets(block, edge, edge_plan, length, units, ordered)):
            bterm = block.findBTerm(name)
            if bterm is None:
                sys.exit(f"port {name} of pin group {group} is not in {level}")
            if name in placed:
                sys.exit(f"port {name} is in two pin groups")
            choice = index % len(layers)
            layer = layers[choice]
            pitch = layer.getPitch()
            floor = max(units.dbu(wanted), previous + pitch // 2, last[choice] + 2 * pitch)
            position = bisect.bisect_left(tracks[choice], floor)
            if position == len(tracks[choice]):
                sys.exit(f"{edge} edge of {level} is full at port {name}")
            along = tracks[choice][position]
            last[choice] = along
            previous = along

            # draw the pin from the edge inwards
            half = layer.getWidth() // 2
            depth = units.dbu(PIN_LENGTH)
            if edge == "north":
                box = (along - half, die.yMax() - depth, along + half, die.yMax())
            elif edge == "south":
                box = (along - half, die.yMin(), along + half, die.yMin() + depth)
            elif edge == "west":
                box = (die.xMin(), along - half, die.xMin() + depth, along + half)
            else:
                box = (die.xMax() - depth, along - half, die.xMax(), along + half)
            bpin = odb.dbBPin.create(bterm)
            odb.dbBox.create(bpin, layer, *box)
            bpin.setPlacementStatus("FIRM")
            placed[name] = (edge, layer.getName(), units.um(along), units.um(along) - wanted)
            order.append((edge, len([item for item in placed.values() if item[0] == edge]) - 1, name,
                          layer.getName(), units.um(along), group))

        drift = max(abs(item[3]) for item in placed.values() if item[0] == edge)
        count = sum(1 for item in placed.values() if item[0] == edge)
        print(f"{level}: {count} pins on the {edge} edge, largest shift from the plan {drift:.2f} um")

    # every signal port must have a planned place
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed]
    if missing:
        sys.exit(f"{level}: {len(missing)} ports without a pin group, first {missing[:5]}")

    # record the order along every edge, west to east and south to north
    with open(order_file, "w") as listing:
        listing.write("edge index port layer position_um group\n")
        for edge, index, name, layer, along, group in order:
            listing.write(f"{edge} {index} {name} {layer} {along:.3f} {group}\n")
    print(f"{level}: pin order in {order_file}")
    flowdb.save_db(db, target)


if __name__ == "__main__":
    main()
