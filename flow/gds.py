#!/usr/bin/env python3
"""GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF and DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--macros", nargs="*", default=[], help="macro masters whose places are checked against the DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the LEFs named here, by absolute path: the reader takes a relative one from
# the DEF's folder, and a LEF that it misses only costs a warning and a macro without size
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.top} is not in {args.def_file}")
print(f"gds: read {args.def_file}, {layout.cells()} cells")

# Empty the LEF abstracts, keeping the vias, and read the real layouts over them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)
    print(f"gds: merged {path}")

# Keep only the top and what it places
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# Stop on a cell that kept no layout, or one that nothing places
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"gds: {len(empty)} cells without layout ({' '.join(empty[:5])}), {len(orphans)} orphan cells")

# Stop on a macro that is not where the DEF places it
placements = {}
if args.macros:
    pattern = re.compile(r"^\s*- (\S+) (%s) .*?\( (-?\d+) (-?\d+) \) (\w+)" % "|".join(map(re.escape, args.macros)))
    units = None
    with open(args.def_file) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = pattern.match(line)
            if found:
                placements[found.group(1)] = (int(found.group(3)) / units, int(found.group(4)) / units)
misplaced = []
for instance in merged_top.each_inst():
    if instance.cell.name in args.macros:
        box = instance.dbbox()
        x, y = placements.get(instance.property(1), (None, None))
        if x is None or abs(box.left - x) > 1e-4 or abs(box.bottom - y) > 1e-4:
            misplaced.append(instance.property(1))
if misplaced:
    sys.exit(f"gds: {len(misplaced)} macros are not where the DEF places them, such as {misplaced[0]}")
print(f"gds: {len(placements)} macros where the DEF places them")

# Copy the top's pin shapes from datatype 16 to the drawing datatype 20, so that a wire of the
# chip that meets a pin meets drawn metal
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != 16:
        continue
    drawing = merged.layer(info.layer, 20)
    shapes = merged_top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            merged_top.shapes(drawing).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes copied to datatype 20")

merged.write(args.out)
print(f"gds: wrote {args.out}")
