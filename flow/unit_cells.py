#!/usr/bin/env python3
"""Cells and cell area by unit, from a netlist that keeps the units whole"""

import argparse
import collections
import re

import liberty

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lib", required=True)
args = parser.parse_args()

area = {name: cell["area"] for name, cell in liberty.cells(args.lib).items()}

# Split the netlist into modules, each with its instances by master
bodies = {}
text = open(args.netlist).read()
for name, body in re.findall(r"^module\s+\\?(\S+?)\s*[\s(#;](.*?)^endmodule", text, re.M | re.S):
    bodies[name] = re.findall(r"^\s*\\?(\S+)\s+(?:#\(.*?\)\s*)?\\?(\S+)\s*\(", body, re.M | re.S)
if args.top not in bodies:
    raise SystemExit(f"unit_cells: module {args.top} not in {args.netlist}")


# Count the standard cells below a module, SRAMs apart
def count(module):
    cells, cell_area = 0, 0.0
    for master, _ in bodies[module]:
        if master in bodies:
            below = count(master)
            cells += below[0]
            cell_area += below[1]
        elif master.startswith("sky130_fd_sc_hd__"):
            cells += 1
            cell_area += area[master]
    return cells, cell_area


# Report each instance of the top, and the top's own cells
total_cells, total_area = count(args.top)
own_cells, own_area = 0, 0.0
rows = []
for master, instance in bodies[args.top]:
    if master in bodies:
        rows.append((instance, master, *count(master)))
    elif master.startswith("sky130_fd_sc_hd__"):
        own_cells += 1
        own_area += area[master]
for instance, master, cells, cell_area in sorted(rows, key=lambda row: -row[2]):
    print(f"unit: {instance:16s} {master.split('__')[0].split('$')[0]:20s} {cells:7d} cells {cell_area:10.0f} um2")
print(f"unit: {'top level':16s} {'':20s} {own_cells:7d} cells {own_area:10.0f} um2")
print(f"unit: {'total':16s} {'':20s} {total_cells:7d} cells {total_area:10.0f} um2")
