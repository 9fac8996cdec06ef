#!/usr/bin/env python3
"""Product rules on a routed layout"""

# Runs in OpenROAD's Python, which reads the DEF with the kit's LEF:
#   openroad -python -exit scripts/check_rules.py --def LAYOUT.def

import argparse
import collections
import os
import pathlib
import re
import runpy
import sys
import time

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import liberty  # noqa: E402
import stage_settings as settings  # noqa: E402

KIT_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"
SLOW_LIB = (pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
            / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--tech-lef", default=str(KIT_LEF / "sky130_fd_sc_hd.tlef"))
parser.add_argument("--cell-lef", default=str(KIT_LEF / "sky130_fd_sc_hd_merged.lef"))
parser.add_argument("--macro-lef", default=str(ROOT / "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"))
parser.add_argument("--lib", default=str(SLOW_LIB))
parser.add_argument("--report", help="write every offending shape and cell here")
args = parser.parse_args()

started = time.time()
floorplan = settings.read("floorplan")
scan = settings.read("scan")
details = []


def fail(message):
    print(f"rules: FAIL {message}")
    sys.exit(1)


def elapsed():
    return f"{time.time() - started:.0f} s"


# Read the layout
for path in (args.tech_lef, args.cell_lef, args.macro_lef, args.layout, args.lib):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
with open(args.layout, "rb") as layout:
    layout.seek(max(0, os.path.getsize(args.layout) - 200))
    if b"END DESIGN" not in layout.read():
        fail(f"{args.layout} is cut short: it does not end with END DESIGN")
db = odb.dbDatabase.create()
for path in (args.tech_lef, args.cell_lef, args.macro_lef):
    odb.read_lef(db, path)
chip = odb.read_def(db.getTech(), args.layout)
if chip is None or chip.getBlock() is None:
    fail(f"{args.layout} did not read")
block = chip.getBlock()
insts = list(block.getInsts())
nets = list(block.getNets())
if not insts or not nets:
    fail(f"{args.layout} has {len(insts)} instances and {len(nets)} nets")
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
macros = [inst.getBBox() for inst in insts if inst.getMaster().isBlock()]
macro_boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in macros]
routed = [net for net in nets if net.getWire() is not None]
print(f"rules: {args.layout}: {len(insts)} instances, {len(macros)} macros, {len(nets)} nets, "
      f"{len(routed)} with routed wires ({elapsed()})")


def dbu(microns):
    return int(round(float(microns) * scale))


def shapes(net):
    """Yield (kind, layer name, box) for every wire segment and via of a net's routing."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "ROUTING":
                        yield "via", layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            else:
                yield "wire", shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# Reserved met4 tracks
layer_name = floorplan["reserved_layer"]
track_first = die.xMin() + dbu(floorplan["reserved_offset"])
track_pitch = dbu(floorplan["reserved_pitch"])
track_half = dbu(floorplan["reserved_width"]) // 2
access = dbu(floorplan["reserved_pin_access"])
exempt_from = dbu(floorplan["reserved_exempt_from"])
exempt_to = dbu(floorplan["reserved_exempt_to"])


def reserved_track(left, right):
    """Return the centre of a reserved track that the span overlaps, or None."""
    index = max(0, (left - track_half - track_first) // track_pitch)
    while True:
        centre = track_first + index * track_pitch
        if centre - track_half >= right:
            return None
        if centre + track_half > left:
            return centre
        index += 1


def exempt(left, bottom, right, top):
    for mleft, mbottom, mright, mtop in macro_boxes:
        if left >= mleft and right <= mright and bottom >= mbottom and top <= mtop:
            return True
        if (left >= mleft + exempt_from and right <= mleft + exempt_to
                and bottom >= mbottom - access and top <= mtop + access):
            return True
    return False


def where(box):
    return f"({box[0] / scale:.3f}, {box[1] / scale:.3f}) to ({box[2] / scale:.3f}, {box[3] / scale:.3f})"


track_count = (die.xMax() - track_first) // track_pitch + 1
print(f"rules: reserved {layer_name} tracks: {track_count} tracks at x = {floorplan['reserved_offset']} + "
      f"{floorplan['reserved_pitch']} i um, {floorplan['reserved_width']} um wide")
judged = collections.Counter()
offending = collections.Counter()
for net in nets:
    for kind, layer, box in shapes(net):
        if layer != layer_name:
            continue
        judged[kind] += 1
        centre = reserved_track(box[0], box[2])
        if centre is not None and not exempt(*box):
            offending[kind] += 1
            details.append(f"track {kind} {net.getName()} {layer} {where(box)} on x = {centre / scale:.2f}")
    for wire in net.getSWires():
        for item in wire.getWires():
            if item.isVia():
                via = item.getTechVia() or item.getBlockVia()
                x, y = item.getViaXY()
                boxes = [(x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax())
                         for b in via.getBoxes() if b.getTechLayer().getName() == layer_name]
            elif item.getTechLayer().getName() == layer_name:
                boxes = [(item.xMin(), item.yMin(), item.xMax(), item.yMax())]
            else:
                boxes = []
            for box in boxes:
                judged["strap"] += 1
                centre = reserved_track(box[0], box[2])
                if centre is not None and not exempt(*box):
                    offending["strap"] += 1
                    details.append(f"track strap {net.getName()} {layer_name} {where(box)} on x = {centre / scale:.2f}")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() != layer_name:
                continue
            judged["pin"] += 1
            shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            centre = reserved_track(shape[0], shape[2])
            if centre is not None and not exempt(*shape):
                offending["pin"] += 1
                details.append(f"track pin {bterm.getName()} {where(shape)} on x = {centre / scale:.2f}")
for kind in ("wire", "via", "strap", "pin"):
    print(f"rules: reserved tracks, {kind}s: {offending[kind]} of {judged[kind]} {layer_name} shapes on a reserved track")
track_violations = sum(offending.values())
print(f"rules: reserved tracks done ({elapsed()})")


# Clock trunks: trace each clock from its port through buffers, inverters and clock gates. A
# net that feeds a buffer, an inverter or a gate's clock pin is a trunk, as in the flow.
corners = settings.read("corners")
tree_master = re.compile(corners["tree_cell_pattern"])
gate_master = re.compile(corners["clock_gate_pattern"])
gate_pin = corners["clock_gate_pin"]
sink_pins = set(corners["clock_sink_pins"].split())
clock_ports = [scan["core_clock_port"], scan["fe_clock_port"]]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


trunk_nets = []
mixed_nets = set()
leaf_nets = 0
tree_cells = 0
for port in clock_ports:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no net on clock port {port}")
    pending = [bterm.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        trunk = False
        feeds_gate = False
        feeds_sink = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            buffer = tree_master.search(master) is not None
            gate = gate_master.search(master) is not None and pin == gate_pin
            feeds_gate = feeds_gate or gate
            feeds_sink = feeds_sink or (not buffer and not gate and pin in sink_pins)
            if buffer or gate:
                trunk = True
                tree_cells += buffer
                following = output_net(iterm.getInst())
                if following is not None:
                    pending.append(following)
        if trunk:
            trunk_nets.append(net)
        else:
            leaf_nets += 1
        if feeds_gate and feeds_sink:
            mixed_nets.add(net.getName())
print(f"rules: clock trunks: {len(trunk_nets)} trunk nets and {leaf_nets} leaf nets from "
      f"{', '.join(clock_ports)}, {tree_cells} buffers and inverters")

allowed = {"met3", "met4"}
pin_reach = dbu(2.0)
trunk_segments = 0
trunk_offending = collections.Counter()
mixed_offending = set()
unrouted_trunks = []
for net in trunk_nets:
    pins = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pins.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                pins.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if net.getWire() is None:
        unrouted_trunks.append(net.getName())
        continue
    for kind, layer, box in shapes(net):
        trunk_segments += 1
        if layer in allowed:
            continue
        near = any(box[0] >= left - pin_reach and box[1] >= bottom - pin_reach and box[2] <= right + pin_reach
                   and box[3] <= top + pin_reach for left, bottom, right, top in pins)
        if not near:
            trunk_offending[kind] += 1
            details.append(f"trunk {kind} {net.getName()} {layer} {where(box)}")
            if net.getName() in mixed_nets:
                mixed_offending.add(net.getName())
trunk_violations = sum(trunk_offending.values())
print(f"rules: clock trunks: {trunk_offending['wire']} wire segments and {trunk_offending['via']} vias below met3 "
      f"away from pins, of {trunk_segments} trunk shapes; {len(unrouted_trunks)} trunk nets without wires")

# Mixed nets feed a gate's clock pin and register or SRAM clock pins at once. They are trunks,
# so each of their shapes away from pins must be on met3 or met4 like any other trunk's.
print(f"rules: clock trunks: {len(mixed_nets)} mixed nets (a clock gate and register or SRAM clock pins), "
      f"{len(mixed_offending)} of them off met3 and met4 away from pins")
print(f"rules: clock trunks done ({elapsed()})")


# Padding: cells with six or more signal pins, from the Liberty and the flow's padding table.
# The table runs as the flow runs it, writing nowhere.
argv = sys.argv
sys.argv = ["padding.py", "--lib", args.lib, "--out", os.devnull]
table = runpy.run_path(str(ROOT / "flow/padding.py"))
sys.argv = argv
padded = {}
for (rule, left, right), names in table["chosen"].items():
    for name in names:
        padded[name] = (left, right)
dense = {name for name, cell in table["cells"].items()
         if liberty.signal_pins(cell) >= 6 and not re.search(r"__(fill|decap|tap|diode)", name)}
unpadded = sorted(name for name in dense if min(padded.get(name, (0, 0))) < 1)
if unpadded:
    fail(f"the flow's padding table leaves out {len(unpadded)} cells with six or more signal pins, such as {unpadded[0]}")

site_width = None
for row in block.getRows():
    site_width = row.getSite().getWidth()
    break
if site_width is None:
    fail(f"{args.layout} has no rows")


def is_neighbour(master):
    """Fill, decap and tap cells have no signal pin and may stand in the padding."""
    return any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())


by_row = collections.defaultdict(list)
for inst in insts:
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    by_row[box.yMin()].append((box.xMin(), box.xMax(), master.getName() in dense, is_neighbour(master), inst.getName()))
checked = 0
tight = 0
for row_y, cells in by_row.items():
    cells.sort()
    neighbours = [cell for cell in cells if cell[3]]
    for index, (left, right, dense_cell, neighbour, name) in enumerate(neighbours):
        if not dense_cell:
            continue
        checked += 1
        before = neighbours[index - 1][1] if index > 0 else None
        after = neighbours[index + 1][0] if index + 1 < len(neighbours) else None
        if (before is not None and left - before < site_width) or (after is not None and after - right < site_width):
            tight += 1
            details.append(f"padding {name} at ({left / scale:.2f}, {row_y / scale:.2f})")
print(f"rules: padding: {tight} of {checked} cells with six or more signal pins closer than one site to a neighbour "
      f"({len(dense)} such cells in the library)")
print(f"rules: padding done ({elapsed()})")

if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(details) + ("\n" if details else ""))
for line in details[:10]:
    print(f"rules:   {line}")
if len(details) > 10:
    print(f"rules:   and {len(details) - 10} more")

# Verdict: a rule with nothing to judge on wires fails, because only a routed layout can pass
not_judged = []
if not routed:
    not_judged.append("reserved tracks on signal wires (no routed wires)")
if unrouted_trunks:
    not_judged.append(f"clock trunks ({len(unrouted_trunks)} of {len(trunk_nets)} trunk nets have no wires)")
if not trunk_nets:
    not_judged.append("clock trunks (no trunk net found)")
if tree_cells == 0:
    not_judged.append("clock trunks (no clock tree: no buffer between the clock ports and the sinks)")
summary = (f"reserved tracks {track_violations}, clock trunks {trunk_violations}, padding {tight} violations "
           f"in {args.layout}")
if not_judged:
    print(f"rules: not judged: {'; '.join(not_judged)}")
if track_violations or trunk_violations or tight or not_judged:
    print(f"rules: FAIL {summary}" + (", some rules not judged" if not_judged else ""))
    sys.exit(1)
print(f"rules: {summary}")
