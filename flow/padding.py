#!/usr/bin/env python3
"""Placement padding from the cell library"""

import argparse
import fnmatch
import re

import liberty

# Rule table: a name, the cells it covers, and the sites kept free left and right.
# The first rule that covers a cell decides its padding.
RULES = [
    ("tie cells, which break npc.2 beside some neighbours", lambda name, cell: fnmatch.fnmatch(name, "*__conb_*"), 1, 1),
    ("six or more signal pins", lambda name, cell: liberty.signal_pins(cell) >= 6, 1, 1),
]

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

cells = liberty.cells(args.lib)
chosen = {}
for name in sorted(cells):
    if re.search(r"__(fill|decap|tap|diode)", name):
        continue
    for rule, covers, left, right in RULES:
        if covers(name, cells[name]):
            chosen.setdefault((rule, left, right), []).append(name)
            break

with open(args.out, "w") as out:
    out.write("# Placement padding\n")
    for (rule, left, right), names in chosen.items():
        out.write(f"\n# {rule}\n")
        out.write(f"set_placement_padding -left {left} -right {right} -masters {{{' '.join(names)}}}\n")
        print(f"padding: {len(names)} cells padded {left} left and {right} right for {rule}")
