#!/usr/bin/env python3
"""Neighbours whose npc shapes come too close"""

import argparse
import collections
import re
import sys

import klayout.db as db

NPC_LAYER = "95/20"
NPC_SPACE = 0.27
ROW_ORIENTS = ("N", "FS")


class Cells:
    """The npc of every standard cell, in its own coordinates, and the cells' sizes."""

    def __init__(self, gds, lef, layer=NPC_LAYER):
        self.library = db.Layout()
        self.library.read(gds)
        number, datatype = map(int, layer.split("/"))
        index = self.library.find_layer(number, datatype)
        self.shapes = {}
        for cell in self.library.each_cell():
            if index is None:
                break
            region = db.Region(cell.begin_shapes_rec(index))
            region.merge()
            if not region.is_empty():
                self.shapes[cell.name] = region
        self.sizes = {}
        text = open(lef).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            self.sizes[name] = (float(width), float(height))
        if not self.shapes or not self.sizes:
            sys.exit(f"npc pairs: no npc shapes in {gds} or no cell sizes in {lef}")

    def placed(self, master, x, y, orient):
        """The cell's npc where a row places it, in database units of the cell layout."""
        width, height = self.sizes[master]
        scale = 1 / self.library.dbu
        turns = {"N": db.Trans(0, False, 0, 0), "FS": db.Trans(0, True, 0, round(height * scale)),
                 "FN": db.Trans(2, True, round(width * scale), 0),
                 "S": db.Trans(2, False, round(width * scale), round(height * scale))}
        return self.shapes[master].transformed(db.Trans(round(x * scale), round(y * scale)) * turns[orient])

    def new_markers(self, west, x_west, east, x_east, y, orient, space=NPC_SPACE):
        """Spacing markers of the merged npc of two neighbours that neither cell shows alone."""
        distance = round(space / self.library.dbu)
        west_npc = self.placed(west, x_west, y, orient)
        east_npc = self.placed(east, x_east, y, orient)
        alone = west_npc.space_check(distance).count() + east_npc.space_check(distance).count()
        together = (west_npc + east_npc).merged().space_check(distance).count()
        return together - alone


def abutting_pairs(cells, space=NPC_SPACE):
    """Every pair of masters, west and east, whose npc breaks the spacing when they abut in a row.

    Only cells of one row height are paired, and both take the row's orientation. Only the npc
    within two spacings of the shared edge can meet the neighbour's, so masters are grouped by
    that strip and one pair of each group is merged."""
    margin = round(2 * space / cells.library.dbu)
    row_height = collections.Counter(height for width, height in cells.sizes.values()).most_common(1)[0][0]
    groups = {}
    for side in ("west", "east"):
        groups[side] = collections.defaultdict(list)
        for master in cells.shapes:
            if master not in cells.sizes or cells.sizes[master][1] != row_height:
                continue
            width, height = (round(size / cells.library.dbu) for size in cells.sizes[master])
            for orient in ROW_ORIENTS:
                npc = cells.placed(master, 0, 0, orient)
                if side == "west":
                    strip = (npc & db.Region(db.Box(width - margin, -margin, width, height + margin))).moved(-width, 0)
                else:
                    strip = npc & db.Region(db.Box(0, -margin, margin, height + margin))
                key = (orient, tuple(sorted(str(polygon) for polygon in strip.each())))
                groups[side][key].append(master)
    pairs = set()
    for (orient, west_key), west_masters in groups["west"].items():
        for (east_orient, east_key), east_masters in groups["east"].items():
            if east_orient != orient:
                continue
            west, east = west_masters[0], east_masters[0]
            if cells.new_markers(west, 0.0, east, cells.sizes[west][0], 0.0, orient, space) > 0:
                pairs.update((a, b) for a in west_masters for b in east_masters)
    return sorted(pairs)


def layout_pairs(cells, def_file, space=NPC_SPACE):
    """Neighbours in the rows of a placed DEF whose merged npc breaks the spacing."""
    text = open(def_file).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = collections.defaultdict(list)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, components, re.M):
        if master in cells.sizes:
            rows[int(y)].append((int(x) / unit, name, master, orient))
    found = []
    for y, row in rows.items():
        row.sort()
        for (x_west, west, west_master, orient), (x_east, east, east_master, _) in zip(row, row[1:]):
            if west_master not in cells.shapes or east_master not in cells.shapes:
                continue
            if x_east - (x_west + cells.sizes[west_master][0]) > space:
                continue
            markers = cells.new_markers(west_master, x_west, east_master, x_east, y / unit, orient, space)
            if markers > 0:
                found.append((west, west_master, east, east_master, markers))
    placed = sum(len(row) for row in rows.values())
    return found, placed


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--gds", required=True, help="layouts of the standard cells")
    parser.add_argument("--lef", required=True, help="LEF of the standard cells")
    parser.add_argument("--layer", default=NPC_LAYER, help="npc layer and datatype")
    parser.add_argument("--space", type=float, default=NPC_SPACE, help="least npc spacing, um")
    args = parser.parse_args()

    # Merge each close pair's npc as the deck does, and count only what neither cell shows alone
    cells = Cells(args.gds, args.lef, args.layer)
    found, placed = layout_pairs(cells, args.def_file, args.space)
    for west, west_master, east, east_master, markers in found:
        print(f"npc pairs: {west} ({west_master}) and {east} ({east_master}), {markers} spacing markers")
    if not placed:
        sys.exit(f"npc pairs: FAIL no placed cells in {args.def_file}")
    if found:
        sys.exit(f"npc pairs: FAIL {len(found)} neighbour pairs break the npc spacing, of {placed} placed cells")
    print(f"npc pairs: 0 neighbour pairs break the npc spacing, of {placed} placed cells")
