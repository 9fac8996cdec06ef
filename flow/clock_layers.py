#!/usr/bin/env python3
"""Clock trunk layers on the routed DEF"""

import argparse
import re
import sys

import stage_settings

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--access", type=float, default=2.0, help="reach of pin access, in um")
parser.add_argument("--show", type=int, default=20, help="offending wires to list")
parser.add_argument("--low-layers", nargs="+", default=["met1", "met2"])
args = parser.parse_args()

# A clock net that feeds a clock buffer or an inverter (input pin A) or a clock gate's clock pin
# is a trunk
corners = stage_settings.read("corners")
tree_master = re.compile(corners["tree_cell_pattern"])
gate_master = re.compile(corners["clock_gate_pattern"])
gate_pin = corners["clock_gate_pin"]

# Read the size and the pin boxes of every macro in the LEFs
masters = {}
for path in args.lef:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
            boxes = [tuple(map(float, box)) for box in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body)]
            if boxes:
                pins[pin] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        if size:
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)

text = open(args.def_file).read()
unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


# Place each instance's pins, turned as the instance is
components = {}
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section("COMPONENTS"), re.M):
    components[name] = (master, int(x) / unit, int(y) / unit, orient)


def pin_box(instance, pin):
    master, x, y, orient = components[instance]
    width, height, pins = masters[master]
    left, bottom, right, top = pins.get(pin, (0.0, 0.0, width, height))
    if orient in ("S", "FN"):
        left, right = width - right, width - left
    if orient in ("S", "FS"):
        bottom, top = height - top, height - bottom
    return (x + left, y + bottom, x + right, y + top)


ports = {}
for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", section("PINS"), re.M | re.S):
    layer_box = re.search(r"LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    if layer_box and placed:
        x, y = int(placed.group(1)), int(placed.group(2))
        x1, y1, x2, y2 = map(int, layer_box.groups())
        ports[name] = ((x + x1) / unit, (y + y1) / unit, (x + x2) / unit, (y + y2) / unit)

# Walk the clock nets and keep the trunks
trunks = 0
segments = 0
offenders = []
for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section("NETS"), re.M | re.S):
    if "+ USE CLOCK" not in body:
        continue
    head = body.split("+")[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    feeds = [(components[instance][0], pin) for instance, pin in pins if instance in components]
    if not any((tree_master.search(master) and pin == "A") or (gate_master.search(master) and pin == gate_pin)
               for master, pin in feeds):
        continue
    trunks += 1
    boxes = [ports[pin] if instance == "PIN" else pin_box(instance, pin) for instance, pin in pins
             if (instance == "PIN" and pin in ports) or instance in components]
    for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = [(tokens[index + 1], tokens[index + 2]) for index, token in enumerate(tokens) if token == "("]
        if layer not in args.low_layers or len(points) < 2 or "RECT" in tokens:
            continue
        x1, y1 = int(points[0][0]) / unit, int(points[0][1]) / unit
        x2 = x1 if points[1][0] == "*" else int(points[1][0]) / unit
        y2 = y1 if points[1][1] == "*" else int(points[1][1]) / unit
        segments += 1
        left, right, bottom, top = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
        reach = args.access
        if not any(left >= b[0] - reach and right <= b[2] + reach and bottom >= b[1] - reach and top <= b[3] + reach for b in boxes):
            offenders.append((name, layer, left, bottom, right, top))

for name, layer, left, bottom, right, top in offenders[:args.show]:
    print(f"clock layers: {name} {layer} ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}) is beyond pin access")
print(f"clock layers: {trunks} trunk nets, {segments} wires on {' and '.join(args.low_layers)}, "
      f"{len(offenders)} farther than {args.access} um from a pin of their net")
sys.exit(1 if offenders else 0)
