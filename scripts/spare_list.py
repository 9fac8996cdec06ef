#!/usr/bin/env python3
"""Spare cells of a routed layout, for the chip's later changes"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--base-def", help="routed DEF of the base, for a metal revision's list")
parser.add_argument("--reach", help="spare reach report of the same DEF, for the reach left of each function")
parser.add_argument("--out", required=True)
args = parser.parse_args()

SPARE = re.compile(r"spare_(x\d+y\d+)_([a-z]+)_(\d+)$")
OUTPUTS = {"X", "Y", "Q", "LO", "HI"}


def fail(message):
    print(f"spare list: FAIL {message}")
    sys.exit(1)


def read_spares(path):
    """Spares of a DEF with their places and the nets on their pins."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not units or not components or not nets:
        fail(f"{path} lacks its units, components or nets")
    unit = float(units.group(1))

    # Spares with their places
    found = {}
    for name, master, place, x, y, orient in re.findall(
            r"-\s+(spare_\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            components.group(2)):
        match = SPARE.match(name)
        if not match:
            fail(f"{name} is not named spare_<cluster>_<function>_<n>")
        found[name] = {"cluster": match.group(1), "function": match.group(2), "master": master,
                       "x": int(x) / unit, "y": int(y) / unit, "orient": orient, "pins": {}}
    if not found:
        fail(f"no spare in {path}")

    # Nets on their pins
    net = None
    for match in re.finditer(r"^\s*-\s+(\S+)|\(\s*(spare_\S+)\s+(\S+)\s*\)", nets.group(2), re.M):
        if match.group(1):
            net = match.group(1)
        elif match.group(2) in found:
            found[match.group(2)]["pins"][match.group(3)] = net
    return found


def state(spare):
    pins = spare["pins"]
    if spare["function"] == "tie":
        return "tie"
    if spare["function"] in ("flop", "rflop"):
        return "unused" if pins.get("D") == f"spare_{spare['cluster']}_low" else "used"
    if spare["function"] == "diode":
        return "used" if pins else "unused"
    return "used" if OUTPUTS & set(pins) else "unused"


spares = read_spares(args.layout)
states = {name: state(spare) for name, spare in spares.items()}

# A revision marks the spares that its change uses; those that the base used already keep
# their own mark
if args.base_def:
    base = read_spares(args.base_def)
    moved = sorted(name for name in spares if name not in base or
                   (base[name]["master"], base[name]["x"], base[name]["y"], base[name]["orient"])
                   != (spares[name]["master"], spares[name]["x"], spares[name]["y"], spares[name]["orient"]))
    if moved or len(base) != len(spares):
        fail(f"{len(moved)} spares differ from the base in name, master or place, such as {(moved or ['none'])[0]}; "
             f"{len(base)} spares in the base, {len(spares)} in the revision")
    for name in spares:
        if states[name] == "used" and state(base[name]) == "used":
            states[name] = "used-in-base"
        elif states[name] != "used" and state(base[name]) == "used":
            fail(f"{name} is used in the base but not in the revision")

# Reach left of each function, as measured on the same DEF
reach = {}
if args.reach:
    try:
        report = open(args.reach).read()
    except OSError as error:
        fail(f"cannot read the reach report: {error}")
    for function, band, anywhere in re.findall(r"^(\w+)\s+sky130\S+\s+\d+\s+\d+\s+([\d.]+)\s+([\d.]+)\s", report, re.M):
        reach[function] = (band, anywhere)
    if not reach:
        fail(f"no reach table in {args.reach}")

# Capacity left of each function
functions = sorted({spare["function"] for spare in spares.values()})
capacity = []
for function in functions:
    names = [name for name in spares if spares[name]["function"] == function]
    left = sum(states[name] == "unused" for name in names)
    used = sum(states[name] == "used" for name in names)
    line = f"# {function}: {len(names)} spares, {used} used by the change, {left} unused"
    if function in reach:
        line += f", unused one within {reach[function][0]} um of every band cell and {reach[function][1]} um of any cell"
    capacity.append(line)

with open(args.out, "w") as out:
    out.write(f"# spare cells of {args.layout.split('/')[-1]}: name, function, master, x and y of the origin in um, "
              "orientation, state\n")
    if args.base_def:
        used = sum(value == "used" for value in states.values())
        out.write(f"# metal revision of {args.base_def.split('/')[-1]}: {used} spares used by the change\n")
        out.writelines(line + "\n" for line in capacity)
    for name in sorted(spares):
        spare = spares[name]
        out.write(f"{name} {spare['function']} {spare['master']} {spare['x']:.3f} {spare['y']:.3f} {spare['orient']} "
                  f"{states[name]}\n")
counts = {}
for value in states.values():
    counts[value] = counts.get(value, 0) + 1
print(f"spare list: {len(spares)} spares, " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
      + (" against the base" if args.base_def else "") + f", in {args.out}")
