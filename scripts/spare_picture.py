#!/usr/bin/env python3
"""Picture of the spare clusters of a layout"""

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs, for the cells' sizes")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--scale", type=float, default=3.0, help="um a pixel")
args = parser.parse_args()


def fail(message):
    print(f"spare picture: FAIL {message}")
    sys.exit(1)


sizes = {}
for path in args.lef:
    for name, width, height in re.findall(r"\nMACRO (\S+)\n.*?SIZE\s+(\S+)\s+BY\s+(\S+)", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))

text = open(args.layout).read()
unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / unit for value in re.search(
    r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
if not components or not nets:
    fail(f"{args.layout} lacks its components or nets")

# Spares in use: a gate or diode whose output or pin meets a net of the design, a flop whose
# data input left its cluster's tie net
used = set()
net = None
for match in re.finditer(r"^\s*-\s+(\S+)|\(\s*(spare_\S+)\s+(\S+)\s*\)", nets.group(1), re.M):
    if match.group(1):
        net = match.group(1)
    elif not net.startswith("spare_"):
        function = match.group(2).split("_")[2]
        if match.group(3) in ("X", "Y", "DIODE") or (function in ("flop", "rflop") and match.group(3) == "D"):
            used.add(match.group(2))

width = int((die[2] - die[0]) / args.scale) + 1
height = int((die[3] - die[1]) / args.scale) + 1


def box(x0, y0, x1, y1):
    return (f"{(x0 - die[0]) / args.scale:.1f},{height - (y1 - die[1]) / args.scale:.1f} "
            f"{(x1 - die[0]) / args.scale:.1f},{height - (y0 - die[1]) / args.scale:.1f}")


# Macros, logic cells, spare clusters and spares in use
draw = [f"viewbox 0 0 {width} {height}", "fill #202020", f"rectangle 0,0 {width},{height}"]
logic, macros, clusters = [], [], {}
for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     components.group(1)):
    if master not in sizes:
        fail(f"no size for {master}")
    x0, y0 = int(x) / unit, int(y) / unit
    x1, y1 = x0 + sizes[master][0], y0 + sizes[master][1]
    if name.startswith("spare_"):
        cluster = name.split("_")[1]
        box_now = clusters.get(cluster, [x0, y0, x1, y1])
        clusters[cluster] = [min(box_now[0], x0), min(box_now[1], y0), max(box_now[2], x1), max(box_now[3], y1)]
    elif master.startswith("sky130_sram"):
        macros.append((x0, y0, x1, y1))
    elif not re.search(r"__(fill|tapvpwrvgnd)_", master):
        logic.append((x0, y0, x1, y1))
draw.append("fill #505050")
draw += [f"rectangle {box(*cell)}" for cell in logic]
draw.append("fill #c06070")
draw += [f"rectangle {box(*macro)}" for macro in macros]
draw.append("fill #f0e040")
for x0, y0, x1, y1 in clusters.values():
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    half = max(x1 - x0, y1 - y0, 4 * args.scale) / 2
    draw.append(f"rectangle {box(centre_x - half, centre_y - half, centre_x + half, centre_y + half)}")
draw.append("fill #30d0ff")
for name in sorted(used):
    x, y = re.search(rf"-\s+{re.escape(name)}\s+\S+\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)", components.group(1)).groups()
    centre_x, centre_y = int(x) / unit, int(y) / unit
    draw.append(f"circle {(centre_x - die[0]) / args.scale:.1f},{height - (centre_y - die[1]) / args.scale:.1f} "
                f"{(centre_x - die[0]) / args.scale + 2:.1f},{height - (centre_y - die[1]) / args.scale:.1f}")
mvg = args.out + ".mvg"
with open(mvg, "w") as handle:
    handle.write("\n".join(draw) + "\n")
subprocess.run(["convert", "-size", f"{width}x{height}", f"mvg:{mvg}", "-colors", "32", args.out], check=True)
print(f"spare picture: {len(clusters)} clusters, {len(used)} spares in use, {len(logic)} logic cells, "
      f"{width} x {height} pixels in {args.out}")
