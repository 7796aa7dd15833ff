"""What the ECO revision changed in the frozen block's final database.

Run inside OpenROAD from the project's root, with the flow's settings in the environment:
make eco-report, or openroad -exit -no_splash -python scripts/eco_report.py FROZEN.odb ECO.odb
"""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

import odb

# Fillers and antenna diodes are taken out and put back around every change,
# so they are counted apart from the cells
FILLER = ("sg13g2_fill", "sg13g2_decap")
DIODE = "sg13g2_antenna"

# Hold buffers as scripts/hold_share.py counts them
HOLD_NAME = re.compile(r"hold\d+|sram_hold_\d+")
DELAY_CELL = "sg13g2_dlygate"
THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")


def fail(message):
    print(f"eco_report: {message}")
    sys.exit(1)


def load(path):
    if not Path(path).is_file():
        fail(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return db.getChip().getBlock()


def setting(name):
    value = os.environ.get(name)
    if value is None:
        fail(f"{name} is not set; run through make eco-report")
    return float(value)


def kind(inst):
    name = inst.getMaster().getName()
    if name.startswith(FILLER):
        return "filler"
    if name.startswith(DIODE):
        return "diode"
    return "cell"


def is_hold_buffer(inst):
    if HOLD_NAME.fullmatch(inst.getName()):
        return True
    clock = any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
                for iterm in inst.getITerms())
    return inst.getMaster().getName().startswith(DELAY_CELL) and not clock


def instances(block):
    """Name to (kind, master, location and orientation) of every instance."""
    return {inst.getName(): (kind(inst), inst.getMaster().getName(), (*inst.getLocation(), inst.getOrient()))
            for inst in block.getInsts()}


def wire_points(wire):
    """A routed wire as a set of points and vias by layer, whatever order it was written in."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points, layer = set(), None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif opcode == odb.dbWireDecoder.POINT:
            points.add((layer, tuple(decoder.getPoint())))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            points.add((layer, tuple(decoder.getPoint_ext())))
        elif opcode == odb.dbWireDecoder.VIA:
            points.add(("via", decoder.getVia().getName(), layer))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            points.add(("via", decoder.getTechVia().getName(), layer))
        elif opcode == odb.dbWireDecoder.RECT:
            points.add((layer, "patch"))
        opcode = decoder.next()
    return frozenset(points)


def encoded(wire):
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def rerouted(before, after):
    """Nets of both databases whose wire differs, by signal type, and the nets that only one has."""
    old = {net.getName(): net for net in before.getNets() if net.getSigType() not in ("POWER", "GROUND")}
    new = {net.getName(): net for net in after.getNets() if net.getSigType() not in ("POWER", "GROUND")}
    changed = Counter()
    for name in old.keys() & new.keys():
        was, now = old[name].getWire(), new[name].getWire()
        if was is None and now is None:
            continue
        # The encoded wire is compared first, because decoding every net is slow
        if was is None or now is None or (encoded(was) != encoded(now) and wire_points(was) != wire_points(now)):
            changed[old[name].getSigType()] += 1
    return changed, len(new.keys() - old.keys()), len(old.keys() - new.keys())


class Channels:
    """The SRAM pin channels, as flow/macros.tcl keeps them at low density at placement: the box
    along an SRAM's pin edge (the top for MX, the bottom for R0), PIN_CHANNEL um deep and
    MACRO_HALO um wider than the SRAM on each side, cut to the core's L."""

    def __init__(self, block):
        dbu = block.getDbUnitsPerMicron()
        depth, halo = setting("PIN_CHANNEL") * dbu, setting("MACRO_HALO") * dbu
        core = block.getCoreArea()
        # The polygon has a point at every row, so the notch's corner is the one
        # x between the core's edges, at the top of the core's east edge
        points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
        inner_x = {x for x, _ in points if core.xMin() < x < core.xMax()}
        inner_y = max(y for x, y in points if x == core.xMax())
        if len(inner_x) != 1 or inner_y >= core.yMax():
            fail("the core is no L with a notch at its northeast")
        self.notch = (inner_x.pop(), inner_y, core.xMax(), core.yMax())
        self.boxes = {}
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            x0, x1 = box.xMin() - halo, box.xMax() + halo
            if inst.getOrient() == "MX":
                y0, y1 = box.yMax(), box.yMax() + depth
            elif inst.getOrient() == "R0":
                y0, y1 = box.yMin() - depth, box.yMin()
            else:
                fail(f"{inst.getName()} is {inst.getOrient()}, so its pin edge is unknown")
            clipped = (max(x0, core.xMin()), max(y0, core.yMin()), min(x1, core.xMax()), min(y1, core.yMax()))
            self.boxes[short_name(inst.getName())] = clipped
        self.dbu = dbu

    def area(self, name):
        box = self.boxes[name]
        return (box[2] - box[0]) * (box[3] - box[1]) - overlap(box, self.notch)

    def holding(self, inst):
        """The channel that holds the centre of the instance, or None."""
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        for name, (x0, y0, x1, y1) in self.boxes.items():
            if x0 <= x < x1 and y0 <= y < y1 and not (x >= self.notch[0] and y >= self.notch[1]):
                return name
        return None

    def densities(self, block):
        """Area of the standard cells in each channel, fillers aside, over its area."""
        boxes = []
        for inst in block.getInsts():
            if not inst.getMaster().isBlock() and kind(inst) != "filler":
                box = inst.getBBox()
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        return {name: sum(overlap(box, channel) for box in boxes) / self.area(name)
                for name, channel in self.boxes.items()}


def overlap(first, second):
    dx = min(first[2], second[2]) - max(first[0], second[0])
    dy = min(first[3], second[3]) - max(first[1], second[1])
    return dx * dy if dx > 0 and dy > 0 else 0


def short_name(name):
    return name.replace("\\", "").removesuffix(".u_macro")


def feeds_scan(inst):
    """The buffer drives, through buffers and delay cells only, a scan input (SCD) or a scan_out port."""
    front, seen = [inst], set()
    while front:
        cell = front.pop()
        if cell.getName() in seen:
            continue
        seen.add(cell.getName())
        for iterm in cell.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            if any(bterm.getName().startswith("scan_out") for bterm in net.getBTerms()):
                return True
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                if load.getMTerm().getName() == "SCD":
                    return True
                if load.getInst().getMaster().getName().startswith(THROUGH):
                    front.append(load.getInst())
    return False


def place_of(inst, channels):
    channel = channels.holding(inst)
    if channel is not None:
        return f"SRAM pin channel {channel}"
    if feeds_scan(inst):
        return "scan path"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="the frozen block's final database")
    parser.add_argument("eco", help="the ECO revision's final database")
    arguments = parser.parse_args()
    before, after = load(arguments.frozen), load(arguments.eco)
    old, new = instances(before), instances(after)

    # Cells
    cells_old = {name for name, entry in old.items() if entry[0] == "cell"}
    cells_new = {name for name, entry in new.items() if entry[0] == "cell"}
    common = cells_old & cells_new
    added = sorted(cells_new - cells_old)
    removed = sorted(cells_old - cells_new)
    resized = {name for name in common if old[name][1] != new[name][1]}
    moved = [name for name in common if old[name][2] != new[name][2]]
    print(f"frozen block: {arguments.frozen}, {len(cells_old):,} cells and SRAMs "
          f"({sum(entry[0] == 'filler' for entry in old.values()):,} fillers and "
          f"{sum(entry[0] == 'diode' for entry in old.values()):,} antenna diodes apart)")
    print(f"ECO revision: {arguments.eco}, {len(cells_new):,} cells and SRAMs")
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, "
          f"moved {len(moved)} ({len(moved) / len(cells_old):.2%}, "
          f"{sum(name in resized for name in moved)} of them resized too)")
    diodes = (sum(entry[0] == "diode" for entry in new.values()) - sum(entry[0] == "diode" for entry in old.values()))
    print(f"antenna diodes added {diodes}")
    groups = Counter((re.sub(r"\d+$", "", name.replace("\\", "")), new[name][1]) for name in added)
    for (prefix, master), count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        print(f"  added {count:5d} {master:24s} named {prefix}N")
    sizes = Counter((old[name][1], new[name][1]) for name in resized)
    for (was, now), count in sorted(sizes.items(), key=lambda item: (-item[1], item[0]))[:10]:
        print(f"  resized {count:4d} {was} to {now}")

    # Nets
    changed, new_nets, gone_nets = rerouted(before, after)
    print(f"nets rerouted {sum(changed.values()) + new_nets} ({sum(changed.values())} of the frozen block's with "
          f"another wire, {changed['CLOCK']} of them clock nets, and {new_nets} new), nets removed {gone_nets}")

    # Hold buffers
    channels = Channels(before)
    print("hold buffers by place (SRAM pin channel: centre in the channel; scan path: outside the channels and "
          "driving a scan input or scan_out through buffers and delay cells only; other: the rest)")
    by_place = {label: Counter() for label in ("frozen block", "added by the ECO")}
    for inst in after.getInsts():
        if kind(inst) != "cell" or not is_hold_buffer(inst):
            continue
        label = "added by the ECO" if inst.getName() not in cells_old else "frozen block"
        by_place[label][place_of(inst, channels)] += 1
    found = set(by_place["frozen block"]) | set(by_place["added by the ECO"])
    places = sorted(place for place in found if place.startswith("SRAM")) + ["scan path", "other"]
    print(f"  {'place':36s} {'frozen block':>12s} {'added by the ECO':>17s}")
    for place in places:
        print(f"  {place:36s} {by_place['frozen block'][place]:12d} {by_place['added by the ECO'][place]:17d}")
    print(f"  {'total':36s} {sum(by_place['frozen block'].values()):12d} "
          f"{sum(by_place['added by the ECO'].values()):17d}")

    # Added cells in the channels
    placed = Counter()
    for name in added:
        inst = after.findInst(name)
        if channels.holding(inst) is not None:
            placed[re.sub(r"\d+$", "", name.replace("\\", ""))] += 1
    shown = ", ".join(f"{count} {prefix}N" for prefix, count in placed.most_common())
    print(f"cells added in the SRAM pin channels: {sum(placed.values())} of {len(added)} ({shown or 'none'})")

    # Channel density
    print("SRAM pin channel density, standard cells without fillers over the channel's area")
    print(f"  {'channel':20s} {'area um2':>10s} {'frozen':>7s} {'ECO':>7s}")
    frozen_density, eco_density = channels.densities(before), channels.densities(after)
    for name in sorted(channels.boxes):
        area = channels.area(name) / channels.dbu ** 2
        print(f"  {name:20s} {area:10,.0f} {frozen_density[name]:7.1%} {eco_density[name]:7.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
