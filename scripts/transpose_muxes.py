#!/usr/bin/env python3
"""FFT transpose multiplexers in a layout"""

import argparse
import collections
import functools
import math
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"
ENGINES = ("u_analysis_fft.u_engine", "u_synthesis_fft.u_engine")
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|bufinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
MUX = re.compile(r"__mux\d")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
BUFFER_LEVELS = 2
PADDED_PINS = 6

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--cell-lef", default=str(KIT / "sky130_fd_sc_hd_merged.lef"))
parser.add_argument("--macro-lef", default=str(ROOT / "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"))
parser.add_argument("--congestion", help="the router's congestion report; an empty file means no congested edge")
parser.add_argument("--margin", type=float, default=20.0, help="growth of the multiplexers' box for congestion, um")
args = parser.parse_args()


def fail(message):
    print(f"transpose: FAIL {message}")
    sys.exit(1)


# Read the libraries
def read_lef(path):
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
    masters = {}
    for name, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND\s+\1", open(path).read(), re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
        masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                         "pins": pins, "block": bool(re.search(r"CLASS BLOCK", body))}
    if not masters:
        fail(f"no MACRO in {path}")
    return masters


print(f"transpose: reading {args.cell_lef} and {args.macro_lef}")
masters = read_lef(args.cell_lef)
macro_masters = {name for name, master in read_lef(args.macro_lef).items() if master["block"]}
masters.update(read_lef(args.macro_lef))
if not macro_masters:
    fail(f"no CLASS BLOCK macro in {args.macro_lef}")


@functools.lru_cache(maxsize=None)
def signal_pins(master, direction=None):
    return tuple(pin for pin, (pin_direction, use) in masters[master]["pins"].items()
            if use not in ("POWER", "GROUND") and (direction is None or pin_direction == direction))


# Read the layout
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        fail(f"{args.layout} has no {name} section")
    return match.group(1)


if not os.path.isfile(args.layout):
    fail(f"no DEF {args.layout}")
print(f"transpose: reading {args.layout}")
text = open(args.layout).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not units or not die:
    fail(f"{args.layout} has no UNITS or DIEAREA")
unit = int(units.group(1))

components = {}
for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
    placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
    if master not in masters:
        fail(f"master {master} of {name} is in neither LEF")
    if placed:
        components[name] = (master, int(placed.group(1)) / unit, int(placed.group(2)) / unit, placed.group(3))
    else:
        components[name] = (master, None, None, None)

net_of = {}
loads = collections.defaultdict(list)
for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", body)[0]):
        if instance == "PIN" or instance not in components:
            continue
        net_of[(instance, pin)] = name
        if pin in signal_pins(components[instance][0], "INPUT"):
            loads[name].append(instance)
print(f"transpose: {len(components)} instances, {len(loads)} nets with loads")


def box(name):
    master, x, y, orient = components[name]
    width, height = masters[master]["width"], masters[master]["height"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(name):
    left, bottom, right, top = box(name)
    return (left + right) / 2, (bottom + top) / 2


def distance_to_box(point, rectangle):
    x, y = point
    left, bottom, right, top = rectangle
    dx = max(left - x, 0, x - right)
    dy = max(bottom - y, 0, y - top)
    if dx == 0 and dy == 0:
        return -min(x - left, right - x, y - bottom, top - y)
    return math.hypot(dx, dy)


# Find the SRAMs and the column channels between neighbours of a row
srams = sorted((name for name, component in components.items() if component[0] in macro_masters),
               key=lambda name: (components[name][2], components[name][1]))
if not srams or any(components[name][1] is None for name in srams):
    fail("no placed SRAM in the layout")
rows = collections.defaultdict(list)
for name in srams:
    rows[round(components[name][2], 2)].append(name)
channels = []
for row in rows.values():
    row.sort(key=lambda name: components[name][1])
    for west, east in zip(row, row[1:]):
        west_box, east_box = box(west), box(east)
        if east_box[0] > west_box[2]:
            channels.append((west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3])))
spans = sorted({(round(c[0], 1), round(c[2], 1)) for c in channels})
print(f"transpose: {len(srams)} SRAMs in {len(rows)} rows, {len(channels)} column channels at x "
      + ", ".join(f"{left:.1f}-{right:.1f}" for left, right in spans))
if not channels:
    fail("no column channel between the SRAMs")

# Read the congested gcell edges
edges = None
if args.congestion is not None:
    if not os.path.isfile(args.congestion):
        fail(f"no congestion report {args.congestion}")
    edges = []
    current = {}
    for number, line in enumerate(open(args.congestion), 1):
        line = line.strip()
        if not line or line.startswith("srcs:"):
            continue
        if line.startswith("violation type:"):
            current = {"type": line.split(":", 1)[1].strip()}
            continue
        usage = re.match(r"comment: capacity:(\d+) usage:(\d+)", line)
        bbox = re.match(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer", line)
        if usage and "type" in current:
            current["capacity"], current["usage"] = int(usage.group(1)), int(usage.group(2))
        elif bbox and "capacity" in current:
            edges.append((current, tuple(float(value) for value in bbox.groups())))
            current = {}
        else:
            fail(f"{args.congestion} line {number} not understood: {line[:80]}")
    if current:
        fail(f"{args.congestion} ends inside an entry")
    print(f"transpose: {args.congestion}, {len(edges)} congested gcell edges, "
          f"{sum(1 for entry, _ in edges if entry['usage'] > entry['capacity'])} over capacity")
else:
    print("transpose: no congestion report given, congestion not checked")


def outline(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def centroid(names):
    points = [centre(name) for name in names]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def area_text(rectangle):
    return f"({rectangle[0]:.1f}, {rectangle[1]:.1f}) - ({rectangle[2]:.1f}, {rectangle[3]:.1f})"


# Trace each engine's registers to the multiplexers that read them
failures = []
register_pattern = re.compile(r"\.transpose\\?\[\d+\\?\]\\?\[\d+\\?\]")
for engine in ENGINES:
    registers = [name for name, component in components.items()
                 if name.startswith(engine + ".transpose") and register_pattern.match(name, len(engine))
                 and "Q" in masters[component[0]]["pins"]]
    if not registers:
        print(f"transpose: FAIL {engine} has no transpose register")
        failures.append(engine)
        continue

    multiplexers = set()
    buffers = set()
    frontier = [(net_of[(name, "Q")], 0) for name in registers if (name, "Q") in net_of]
    seen = set()
    while frontier:
        net, level = frontier.pop()
        if (net, level) in seen:
            continue
        seen.add((net, level))
        for instance in loads.get(net, []):
            master = components[instance][0]
            if BUFFER.search(master):
                if level < BUFFER_LEVELS:
                    buffers.add(instance)
                    for output in signal_pins(master, "OUTPUT"):
                        if (instance, output) in net_of:
                            frontier.append((net_of[(instance, output)], level + 1))
                continue
            if CLOCK_PINS & set(masters[master]["pins"]):
                continue
            if MUX.search(master) or len(signal_pins(master, "INPUT")) >= 4:
                multiplexers.add(instance)
    if not multiplexers:
        print(f"transpose: FAIL {engine} has {len(registers)} transpose registers but no multiplexer reads them")
        failures.append(engine)
        continue
    unplaced = [name for name in registers + sorted(multiplexers) if components[name][1] is None]
    if unplaced:
        print(f"transpose: FAIL {engine} has {len(unplaced)} unplaced cells, {unplaced[0]} first")
        failures.append(engine)
        continue

    # Summarize the cells and their places
    by_master = collections.Counter(re.sub(r"^sky130_fd_sc_hd__", "", components[name][0]) for name in multiplexers)
    padded = sum(1 for name in multiplexers if len(signal_pins(components[name][0])) >= PADDED_PINS)
    mux_box = outline([box(name) for name in multiplexers])
    register_box = outline([box(name) for name in registers])
    mux_centre = centroid(multiplexers)
    register_centre = centroid(registers)
    print(f"transpose: {engine} registers {len(registers)}, buffers on their outputs {len(buffers)}, "
          f"multiplexers {len(multiplexers)}, {padded} with {PADDED_PINS} or more signal pins")
    print(f"transpose: {engine} multiplexer masters " + " ".join(f"{m}:{n}" for m, n in sorted(by_master.items())))
    print(f"transpose: {engine} multiplexers box {area_text(mux_box)} "
          f"centroid ({mux_centre[0]:.1f}, {mux_centre[1]:.1f})")
    print(f"transpose: {engine} registers box {area_text(register_box)} "
          f"centroid ({register_centre[0]:.1f}, {register_centre[1]:.1f})")

    # Measure from the multiplexers' centroid to the channels and SRAMs
    nearest_channel = min(channels, key=lambda c: distance_to_box(mux_centre, c))
    channel_offset = max(nearest_channel[0] - mux_centre[0], 0, mux_centre[0] - nearest_channel[2])
    nearest_sram = min(srams, key=lambda name: distance_to_box(mux_centre, box(name)))
    print(f"transpose: {engine} nearest column channel x {nearest_channel[0]:.1f}-{nearest_channel[2]:.1f} "
          f"y {nearest_channel[1]:.1f}-{nearest_channel[3]:.1f}, {distance_to_box(mux_centre, nearest_channel):.1f} um "
          f"from the multiplexers' centroid ({channel_offset:.1f} um in x)")
    print(f"transpose: {engine} nearest SRAM edge {distance_to_box(mux_centre, box(nearest_sram)):.1f} um "
          f"({nearest_sram})")

    # Count the congested edges near the multiplexers
    if edges is not None:
        grown = (mux_box[0] - args.margin, mux_box[1] - args.margin, mux_box[2] + args.margin, mux_box[3] + args.margin)
        near = [entry for entry, b in edges
                if b[0] >= grown[0] and b[1] >= grown[1] and b[2] <= grown[2] and b[3] <= grown[3]]
        print(f"transpose: {engine} congested gcell edges within {args.margin:g} um of the multiplexers' box "
              f"{len(near)} of {len(edges)}")

if failures:
    print(f"transpose: FAIL {', '.join(failures)}")
    sys.exit(1)
print(f"transpose: ok {args.layout}")
