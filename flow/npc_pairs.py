#!/usr/bin/env python3
"""Neighbours whose npc shapes come too close"""

import argparse
import collections
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True, help="layouts of the standard cells")
parser.add_argument("--lef", required=True, help="LEF of the standard cells")
parser.add_argument("--layer", default="95/20", help="npc layer and datatype")
parser.add_argument("--space", type=float, default=0.27, help="least npc spacing, um")
parser.add_argument("--out", required=True, help="Tcl file that lists the cells to move")
args = parser.parse_args()

# Read the npc of every cell, in its own coordinates
library = db.Layout()
library.read(args.gds)
number, datatype = map(int, args.layer.split("/"))
layer = library.find_layer(number, datatype)
shapes = {}
for cell in library.each_cell():
    if layer is None:
        break
    region = db.Region(cell.begin_shapes_rec(layer))
    region.merge()
    if not region.is_empty():
        shapes[cell.name] = region

sizes = {}
lef = open(args.lef).read()
for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M | re.S):
    sizes[name] = (float(width), float(height))


def placed(master, x, y, orient):
    """The cell's npc where the DEF places it, in database units of the cell layout."""
    width, height = sizes[master]
    scale = 1 / library.dbu
    turns = {"N": db.Trans(0, False, 0, 0), "FS": db.Trans(0, True, 0, round(height * scale)),
             "FN": db.Trans(2, True, round(width * scale), 0), "S": db.Trans(2, False, round(width * scale), round(height * scale))}
    return shapes[master].transformed(db.Trans(round(x * scale), round(y * scale)) * turns[orient])


# Walk each row from west to east and measure the npc gap between close neighbours
text = open(args.def_file).read()
unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = collections.defaultdict(list)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    if master in sizes:
        rows[int(y)].append((int(x) / unit, name, master, orient))

movers = []
for y, cells in rows.items():
    cells.sort()
    for (x_west, west, west_master, west_orient), (x_east, east, east_master, east_orient) in zip(cells, cells[1:]):
        if west_master not in shapes or east_master not in shapes:
            continue
        if x_east - (x_west + sizes[west_master][0]) > args.space:
            continue
        # Merge the pair's npc as the deck does, and count only what neither cell shows alone
        space = round(args.space / library.dbu)
        west_npc = placed(west_master, x_west, y / unit, west_orient)
        east_npc = placed(east_master, x_east, y / unit, east_orient)
        alone = west_npc.space_check(space).count() + east_npc.space_check(space).count()
        together = (west_npc + east_npc).merged().space_check(space).count()
        if together > alone:
            movers.append(east)
            print(f"npc pairs: {west} ({west_master}) and {east} ({east_master}), {together - alone} spacing markers")

with open(args.out, "w") as out:
    out.write("# Cells whose npc comes too close to the neighbour on their west\n")
    out.write(f"set npc_movers {{{' '.join(movers)}}}\n")
print(f"npc pairs: {len(movers)} cells to move, of {sum(len(cells) for cells in rows.values())} placed")
