#!/usr/bin/env python3
"""Cell count and outline from the synthesized netlist"""

import argparse
import collections
import math
import re

import liberty
import stage_settings as settings

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", required=True)
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--utilization", type=float, default=0.48)
parser.add_argument("--aspect", type=float, default=1.6)
parser.add_argument("--planned-cells", type=int, default=36000)
args = parser.parse_args()

setup = settings.read("setup")
floorplan = settings.read("floorplan")
scan = settings.read("scan")

# Read cell areas from Liberty, and sizes of cells that it lacks from LEF
cells = liberty.cells(args.lib)
area = {name: cell["area"] for name, cell in cells.items()}
for lef in (args.cell_lef, args.macro_lef):
    for name, width, height in re.findall(r"\nMACRO (\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef).read(), re.S):
        area.setdefault(name, float(width) * float(height))

# Count the netlist's instances by master
netlist = open(args.netlist).read()
masters = collections.Counter(re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", netlist, re.M))
macro = setup["macro_master"]
scan_pattern = re.compile(scan["scan_flop_pattern"])
replacement = scan["scan_flop_replacement"].replace("\\1", r"\1").replace("\\2", r"\2")


def kind(name):
    if name == macro:
        return "macro"
    if scan_pattern.match(name):
        return "register"
    if "__sdlclkp" in name or "__dlclkp" in name:
        return "clock gate"
    if re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", name):
        return "buffer"
    if "__conb" in name:
        return "tie"
    return "logic"


count = collections.Counter()
cell_area = collections.Counter()
scan_growth = 0.0
for name, number in masters.items():
    count[kind(name)] += number
    cell_area[kind(name)] += number * area[name]
    if scan_pattern.match(name):
        scan_growth += number * (area[scan_pattern.sub(replacement, name)] - area[name])

cells_all = sum(number for key, number in count.items() if key != "macro")
cells_without_buffers = cells_all - count["buffer"] - count["tie"]
print(f"cells: {cells_all} standard cells, {cells_without_buffers} without buffers and ties "
      f"({100 * cells_without_buffers / args.planned_cells:.0f}% of the planned {args.planned_cells})")
for key in ("register", "clock gate", "logic", "buffer", "tie", "macro"):
    print(f"cells: {count[key]:7d} {key}, {cell_area[key] / 1e6:.4f} mm2")

# Count cells and area by unit, from the first level of the instance names
unit_count = collections.Counter()
unit_area = collections.Counter()
for master, instance in re.findall(r"^\s*(sky130_\w+)\s+\\?(\S+)\s*\(", netlist, re.M):
    if master == macro:
        continue
    unit = instance.split(".")[0] if "." in instance else "top level"
    unit_count[unit] += 1
    unit_area[unit] += area[master]
for unit, number in sorted(unit_count.items(), key=lambda item: -item[1]):
    print(f"unit: {unit:20s} {number:7d} cells {unit_area[unit]:10.0f} um2")

# Add the scan swap, the SRAM pin drivers and the taps, then size the core
driven_pins = 8 + 8 + 4
drivers = 2 * driven_pins * count["macro"] * area[floorplan["sram_driver_master"]]
standard = sum(value for key, value in cell_area.items() if key != "macro") + scan_growth + drivers
macros = cell_area["macro"]
row_height = 2.72
site_width = 0.46
tap_share = area[floorplan["tap_master"]] / (2 * float(floorplan["tap_distance"]) * row_height)
core = (standard + (1 - tap_share) * macros) / (args.utilization - tap_share)
taps = tap_share * (core - macros)
width = math.sqrt(core * args.aspect)
rows = round(core / width / row_height)
sites = round(width / site_width)
width, height = sites * site_width, rows * row_height
print(f"outline: cells {standard / 1e6:.4f} mm2 after the scan swap (+{scan_growth / 1e6:.4f}) "
      f"and {2 * driven_pins * count['macro']} SRAM pin drivers (+{drivers / 1e6:.4f})")
print(f"outline: macros {macros / 1e6:.4f} mm2, taps {taps / 1e6:.4f} mm2 ({100 * tap_share:.2f}% of the free core)")
print(f"outline: core ({standard / 1e6:.4f} + {macros / 1e6:.4f} + {taps / 1e6:.4f}) / {args.utilization} = {core / 1e6:.4f} mm2")
print(f"outline: {rows} rows by {sites} sites, {width:.2f} x {height:.2f} um at aspect {width / height:.3f}, "
      f"utilization {100 * (standard + macros + taps) / (width * height):.1f}%")
set_rows, set_sites = int(floorplan["core_rows"]), int(floorplan["core_sites"])
print(f"outline: the floorplan settings hold {set_rows} rows by {set_sites} sites, "
      f"{set_sites * site_width:.2f} x {set_rows * row_height:.2f} um, utilization "
      f"{100 * (standard + macros + taps) / (set_sites * site_width * set_rows * row_height):.1f}% by this estimate")
