"""Current density of the supply grid against the technology LEF's DC limits.

openroad -python -exit checks/current_density.py --tech TECH.lef --lef CELLS.lef MACRO.lef
    --def FINAL.def --ir SIGNOFF_OUT/ir --nets VPWR VGND --report REPORT.txt
"""

import argparse
import collections
import csv
import math
import re
import sys

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET_UM = 50.0


class CheckError(Exception):
    pass


def read_limits(path):
    """{layer: (type, mA per um of width or per cut)} from DCCURRENTDENSITY AVERAGE of each layer."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF: {error}")
    limits = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        entries = re.findall(r"^\s*DCCURRENTDENSITY\b[^\n]*", body, re.M)
        if not entries:
            continue
        value = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;.*", entries[0])
        if len(entries) != 1 or not value or not kind:
            raise CheckError(f"{path}: cannot read the DC current limit of layer {name} ({entries[0].strip()})")
        limits[name] = (kind.group(1), float(value.group(1)))
    if not limits:
        raise CheckError(f"{path}: no layer has a DCCURRENTDENSITY AVERAGE limit")
    return limits


def read_design(tech, lefs, def_path):
    db = odb.dbDatabase.create()
    for path in [tech, *lefs]:
        if odb.read_lef(db, path) is None:
            raise CheckError(f"cannot read LEF {path}")
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise CheckError(f"cannot read DEF {def_path}")
    return db.getTech(), chip.getBlock()


class Shapes:
    """Rectangles of one net on one routing layer, found by a coarse grid of buckets."""

    def __init__(self, dbu):
        self.size = int(BUCKET_UM * dbu)
        self.buckets = collections.defaultdict(list)

    def add(self, box):
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                self.buckets[column, row].append(box)

    def widest(self, start, end):
        """Width across the segment of the widest rectangle that holds both of its ends, or None."""
        x = (start[0] + end[0]) // 2
        y = (start[1] + end[1]) // 2
        best = None
        for box in self.buckets.get((x // self.size, y // self.size), []):
            if all(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for point in (start, end)):
                if start[1] == end[1] and start[0] != end[0]:
                    width = box[3] - box[1]
                elif start[0] == end[0] and start[1] != end[1]:
                    width = box[2] - box[0]
                else:
                    width = min(box[2] - box[0], box[3] - box[1])
                best = width if best is None else max(best, width)
        return best


def net_geometry(tech, block, name):
    """Rectangles of the net on each routing layer, and its vias on each cut layer as (x, y, cuts)."""
    net = block.findNet(name)
    if net is None:
        raise CheckError(f"the DEF has no net {name}")
    shapes = collections.defaultdict(lambda: Shapes(block.getDbUnitsPerMicron()))
    vias = collections.defaultdict(list)

    def add(layer, box):
        if layer.getType() == "ROUTING":
            shapes[layer.getName()].add(box)

    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            counted = collections.Counter()
            for part in via.getBoxes():
                layer = part.getTechLayer()
                if layer.getType() == "CUT":
                    counted[layer.getName()] += 1
                else:
                    add(layer, (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
            for layer, count in counted.items():
                vias[layer].append((x, y, count))

    # the memories' supply rings, which the drop analysis also carries current through
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            for layer, rect in iterm.getGeometries():
                add(layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return shapes, vias


def cut_between(tech, lower, upper):
    """The cut layer joining two adjacent routing layers."""
    bottom, top = tech.findLayer(lower), tech.findLayer(upper)
    if bottom is None or top is None:
        raise CheckError(f"unknown layer in a via segment: {lower} to {upper}")
    if bottom.getRoutingLevel() > top.getRoutingLevel():
        bottom, top = top, bottom
    cut = top.getLowerLayer()
    if cut is None or cut.getType() != "CUT" or cut.getLowerLayer() != bottom:
        raise CheckError(f"a via segment joins {lower} and {upper}, which are not adjacent")
    return cut.getName()


def node_window(tech, layer, dbu):
    """Half the node pitch of the drop analysis on a routing layer, the least of 10 um and 10 pitches."""
    return min(round(10 * dbu), 10 * max(1, tech.findLayer(layer).getPitch())) // 2


def connection_cuts(tech, dbu, connections, vias, path):
    """Cuts of each via connection of the drop analysis by its row number, and the vias left uncounted.

    The analysis gives each via one connection between nodes at its centre, then merges into each
    node of a shape the nodes that lie within half the node pitch of it in x and y (4.6 um on met4,
    5.0 um on met5), and joins the connections that then share both nodes into one row, whose
    current all their cuts carry. The IR csv shows this: a via row's nodes lie up to 5.0 um from the
    via in the DEF, and two nodes of one strap are never closer than that. A via whose window holds
    the nodes of one row only is counted there. Each row that is left without a via takes the one
    that fits the fewest rows. A via that still fits several rows is counted in none, which can only
    overstate the current per cut.
    """
    by_layer = collections.defaultdict(list)
    for number, cut, lower, upper, low_point, high_point in connections:
        by_layer[cut].append((number, low_point, high_point, node_window(tech, lower, dbu), node_window(tech, upper, dbu)))
    size = round(BUCKET_UM * dbu)
    counts = {}
    uncounted = 0
    for cut, rows in by_layer.items():
        buckets = collections.defaultdict(list)
        for row in rows:
            buckets[row[1][0] // size, row[1][1] // size].append(row)
        fits = []
        for x, y, count in vias.get(cut, []):
            numbers = []
            for column in range(x // size - 1, x // size + 2):
                for line in range(y // size - 1, y // size + 2):
                    for number, low_point, high_point, low_window, high_window in buckets.get((column, line), []):
                        if (max(abs(x - low_point[0]), abs(y - low_point[1])) <= low_window and
                                max(abs(x - high_point[0]), abs(y - high_point[1])) <= high_window):
                            numbers.append(number)
            if len(numbers) == 1:
                counts[numbers[0]] = counts.get(numbers[0], 0) + count
            elif numbers:
                fits.append((count, numbers))
        fits.sort(key=lambda fit: len(fit[1]))
        left = []
        for count, numbers in fits:
            empty = [number for number in numbers if number not in counts]
            if empty:
                counts[empty[0]] = count
            else:
                left.append(numbers)
        uncounted += len(left)
        for number, *_ in rows:
            if number not in counts:
                raise CheckError(f"{path}:{number}: no via on {cut} lies within the analysis's node window of the row")
    return counts, uncounted


def check_net(tech, block, name, folder, limits):
    """{layer: worst (ratio, current in mA, density, unit, limit, where, width or cuts)}, {layer without a
    limit: worst (current in mA, where)}, the number of rows and the vias that fit several rows."""
    path = f"{folder}/{name}.current.csv"
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read the segment currents of {name}: {error}")
    shapes, vias = net_geometry(tech, block, name)
    dbu = block.getDbUnitsPerMicron()
    segments = []
    connections = []
    with stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise CheckError(f"{path}: the header is not the drop analysis's")
        for number, row in enumerate(reader, start=2):
            try:
                lower, upper = row[0], row[3]
                start = tuple(round(float(value) * dbu) for value in row[1:3])
                end = tuple(round(float(value) * dbu) for value in row[4:6])
                amperes = abs(float(row[6]))
                if len(row) != 7 or not math.isfinite(amperes):
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read the row {','.join(row)}")
            for layer in (lower, upper):
                if tech.findLayer(layer) is None or tech.findLayer(layer).getType() != "ROUTING":
                    raise CheckError(f"{path}:{number}: {layer} is not a routing layer of the technology LEF")
            if lower == upper:
                segments.append((number, lower, start, end, amperes * 1e3))
                continue
            cut = cut_between(tech, lower, upper)
            if tech.findLayer(lower).getRoutingLevel() > tech.findLayer(upper).getRoutingLevel():
                lower, upper, start, end = upper, lower, end, start
            segments.append((number, cut, start, end, amperes * 1e3))
            if cut in limits:
                connections.append((number, cut, lower, upper, start, end))
    rows = len(segments)
    cuts, uncounted = connection_cuts(tech, dbu, connections, vias, path)

    worst = {}
    unjudged = {}
    for number, layer, start, end, milliamperes in segments:
        where = f"({start[0] / dbu:g}, {start[1] / dbu:g}) to ({end[0] / dbu:g}, {end[1] / dbu:g})"
        if layer not in limits:
            if layer not in unjudged or milliamperes > unjudged[layer][0]:
                unjudged[layer] = (milliamperes, where)
            continue
        if tech.findLayer(layer).getType() == "ROUTING":
            width = shapes[layer].widest(start, end) if layer in shapes else None
            if not width:
                raise CheckError(f"{path}:{number}: no wire of {name} on {layer} holds the segment")
            density = milliamperes / (width / dbu)
            size = f"{width / dbu:g} um wide"
            unit = "mA/um"
        else:
            count = cuts[number]
            density = milliamperes / count
            size = f"{count} cut{'s' * (count > 1)}"
            unit = "mA/cut"
        ratio = density / limits[layer][1]
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, milliamperes, density, unit, limits[layer][1], where, size)
    if not rows:
        raise CheckError(f"{path}: no segment")
    return worst, unjudged, rows, uncounted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    report = open(options.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    try:
        limits = read_limits(options.tech)
        tech, block = read_design(options.tech, options.lef, options.def_path)
        results = {name: check_net(tech, block, name, options.ir, limits) for name in options.nets}
    except CheckError as error:
        say(f"error: {error}")
        say("CURRENT DENSITY FAIL")
        return 1

    say(f"{'net':6} {'layer':6} {'worst':>9} {'size':>12} {'density':>15} {'limit':>15} {'ratio':>6}  segment")
    over = 0
    for name, (worst, unjudged, rows, uncounted) in results.items():
        for layer in sorted([*worst, *unjudged], key=lambda layer: tech.findLayer(layer).getNumber()):
            if layer in unjudged:
                milliamperes, where = unjudged[layer]
                say(f"{name:6} {layer:6} {milliamperes:6.3f} mA  no DC limit in the technology LEF, not judged  {where}")
                continue
            ratio, milliamperes, density, unit, limit, where, size = worst[layer]
            over += ratio > 1
            say(f"{name:6} {layer:6} {milliamperes:6.3f} mA {size:>12} {density:8.3f} {unit:6} {limit:8.3f} {unit:6} "
                f"{ratio:6.3f}  {where}{'  OVER' if ratio > 1 else ''}")
        say(f"{name}: {rows} segments, {uncounted} vias that fit several connections left uncounted")
    say(f"CURRENT DENSITY {'FAIL' if over else 'PASS'}")
    return 1 if over else 0


sys.exit(main())
