#!/usr/bin/env python3
"""Current density in the supply grid"""

# Runs in OpenROAD's Python, which reads the DEF with the kit's LEF:
#   openroad -python -exit scripts/check_current_density.py --def LAYOUT.def --ir IR_FOLDER

import argparse
import bisect
import collections
import csv
import os
import pathlib
import re
import sys
import time

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import stage_settings as settings  # noqa: E402

KIT_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--ir", required=True, help="folder of the sign-off IR run, with NET.current.csv")
parser.add_argument("--tech-lef", default=str(KIT_LEF / "sky130_fd_sc_hd.tlef"),
                    help="technology LEF that gives the layers and their DCCURRENTDENSITY")
parser.add_argument("--cell-lef", default=str(KIT_LEF / "sky130_fd_sc_hd_merged.lef"))
parser.add_argument("--macro-lef", default=str(ROOT / "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"))
parser.add_argument("--current", action="append", default=[], metavar="NET=FILE",
                    help="current file of one net in place of the one in the IR folder")
parser.add_argument("--report", help="write the worst segments of each layer here")
args = parser.parse_args()

started = time.time()
setup = settings.read("setup")
nets = [setup["power_net"], setup["ground_net"]]
report = []


def fail(message):
    print(f"current: FAIL {message}")
    sys.exit(1)


def say(line):
    print(f"current: {line}", flush=True)
    report.append(line)


# Read the limits. A routing layer's value is in mA per um of width and a cut layer's in mA per
# cut, as the kit's comments state. A table or any other form of the statement is not read.
try:
    tech_text = pathlib.Path(args.tech_lef).read_text()
except OSError as error:
    fail(f"cannot read the technology LEF: {error}")
limits = {}
kinds = {}
for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", tech_text, re.S | re.M):
    kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
    kinds[name] = kind.group(1) if kind else ""
    statements = re.findall(r"^\s*DCCURRENTDENSITY\b([^;]*);", body, re.M)
    if not statements:
        continue
    value = re.fullmatch(r"\s*AVERAGE\s+([\d.]+)\s*", statements[0])
    if len(statements) > 1 or value is None:
        fail(f"{args.tech_lef}: layer {name} states DCCURRENTDENSITY in a form this check does not read: "
             f"'{statements[0].strip()}'")
    limits[name] = float(value.group(1))
if not limits:
    fail(f"{args.tech_lef} states no DCCURRENTDENSITY, so there is nothing to judge against")
say(f"limits from {args.tech_lef}: " + ", ".join(
    f"{name} {value} mA/{'cut' if kinds[name] == 'CUT' else 'um'}" for name, value in limits.items()))

# Read the layout
for path in (args.cell_lef, args.macro_lef, args.layout):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
db = odb.dbDatabase.create()
for path in (args.tech_lef, args.cell_lef, args.macro_lef):
    odb.read_lef(db, path)
chip = odb.read_def(db.getTech(), args.layout)
if chip is None or chip.getBlock() is None:
    fail(f"{args.layout} did not read")
block = chip.getBlock()
tech = db.getTech()
scale = block.getDbUnitsPerMicron()
say(f"layout {args.layout} ({time.time() - started:.0f} s)")

# Bins of the grid's metal, for the width across a segment
BIN = 10 * scale
WINDOW = 50 * scale


class Metal:
    """The rectangles of one net on one layer, binned by place."""

    def __init__(self):
        self.boxes = []
        self.bins = collections.defaultdict(list)

    def add(self, x0, y0, x1, y1):
        index = len(self.boxes)
        self.boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        for column in range(min(x0, x1) // BIN, max(x0, x1) // BIN + 1):
            for row in range(min(y0, y1) // BIN, max(y0, y1) // BIN + 1):
                self.bins[column, row].append(index)

    def across(self, x, y, vertical_cut):
        """Width of the metal through (x, y), measured along y for a horizontal segment (a
        vertical cut) and along x for a vertical one; 0 where the point has no metal."""
        found = set()
        if vertical_cut:
            for row in range((y - WINDOW) // BIN, (y + WINDOW) // BIN + 1):
                found.update(self.bins.get((x // BIN, row), ()))
            spans = sorted((box[1], box[3]) for box in map(self.boxes.__getitem__, found) if box[0] <= x <= box[2])
            at = y
        else:
            for column in range((x - WINDOW) // BIN, (x + WINDOW) // BIN + 1):
                found.update(self.bins.get((column, y // BIN), ()))
            spans = sorted((box[0], box[2]) for box in map(self.boxes.__getitem__, found) if box[1] <= y <= box[3])
            at = x
        low = high = None
        for start, end in spans:
            if high is not None and start > high:
                if low <= at <= high:
                    break
                low = high = None
            if low is None:
                low, high = start, end
            else:
                high = max(high, end)
        if low is None or not low <= at <= high:
            return 0
        return high - low


def via_cuts(via):
    cuts = [box for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
    return cuts[0].getTechLayer().getName() if cuts else None, len(cuts)


def gather(net):
    """Metal by layer and vias by (cut layer, x, y) of a supply net: its own wires and vias,
    its block pins and the supply pins of the macros on it."""
    metal = collections.defaultdict(Metal)
    vias = collections.Counter()
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                layer, cuts = via_cuts(via)
                vias[layer, x, y] += cuts
                for part in via.getBoxes():
                    if part.getTechLayer().getType() == "ROUTING":
                        metal[part.getTechLayer().getName()].add(x + part.xMin(), y + part.yMin(),
                                                                 x + part.xMax(), y + part.yMax())
            else:
                metal[box.getTechLayer().getName()].add(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                metal[box.getTechLayer().getName()].add(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().isBlock():
            continue
        transform = inst.getTransform()
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getType() != "ROUTING":
                    continue
                first = odb.Point(box.xMin(), box.yMin())
                second = odb.Point(box.xMax(), box.yMax())
                transform.apply(first)
                transform.apply(second)
                metal[box.getTechLayer().getName()].add(first.x(), first.y(), second.x(), second.y())
    return metal, vias


# Judge each segment of each net
folder = pathlib.Path(args.ir)
given = dict(item.split("=", 1) for item in args.current)
worst = {}
totals = collections.Counter()
for name in nets:
    net = block.findNet(name)
    if net is None:
        fail(f"{args.layout} has no net {name}")
    metal, vias = gather(net)
    say(f"{name}: {sum(len(layer.boxes) for layer in metal.values())} rectangles of metal and {len(vias)} vias "
        f"in the layout ({time.time() - started:.0f} s)")

    path = pathlib.Path(given.get(name, folder / f"{name}.current.csv"))
    try:
        source = open(path, newline="")
    except OSError as error:
        fail(f"cannot read the currents of {name}: {error}")
    rows = csv.reader(source)
    if next(rows, None) != HEADER:
        fail(f"{path}: the first line is not the current file's header")
    counts = collections.Counter()
    unjudged = collections.Counter()
    matched = collections.Counter()
    for number, row in enumerate(rows, start=2):
        try:
            if len(row) != 7:
                raise ValueError
            low_name, high_name = row[0], row[3]
            x0, y0, x1, y1 = (round(float(row[column]) * scale) for column in (1, 2, 4, 5))
            amperes = abs(float(row[6]))
        except ValueError:
            fail(f"{path} line {number}: unreadable '{','.join(row)}'")
        low = tech.findLayer(low_name)
        high = tech.findLayer(high_name)
        if low is None or high is None:
            fail(f"{path} line {number}: no layer {low_name if low is None else high_name} in the technology LEF")

        # A via: the solver merges nodes along each wire, so a via's two nodes can move along their
        # own layers. The cut then lies where the vertical layer's node meets the horizontal one's.
        if low_name != high_name:
            layer = low.getUpperLayer()
            if layer is None or layer.getUpperLayer() != high:
                fail(f"{path} line {number}: {low_name} and {high_name} are not joined by one cut layer")
            cut = layer.getName()
            crossing = (x0 if low.getDirection() == "VERTICAL" else x1, y0 if low.getDirection() == "HORIZONTAL" else y1)
            place = next(((cut, *point) for point in ((x0, y0), (x1, y1), crossing) if (cut, *point) in vias), None)
            if place is None:
                unjudged[cut] += 1
                continue
            matched[place] += 1
            amount = vias[place]
            where = (place[1], place[2])
            unit = "cut"
        else:
            layer = low
            cut = low_name
            if (x0 != x1) == (y0 != y1):
                fail(f"{path} line {number}: a {low_name} segment that is neither horizontal nor vertical")
            horizontal = y0 == y1
            samples = [(x0 + (x1 - x0) * part // 4, y0 + (y1 - y0) * part // 4) for part in (1, 2, 3)]
            widths = [metal[cut].across(x, y, horizontal) for x, y in samples]
            if min(widths) == 0:
                unjudged[cut] += 1
                continue
            amount = min(widths) / scale
            where = samples[1]
            unit = "um"

        # Density against the layer's limit
        if cut not in limits:
            fail(f"{path} line {number}: {cut} carries current but the technology LEF gives it no limit")
        density = amperes * 1000 / amount
        ratio = density / limits[cut]
        counts[cut] += 1
        totals[cut] += 1
        if cut not in worst or ratio > worst[cut][0]:
            worst[cut] = (ratio, density, amperes * 1000, amount, unit, name, where)
    source.close()

    shared = sum(1 for uses in matched.values() if uses > 1)
    say(f"{name}: {sum(counts.values())} segments judged from {path}" +
        (f", {shared} vias met by more than one segment" if shared else "") + f" ({time.time() - started:.0f} s)")
    if unjudged:
        fail(f"{name}: segments with no via or metal of the layout under them, so not judged: " +
             ", ".join(f"{layer} {count}" for layer, count in sorted(unjudged.items())))

# Worst segment of each layer, in the stack's order
if not worst:
    fail("no segment was judged")
over = []
say(f"{'layer':6} {'segments':>9} {'current mA':>11} {'width or cuts':>14} {'density':>14} {'limit':>13} {'ratio':>6}")
for layer in (layer.getName() for layer in tech.getLayers()):
    if layer not in worst:
        continue
    ratio, density, milliamperes, amount, unit, name, where = worst[layer]
    size = f"{int(amount)} cuts" if unit == "cut" else f"{amount:.3f} um"
    say(f"{layer:6} {totals[layer]:9d} {milliamperes:11.4f} {size:>14} {density:9.4f} mA/{unit:3} "
        f"{limits[layer]:6.2f} mA/{unit:3} {ratio:6.3f}   {name} at ({where[0] / scale:.2f}, {where[1] / scale:.2f})")
    if ratio > 1.0:
        over.append(f"{layer} {ratio:.3f}")
missing = [layer for layer in limits if layer not in worst]
if missing:
    say(f"no supply segment on {', '.join(missing)}")
if args.report:
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
if over:
    fail(f"current density above the technology LEF's limit on {', '.join(over)}")
top = max(worst, key=lambda layer: worst[layer][0])
say(f"PASS worst ratio {worst[top][0]:.3f} on {top} ({time.time() - started:.0f} s)")
