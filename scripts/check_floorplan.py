#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design"""

import argparse
import collections
import fnmatch
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import stage_settings as settings  # noqa: E402

KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="placed", default=str(ROOT / "build/flow/place/place.def"))
parser.add_argument("--scan-def", default=str(ROOT / "build/flow/scan/scan.def"))
parser.add_argument("--cell-lef", default=str(KIT / "sky130_fd_sc_hd_merged.lef"))
parser.add_argument("--macro-lef", default=str(ROOT / "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"))
parser.add_argument("--routed", action="store_true",
                    help="the layout is routed and filled: judge utilization on it without its fill cells")
args = parser.parse_args()

setup = settings.read("setup")
floorplan = settings.read("floorplan")
scan = settings.read("scan")
failures = []

# The block's targets: its floorplan settings hold the outline, and its check settings the
# utilization target, the channels' tolerances and the central band's floor
targets = settings.read("floorplan_check")
try:
    utilization = float(targets["utilization_target"])
    tolerance = float(targets["utilization_tolerance"])
    column_tolerance = float(targets["column_channel_tolerance"])
    outer_tolerance = float(targets["outer_channel_tolerance"])
    band_floor = float(targets["band_floor"])
except KeyError as missing:
    sys.exit(f"check: FAIL the floorplan check settings {settings.path('floorplan_check')} lack {missing}")
print(f"check: settings {os.path.relpath(settings.path('floorplan'), ROOT)} and {os.path.relpath(settings.path('floorplan_check'), ROOT)}")


def result(name, ok, detail):
    print(f"check: {'ok  ' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# Cell library: sizes and pin directions
def read_lef(path):
    masters = {}
    for name, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND\s+\1", open(path).read(), re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
        masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins,
                         "block": "CLASS BLOCK" in body}
    return masters


masters = read_lef(args.cell_lef)
masters.update(read_lef(args.macro_lef))


# Placed design
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    unit = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / unit for value in die.groups()]
    design["rows"] = [(float(y) / unit) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)]
    components = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if placed:
            components[name] = (master, int(placed.group(2)) / unit, int(placed.group(3)) / unit, placed.group(4), placed.group(1))
        else:
            components[name] = (master, None, None, None, "UNPLACED")
    design["components"] = components
    pins = {}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET(.*?);", section(text, "PINS"), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\w+)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        pins[name.replace("\\", "")] = (layer.group(1) if layer else None,
                                        int(placed.group(1)) / unit if placed else None,
                                        int(placed.group(2)) / unit if placed else None)
    design["pins"] = pins
    nets = {}
    net_layers = collections.Counter()
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", body):
            net_layers[layer] += 1
    design["nets"] = nets
    design["net_layers"] = net_layers
    design["special"] = section(text, "SPECIALNETS")
    design["vias"] = section(text, "VIAS")
    design["blockages"] = [tuple(int(v) / unit for v in box) for box in
                           re.findall(r"- LAYER met4.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
    return design


def box(component):
    master, x, y, orient, status = component
    size = masters[master]
    if orient in ("W", "E", "FW", "FE"):
        return x, y, x + size["height"], y + size["width"]
    return x, y, x + size["width"], y + size["height"]


placed = read_def(args.placed)
scanned = placed if args.routed else read_def(args.scan_def)
die_left, die_bottom, die_right, die_top = placed["die"]
macro_master = setup["macro_master"]
macros = {name: component for name, component in placed["components"].items() if component[0] == macro_master}
print(f"check: {args.placed}, {len(placed['components'])} instances, {len(macros)} SRAMs")

# Outline: the die that the settings' rows, sites and margins give
site_width, row_height = 0.46, 2.72
want_width = int(floorplan["core_sites"]) * site_width + 2 * float(floorplan["core_margin_x"])
want_height = int(floorplan["core_rows"]) * row_height + 2 * float(floorplan["core_margin_y"])
result("outline", abs(die_right - die_left - want_width) < 0.01 and abs(die_top - die_bottom - want_height) < 0.01,
       f"die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um, settings {want_width:.2f} x {want_height:.2f} um")

# Utilization: cells, taps and macros over the core, after the scan swap or, on a routed
# layout, without its fill cells
rows = scanned["rows"]
core_sites = int(floorplan["core_sites"])
core_rows = int(floorplan["core_rows"])
core_area = core_sites * site_width * core_rows * row_height
if args.routed:
    used = sum(masters[c[0]]["width"] * masters[c[0]]["height"] for c in placed["components"].values()
               if not re.search(r"__fill_\d+$", c[0]))
    percent = 100 * used / core_area
    result("utilization", abs(percent - utilization) <= tolerance,
           f"{percent:.1f}% routed, without fill cells, target {utilization}% +- {tolerance}")
else:
    for label, design in (("after the scan swap", scanned), ("placed", placed)):
        used = sum(masters[c[0]]["width"] * masters[c[0]]["height"] for c in design["components"].values())
        percent = 100 * used / core_area
        if label == "placed":
            print(f"check: info utilization placed: {percent:.1f}% with repair buffers")
        else:
            result("utilization", abs(percent - utilization) <= tolerance,
                   f"{percent:.1f}% {label}, target {utilization}% +- {tolerance}")

# Macros: rows, order, orientation, origin grid and channels
period = float(floorplan["macro_origin_pitch"])
offset = float(floorplan["macro_origin_offset"])
orient_names = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
for row, orient in (("north_row", floorplan["north_orient"]), ("south_row", floorplan["south_orient"])):
    xs, ys = [], []
    for slot in floorplan[row].split():
        found = [name for name in macros if fnmatch.fnmatch(name.replace("\\", ""), f"*{slot}.*")]
        if len(found) != 1:
            result(f"macro {slot}", False, f"{len(found)} SRAMs match")
            continue
        master, x, y, placed_orient, status = macros[found[0]]
        phase = (x - offset) % period
        on_grid = abs(round(x / 0.005) * 0.005 - x) < 1e-6 and abs(round(y / 0.005) * 0.005 - y) < 1e-6
        good = orient_names.get(placed_orient) == orient and min(phase, period - phase) < 1e-6 and on_grid
        result(f"macro {slot}", good, f"{orient_names.get(placed_orient)} at ({x:.3f}, {y:.3f}), x - {offset} mod {period} = {phase:.3f}")
        xs.append(x)
        ys.append(y)
    result(f"{row} order", xs == sorted(xs) and len(set(ys)) == 1, "west to east in data-flow order, one height")
    if len(xs) == 4:
        width = masters[macro_master]["width"]
        gaps = [xs[i + 1] - xs[i] - width for i in range(3)]
        channel = float(floorplan["column_channel"])
        result(f"{row} channels", all(abs(gap - channel) <= column_tolerance for gap in gaps),
               ", ".join(f"{gap:.2f}" for gap in gaps) + f" um, planned {channel} +- {column_tolerance}")
height = masters[macro_master]["height"]
north_y = min(c[2] for n, c in macros.items() if orient_names.get(c[3]) == floorplan["north_orient"])
south_y = max(c[2] for n, c in macros.items() if orient_names.get(c[3]) == floorplan["south_orient"])
core_bottom = float(floorplan["core_margin_y"])
core_top = core_bottom + core_rows * 2.72
outer = float(floorplan["outer_channel"])
result("outer channels", south_y - core_bottom >= outer - outer_tolerance and core_top - north_y - height >= outer - outer_tolerance,
       f"south {south_y - core_bottom:.1f} um, north {core_top - north_y - height:.1f} um, planned {outer}, at least {outer - outer_tolerance}")
band = (south_y + height, north_y)
result("central band", band[1] - band[0] > band_floor, f"{band[1] - band[0]:.1f} um between the macro rows, floor {band_floor}")

# Keep-outs: macro halos, reserved met4 tracks, padding
halo = min(float(floorplan["macro_halo_x"]), float(floorplan["macro_halo_y"]))
macro_boxes = [box(c) for c in macros.values()]
intruders = 0
for name, component in placed["components"].items():
    if component[0] == macro_master or component[1] is None:
        continue
    left, bottom, right, top = box(component)
    for mleft, mbottom, mright, mtop in macro_boxes:
        if left < mright + halo - 1e-6 and right > mleft - halo + 1e-6 and bottom < mtop + halo - 1e-6 and top > mbottom - halo + 1e-6:
            intruders += 1
result("macro halos", intruders == 0, f"{intruders} cells within {halo} um of an SRAM")

reserved_offset = float(floorplan["reserved_offset"])
reserved_pitch = float(floorplan["reserved_pitch"])
half = float(floorplan["reserved_width"]) / 2
access = float(floorplan["reserved_pin_access"])
exempt_from, exempt_to = float(floorplan["reserved_exempt_from"]), float(floorplan["reserved_exempt_to"])


def exempt(left, bottom, right, top):
    for mleft, mbottom, mright, mtop in macro_boxes:
        if left >= mleft and right <= mright and bottom >= mbottom and top <= mtop:
            return True
        if left >= mleft + exempt_from and right <= mleft + exempt_to and bottom >= mbottom - access and top <= mtop + access:
            return True
    return False


def on_reserved(left, right):
    first = int((left - half - reserved_offset) // reserved_pitch)
    for index in range(max(first, 0), first + 3):
        track = reserved_offset + index * reserved_pitch
        if left < track + half and right > track - half:
            return track
    return None


unit = placed["units"]
via_extent = {}
for name, body in re.findall(r"^\s*- (\S+)(.*?);", placed["vias"], re.M | re.S):
    cut = re.search(r"CUTSIZE (\d+) (\d+)", body)
    layers = re.search(r"LAYERS (\w+) \w+ (\w+)", body)
    spacing = re.search(r"CUTSPACING (\d+) (\d+)", body)
    enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body)
    rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
    if not (cut and layers and enclosure):
        continue
    columns = int(rowcol.group(2)) if rowcol else 1
    span = columns * int(cut.group(1)) + (columns - 1) * (int(spacing.group(1)) if spacing else 0)
    if layers.group(1) == "met4":
        via_extent[name] = (span + 2 * int(enclosure.group(1))) / unit / 2
    elif layers.group(2) == "met4":
        via_extent[name] = (span + 2 * int(enclosure.group(3))) / unit / 2
shapes = 0
offenders = []
for layer, width, x1, y1, rest in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) (\( \S+ \S+ (?:-?\d+ )?\)|\S+)", placed["special"]):
    x1, y1 = int(x1) / unit, int(y1) / unit
    if rest.startswith("("):
        point = rest.strip("() ").split()
        x2 = x1 if point[0] == "*" else int(point[0]) / unit
        y2 = y1 if point[1] == "*" else int(point[1]) / unit
        if layer != "met4":
            continue
        w = int(width) / unit / 2
        shape = (min(x1, x2) - (w if x1 == x2 else 0), min(y1, y2) - (w if y1 == y2 else 0),
                 max(x1, x2) + (w if x1 == x2 else 0), max(y1, y2) + (w if y1 == y2 else 0))
    elif rest in via_extent:
        w = via_extent[rest]
        shape = (x1 - w, y1 - w, x1 + w, y1 + w)
    else:
        continue
    shapes += 1
    track = on_reserved(shape[0], shape[2])
    if track is not None and not exempt(*shape):
        offenders.append((track, shape))
result("reserved met4 tracks, grid", not offenders,
       f"{len(offenders)} of {shapes} met4 grid shapes on a reserved track" +
       (f", first at x = {offenders[0][0]:.2f} um" if offenders else ""))

covered = collections.defaultdict(float)
for left, bottom, right, top in placed["blockages"]:
    track = on_reserved(left, right)
    if track is not None and right - left <= 2 * half + 1e-6:
        covered[round(track, 3)] += top - bottom
missing = 0
tracks = 0
track = reserved_offset
while track < die_right:
    expected = die_top - die_bottom
    for mleft, mbottom, mright, mtop in macro_boxes:
        if mleft <= track <= mright:
            extra = access if mleft + exempt_from <= track <= mleft + exempt_to else 0.0
            expected -= (mtop - mbottom) + 2 * extra
    if covered[round(track, 3)] < expected - 0.01:
        missing += 1
    tracks += 1
    track += reserved_pitch
result("reserved met4 tracks, blockages", missing == 0, f"{tracks - missing} of {tracks} tracks blocked outside the SRAMs")


def signal_pins(master):
    return sum(1 for direction, use in masters[master]["pins"].values() if use not in ("POWER", "GROUND"))


# Fill, decap and tap cells may stand in the padding, so they are no neighbours
by_row = collections.defaultdict(list)
for name, component in placed["components"].items():
    master, x, y = component[0], component[1], component[2]
    if x is None or masters[master]["block"] or re.search(r"__(fill|decap|tap)", master):
        continue
    by_row[round(y, 3)].append((x, x + masters[master]["width"], master, name))
padded = 0
tight = []
for cells in by_row.values():
    cells.sort()
    for index, (left, right, master, name) in enumerate(cells):
        if signal_pins(master) < 6 and "__conb_" not in master:
            continue
        padded += 1
        before = cells[index - 1][1] if index > 0 else -1e9
        after = cells[index + 1][0] if index + 1 < len(cells) else 1e9
        if left - before < 0.46 - 1e-6 or after - right < 0.46 - 1e-6:
            tight.append(name)
result("padding", not tight, f"{len(tight)} of {padded} cells with six or more signal pins closer than one site to a neighbour"
       + (f", such as {tight[0]}" if tight else ""))

# SRAM read data: each dout1 pin drives one register within 100 um
macro_pins = {}
for pin_name, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", open(args.macro_lef).read(), re.S):
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)
    if rect:
        macro_pins[pin_name] = [float(value) for value in rect.groups()]
far, reads = [], 0
for net, connections in placed["nets"].items():
    sources = [(instance, pin) for instance, pin in connections if pin.startswith("dout1[") and instance in macros]
    if not sources:
        continue
    reads += 1
    instance, pin = sources[0]
    master, x, y, orient, status = macros[instance]
    left, bottom, right, top = macro_pins[pin]
    pin_x = x + (left + right) / 2
    pin_y = y + ((bottom + top) / 2 if orient == "N" else height - (bottom + top) / 2)
    others = [(i, p) for i, p in connections if i != instance]
    load = placed["components"].get(others[0][0]) if len(others) == 1 else None
    if load is None or others[0][1] != "D":
        far.append(f"{instance}/{pin} drives {len(others)} pins")
    elif abs(load[1] - pin_x) + abs(load[2] - pin_y) > 100:
        far.append(f"{instance}/{pin} is {abs(load[1] - pin_x) + abs(load[2] - pin_y):.0f} um from its register")
result("SRAM read registers", reads == 32 * len(macros) and not far,
       f"{reads - len(far)} of {32 * len(macros)} dout1 pins drive one register within 100 um" + (f", {far[0]}" if far else ""))

# Pins by side and layer
sides = {"west": [], "east": [], "south": [], "north": []}
for name, (layer, x, y) in placed["pins"].items():
    if x is None:
        continue
    side = "west" if x <= die_left + 1 else "east" if x >= die_right - 1 else "south" if y <= die_bottom + 1 else "north"
    sides[side].append((name, layer, x, y))


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def expect(side, patterns, layer, low=None, high=None):
    names = [pin for pin in placed["pins"] if any(matches(pin, p) for p in patterns)]
    there = {name: (pin_layer, x, y) for name, pin_layer, x, y in sides[side]}
    wrong = [n for n in names if n not in there or there[n][0] != layer]
    if low is not None:
        wrong += [n for n in names if n in there and not low <= there[n][2] <= high]
    result(f"pins {side}", bool(names) and not wrong, f"{len(names) - len(wrong)} of {len(names)} on {layer}"
           + (f", first wrong {wrong[0]}" if wrong else ""))


expect("west", floorplan["west_pins"].split(), floorplan["edge_pin_layer"], *band)
expect("east", floorplan["east_pins"].split(), floorplan["edge_pin_layer"], *band)
expect("south", floorplan["south_core_pins"].split() + floorplan["south_fe_pins"].split(), floorplan["south_pin_layer"])
result("pins north", not sides["north"], f"{len(sides['north'])} pins on the north edge")

# Scan chains: trace each from scan_in to scan_out
pin_net = {}
for net, connections in placed["nets"].items():
    for instance, pin in connections:
        pin_net[(instance, pin)] = net
loads = collections.defaultdict(list)
driver = {}
for net, connections in placed["nets"].items():
    for instance, pin in connections:
        if instance == "PIN":
            direction = "INPUT"
            continue
        master = placed["components"][instance][0]
        direction = masters[master]["pins"].get(pin, ("INPUT", ""))[0]
        if direction == "OUTPUT":
            driver[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))


def clock_of(net, depth=0):
    if ("PIN", net) in [(i, p) for i, p in placed["nets"].get(net, [])] or depth > 20:
        return net
    for instance, pin in placed["nets"].get(net, []):
        if instance == "PIN":
            return pin
    if net not in driver:
        return None
    instance, pin = driver[net]
    for source in ("CLK", "A"):
        if (instance, source) in pin_net:
            return clock_of(pin_net[(instance, source)], depth + 1)
    return None


first_stage = scan["first_stage_pattern"]
lengths = {}
chains_ok = True
for number in scan["fe_chains"].split() + scan["core_chains"].split():
    net = None
    for candidate, connections in placed["nets"].items():
        if ("PIN", f"scan_in[{number}]") in connections or ("PIN", f"scan_in\\[{number}\\]") in connections:
            net = candidate
    chain = []
    seen = set()
    ends = False
    while net is not None:
        # Follow the buffers and inverter pairs that repair put on the chain, up to the next
        # scan input or the port
        step, frontier, ends = [], [(net, 0)], False
        while frontier:
            current, inverted = frontier.pop()
            if not inverted and ("PIN", f"scan_out[{number}]") in placed["nets"].get(current, []):
                ends = True
            for instance, pin in loads[current]:
                master = placed["components"][instance][0]
                if pin == "SCD" and not inverted and instance not in seen:
                    step.append(instance)
                elif pin == "A" and re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", master) and (instance, "X") in pin_net:
                    frontier.append((pin_net[(instance, "X")], inverted))
                elif pin == "A" and re.search(r"__(inv|clkinv|clkinvlp|bufinv)_", master) and (instance, "Y") in pin_net:
                    frontier.append((pin_net[(instance, "Y")], 1 - inverted))
        if len(step) != 1:
            break
        seen.add(step[0])
        chain.append(step[0])
        net = pin_net.get((step[0], "Q"))
    clock = scan["fe_clock_port"] if number in scan["fe_chains"].split() else scan["core_clock_port"]
    clocks = {clock_of(pin_net.get((i, "CLK"))) for i in chain}
    last_ok = bool(chain) and not fnmatch.fnmatch(chain[-1].replace("\\", ""), first_stage)
    good = bool(chain) and ends and clocks == {clock} and last_ok
    chains_ok &= good
    lengths[number] = len(chain)
    result(f"scan chain {number}", good, f"{len(chain)} flops on {', '.join(sorted(str(c) for c in clocks))}, "
           f"{'reaches' if ends else 'does not reach'} scan_out[{number}], last {chain[-1] if chain else 'none'}")
flops = sum(1 for c in placed["components"].values() if "SCD" in masters[c[0]]["pins"])
result("scan coverage", sum(lengths.values()) == flops, f"{sum(lengths.values())} of {flops} scan flops on a chain")
core_lengths = [lengths[n] for n in scan["core_chains"].split() if lengths.get(n)]
spread = max(core_lengths) / min(core_lengths) - 1 if core_lengths else 1
result("scan balance", spread <= float(scan["chain_balance"]) <= 0.10,
       f"clk_core chains {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops, {100 * spread:.1f}% apart")

# Routing layers: signals on met1 to met4, supplies alone above
allowed = {"met1", "met2", "met3", "met4", "li1"}
result("signal layers setting", setup["signal_layers"] == "met1-met4", f"signal_layers {setup['signal_layers']}")
above = sum(count for layer, count in placed["net_layers"].items() if layer not in allowed)
pins_above = [name for name, (layer, x, y) in placed["pins"].items() if layer not in allowed]
result("signal layers", above == 0 and not pins_above, f"{above} signal wires and {len(pins_above)} pins above met4")

print(f"check: {'FAILED ' + ', '.join(failures) if failures else 'all targets met'}")
sys.exit(1 if failures else 0)
