#!/usr/bin/env python3
"""Placement padding from the cell library"""

import argparse
import collections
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
parser.add_argument("--gds", help="layouts of the standard cells, for the npc rule")
parser.add_argument("--lef", help="LEF of the standard cells, for the npc rule")
parser.add_argument("--out", required=True)
args = parser.parse_args()

cells = liberty.cells(args.lib)
candidates = sorted(name for name in cells if not re.search(r"__(fill|decap|tap|diode)", name))


def first_rule(name):
    for rule, covers, left, right in RULES:
        if covers(name, cells[name]):
            return rule, left, right
    return None


# Keep apart the pairs of cells whose npc breaks npc.2 when they abut. A pair is kept apart by a
# site on the west cell's east side or on the east cell's west side. Pairs that the rules above
# already part are dropped, and of the rest the side that parts the most pairs is padded first.
if args.gds:
    import npc_pairs

    def side_padded(name, side):
        rule = first_rule(name) if name in candidates else None
        return rule is not None and rule[1 if side == "left" else 2] > 0

    pairs = npc_pairs.abutting_pairs(npc_pairs.Cells(args.gds, args.lef))
    open_pairs = [(west, east) for west, east in pairs
                  if not side_padded(west, "right") and not side_padded(east, "left")]
    print(f"padding: {len(pairs)} pairs of cells break npc.2 when they abut, {len(open_pairs)} not parted by other rules")
    npc_sides = collections.defaultdict(set)
    while open_pairs:
        votes = collections.Counter()
        for west, east in open_pairs:
            if west in candidates:
                votes[(west, "right")] += 1
            if east in candidates:
                votes[(east, "left")] += 1
        if not votes:
            raise SystemExit(f"padding: no padded cell can part {open_pairs[0][0]} and {open_pairs[0][1]}")
        (name, side), _ = votes.most_common(1)[0]
        npc_sides[name].add(side)
        open_pairs = [(west, east) for west, east in open_pairs
                      if not (west == name and side == "right") and not (east == name and side == "left")]
    neighbours = {"left": "western", "right": "eastern"}
    for sides in ({"left"}, {"right"}, {"left", "right"}):
        names = {name for name, chosen in npc_sides.items() if chosen == sides}
        if names:
            where = " and ".join(neighbours[side] for side in ("left", "right") if side in sides)
            RULES.append((f"npc that breaks npc.2 beside some {where} neighbours",
                          lambda name, cell, names=names: name in names, int("left" in sides), int("right" in sides)))

chosen = {}
for name in candidates:
    rule = first_rule(name)
    if rule is not None:
        chosen.setdefault(rule, []).append(name)

with open(args.out, "w") as out:
    out.write("# Placement padding\n")
    for (rule, left, right), names in chosen.items():
        out.write(f"\n# {rule}\n")
        out.write(f"set_placement_padding -left {left} -right {right} -masters {{{' '.join(names)}}}\n")
        print(f"padding: {len(names)} cells padded {left} left and {right} right for {rule}")
