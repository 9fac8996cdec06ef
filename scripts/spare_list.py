#!/usr/bin/env python3
"""Spare cells of a routed layout, for the chip's later changes"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

SPARE = re.compile(r"spare_(x\d+y\d+)_([a-z]+)_(\d+)$")
OUTPUTS = {"X", "Y", "Q", "LO", "HI"}


def fail(message):
    print(f"spare list: FAIL {message}")
    sys.exit(1)


text = open(args.layout).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.M | re.S)
if not units or not components or not nets:
    fail(f"{args.layout} lacks its units, components or nets")
unit = float(units.group(1))

# Spares with their places
spares = {}
for name, master, place, x, y, orient in re.findall(
        r"-\s+(spare_\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components.group(2)):
    match = SPARE.match(name)
    if not match:
        fail(f"{name} is not named spare_<cluster>_<function>_<n>")
    spares[name] = {"cluster": match.group(1), "function": match.group(2), "master": master,
                    "x": int(x) / unit, "y": int(y) / unit, "orient": orient, "pins": {}}
if not spares:
    fail(f"no spare in {args.layout}")

# Nets on their pins
net = None
for match in re.finditer(r"^\s*-\s+(\S+)|\(\s*(spare_\S+)\s+(\S+)\s*\)", nets.group(2), re.M):
    if match.group(1):
        net = match.group(1)
    elif match.group(2) in spares:
        spares[match.group(2)]["pins"][match.group(3)] = net


def state(spare):
    pins = spare["pins"]
    if spare["function"] == "tie":
        return "tie"
    if spare["function"] in ("flop", "rflop"):
        return "unused" if pins.get("D") == f"spare_{spare['cluster']}_low" else "used"
    if spare["function"] == "diode":
        return "used" if pins else "unused"
    return "used" if OUTPUTS & set(pins) else "unused"


with open(args.out, "w") as out:
    out.write(f"# spare cells of {args.layout.split('/')[-1]}: name, function, master, x and y of the origin in um, "
              "orientation, state\n")
    for name in sorted(spares):
        spare = spares[name]
        out.write(f"{name} {spare['function']} {spare['master']} {spare['x']:.3f} {spare['y']:.3f} {spare['orient']} "
                  f"{state(spare)}\n")
counts = {}
for spare in spares.values():
    counts[state(spare)] = counts.get(state(spare), 0) + 1
print(f"spare list: {len(spares)} spares, " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
      + f", in {args.out}")
