#!/usr/bin/env python3
"""Masks that change between two GDS"""

import argparse
import hashlib
import os
import pathlib
import re
import sys
import time

import klayout.db as db

# Layers above the contacts to poly and diffusion, by their names in the kit's layer map. A
# metal-only revision may change these masks and no other. Local interconnect (li1) is drawn
# inside every standard cell, so it changes only where the router puts its own li1 or a
# li1-to-met1 via pad on a pin.
LOCAL_LAYERS = {"li1", "mcon"}
METAL_LAYERS = {"met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}

# Front-end layers: wells, diffusion, implants, poly, the contacts to poly and diffusion and
# their markers. A layer outside the three lists, or one that the map does not name, is held
# fixed with them, because a metal-only revision must leave it alone as well.
BASE_LAYERS = {"nwell", "pwell", "dnwell", "pwelliso", "diff", "tap", "psdm", "nsdm", "poly", "licon1", "npc", "hvtp",
               "hvtr", "lvtn", "hvi", "vhvi", "ldntm", "hvntm", "tunm", "areaid", "prBoundary", "text"}

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="GDS of the base layout")
parser.add_argument("--revision", required=True, help="GDS of its metal revision")
parser.add_argument("--base-top", help="top cell of the base GDS, its only top cell if not given")
parser.add_argument("--top", help="top cell of the revision GDS, its only top cell if not given")
parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's layer map")
parser.add_argument("--base-layers-fixed", action="store_true", help="fail when any base layer differs")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--tile", type=float, default=400.0, help="tile edge in um for a layer compared in full")
parser.add_argument("--flat", action="store_true", help="compare every layer in full, not only where the hierarchy differs")
parser.add_argument("--report", required=True)
args = parser.parse_args()

started = time.time()


def fail(message):
    print(f"masks: FAIL {message}", flush=True)
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for piece in iter(lambda: stream.read(1 << 22), b""):
            digest.update(piece)
    return digest.hexdigest()


# Layer names of the kit's map
try:
    technology_text = pathlib.Path(args.tech).read_text()
except OSError as error:
    fail(f"cannot read the technology file: {error}")
names = {}
for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(\w+) : (\d+)/(\d+)'", technology_text):
    key = (int(layer), int(datatype))
    if key not in names or purpose == "drawing":
        names[key] = (name, purpose)
if not names:
    fail(f"no layer map in {args.tech}")


def classify(key):
    name = names.get(key, ("", ""))[0]
    if name in METAL_LAYERS:
        return "metal"
    if name in LOCAL_LAYERS:
        return "local"
    if name in BASE_LAYERS:
        return "base"
    return "other"


# Read both layouts and find their tops
def read(path, wanted, what):
    if not os.path.isfile(path):
        fail(f"{what} GDS {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{what} GDS {path} is unreadable: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if wanted is None:
        if len(tops) != 1:
            fail(f"{what} GDS {path} has {len(tops)} top cells ({' '.join(tops[:4])}), name one")
        wanted = tops[0]
    top = layout.cell(wanted)
    if top is None or wanted not in tops:
        fail(f"top cell {wanted} not found in {what} GDS {path}, whose tops are {' '.join(tops) or 'none'}")
    print(f"masks: read {what} {path}, top {wanted}, {layout.cells()} cells, {time.time() - started:.1f} s", flush=True)
    return layout, top


base, base_top = read(args.base, args.base_top, "base")
revision, revision_top = read(args.revision, args.top, "revision")
if abs(base.dbu - revision.dbu) > 1e-12:
    fail(f"database units differ, {base.dbu} against {revision.dbu}")
dbu = base.dbu

# Compare under one top name, since a hand-off view may carry the block's own cell name
revision_name = revision_top.name
revision_top.name = base_top.name

# Walk the hierarchy for differences. Every cell and instance that the walk finds equal is equal
# on every layer, so only the areas that it reports need a flat comparison.
touched = {}
whole = set()
counts = {}
texts = {}
current = {}


def cell_name():
    cell = current.get("a") or current.get("b")
    return cell.name if cell else ""


def begin_cell(cell_a, cell_b):
    current["a"] = cell_a
    current["b"] = cell_b


def note_shape(side, shape):
    info = difference.layer_info_a() if side == "a" else difference.layer_info_b()
    key = (info.layer, info.datatype)
    counts[key] = counts.get(key, 0) + 1
    if isinstance(shape, db.Text):
        texts[key] = texts.get(key, 0) + 1
    elif cell_name() != base_top.name:
        whole.add(key)
    else:
        touched.setdefault(key, []).append(shape.dup() if isinstance(shape, db.Box) else shape.bbox())


def note_instance(side, instance):
    layout = base if side == "a" else revision
    for index in layout.layer_indexes():
        box = instance.bbox_per_layer(layout, index)
        if box.empty():
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        counts[key] = counts.get(key, 0) + 1
        if cell_name() != base_top.name:
            whole.add(key)
        else:
            touched.setdefault(key, []).append(box)


def note_cell(side, cell):
    layout = base if side == "a" else revision
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            whole.add((info.layer, info.datatype))


difference = db.LayoutDiff()
difference.on_begin_cell = begin_cell
for kind in ("polygon", "box", "path", "text", "edge"):
    setattr(difference, f"on_{kind}_in_a_only", lambda shape, prop: note_shape("a", shape))
    setattr(difference, f"on_{kind}_in_b_only", lambda shape, prop: note_shape("b", shape))
difference.on_instance_in_a_only = lambda instance, prop: note_instance("a", instance)
difference.on_instance_in_b_only = lambda instance, prop: note_instance("b", instance)
difference.on_cell_in_a_only = lambda cell: note_cell("a", cell)
difference.on_cell_in_b_only = lambda cell: note_cell("b", cell)

# Report each shape of a layer that one layout lacks, since by default the walk only names the layer
difference.on_layer_in_a_only = lambda info: whole.add((info.layer, info.datatype))
difference.on_layer_in_b_only = lambda info: whole.add((info.layer, info.datatype))
identical = difference.compare(base, revision, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames
                               | db.LayoutDiff.DontSummarizeMissingLayers)
print(f"masks: hierarchy compared, {'identical' if identical else f'{len(set(touched) | whole | set(texts))} layers to compare flat'}, "
      f"{time.time() - started:.1f} s", flush=True)


# Flat difference of one layer: the XOR inside the areas that the walk found, or over the whole
# layout in tiles where a cell's own content differs
def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return layout.layer(key[0], key[1]) if index is None else index


def flat_xor(key):
    index_a = layer_index(base, key)
    index_b = layer_index(revision, key)
    if key in whole:
        processor = db.TilingProcessor()
        processor.input("a", base, base_top.cell_index(), index_a)
        processor.input("b", revision, revision_top.cell_index(), index_b)
        result = db.Region()
        processor.output("o", result)
        processor.tile_size(args.tile, args.tile)
        processor.threads = args.threads
        processor.dbu = dbu
        processor.queue("_output(o, a ^ b)")
        processor.execute(f"xor {key[0]}/{key[1]}")
        return result
    window = db.Region()
    for box in touched.get(key, []):
        window.insert(box)
    window.merge()
    if window.is_empty():
        return db.Region()
    shapes_a = db.Region(db.RecursiveShapeIterator(base, base_top, index_a, window, True))
    shapes_b = db.Region(db.RecursiveShapeIterator(revision, revision_top, index_b, window, True))
    return (shapes_a & window) ^ (shapes_b & window)


rows = []
keys = sorted({(info.layer, info.datatype) for layout in (base, revision)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
if args.flat:
    whole.update(keys)
for key in keys:
    name, purpose = names.get(key, ("-", ""))
    label = f"{name}.{purpose}" if purpose else name
    kind = classify(key)
    area = 0.0
    pieces = 0
    if key in touched or key in whole:
        result = flat_xor(key)
        result.merge()
        area = result.area() * dbu * dbu
        pieces = result.count()
    moved_texts = texts.get(key, 0)
    state = "changed" if pieces or moved_texts else "same"
    rows.append((key, label, kind, state, area, pieces, moved_texts, counts.get(key, 0)))
    print(f"masks: {key[0]}/{key[1]} {label} {kind} {state}, {area:.3f} um2 in {pieces} polygons"
          + (f", {moved_texts} labels" if moved_texts else ""), flush=True)

# Report, with the checksums that tie it to both files
changed = [row for row in rows if row[3] == "changed"]
base_changed = [row for row in changed if row[2] in ("base", "other")]
elapsed = time.time() - started
lines = [
    "# Masks that change",
    f"# base {args.base} top {base_top.name} sha256 {checksum(args.base)}",
    f"# revision {args.revision} top {revision_name} sha256 {checksum(args.revision)}",
    "# layer name class state xor_um2 xor_polygons labels hierarchy_differences",
]
lines += [f"{key[0]}/{key[1]} {label} {kind} {state} {area:.3f} {pieces} {moved_texts} {count}"
          for key, label, kind, state, area, pieces, moved_texts, count in rows]
lines.append(f"# changed {' '.join(f'{row[0][0]}/{row[0][1]}' for row in changed) or 'none'}")
lines.append(f"# base layers changed {' '.join(f'{row[0][0]}/{row[0][1]}' for row in base_changed) or 'none'}")
lines.append(f"# compared {len(rows)} layers in {elapsed:.1f} s")
pathlib.Path(args.report).write_text("\n".join(lines) + "\n")

summary = (f"{len(changed)} of {len(rows)} layers change: "
           + (", ".join(f"{row[1]} {row[0][0]}/{row[0][1]}" for row in changed) or "none")
           + f", in {elapsed:.1f} s, report {args.report}")
if args.base_layers_fixed and base_changed:
    for row in base_changed:
        print(f"masks: FAIL base layer {row[1]} {row[0][0]}/{row[0][1]} changed, {row[4]:.3f} um2 in {row[5]} polygons")
    print(f"masks: FAIL {summary}")
    sys.exit(1)
print(f"masks: {'PASS ' if args.base_layers_fixed else ''}{summary}")
