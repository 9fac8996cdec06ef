#!/usr/bin/env python3
"""GDS with one cell moved"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--prefix", default="sky130_fd_sc_hd__", help="first instance of a cell whose name starts so")
parser.add_argument("--shift", type=float, default=3.0, help="move in x, um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

# Move the first standard cell placed in the top, leaving its wires where they were
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(args.prefix) and not instance.is_regular_array():
        before = instance.dbbox()
        instance.transform(db.DTrans(args.shift, 0.0))
        print(f"moved cell: {instance.cell.name} at {before.left:.3f} {before.bottom:.3f} um moved by "
              f"{args.shift} um in x")
        break
else:
    sys.exit(f"moved cell: no {args.prefix} cell placed in {top.name}")

layout.write(args.out)
print(f"moved cell: wrote {args.out}")
