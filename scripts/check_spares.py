#!/usr/bin/env python3
"""Reach of the spare cells"""

import argparse
import os
import pathlib
import re
import sys
import time

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import stage_settings as settings  # noqa: E402

KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"
SPARE = re.compile(r"spare_(x\d+y\d+)_([a-z]+)_(\d+)$")
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_\d+$")
MACRO = re.compile(r"^sky130_sram_")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
parser.add_argument("--cell-lef", default=str(KIT / "sky130_fd_sc_hd_merged.lef"))
parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM, for the central band between the macro rows")
parser.add_argument("--report", help="file for the table")
parser.add_argument("--remove-cluster", action="append", default=[], metavar="NAME",
                    help="judge the layout without the spares of this cluster, such as x05y02")
parser.add_argument("--reads", action="store_true",
                    help="also give, for each net that a used spare reads, how far its driver lies from the nearest used spare")
parser.add_argument("--unjudged", action="store_true",
                    help="print the table of a layout whose spares a change has used, without a verdict on the reach")
parser.add_argument("--remove-test-cluster", action="store_true",
                    help="judge the layout without the cluster that the check settings name for the must-fail test")
args = parser.parse_args()

started = time.time()


def fail(message):
    print(f"spares: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"spares: {message} ({time.time() - started:.1f} s)", flush=True)


# Reach limits and the functions of a cluster, from the block's spare settings
try:
    settings_file = settings.path("spares")
    reach = settings.number("spares_check", "spare_reach")
    reach_all = settings.number("spares_check", "spare_reach_all")
    cluster_cells = settings.read("spares")["spare_cells"].split()
except KeyError as missing:
    fail(f"the spare settings lack {missing}")
except (ValueError, OSError, SystemExit) as error:
    fail(f"cannot read the spare settings: {error}")
if not cluster_cells or len(cluster_cells) % 3:
    fail(f"{settings_file}: spare_cells is not a list of function, master and count")
function_master = dict(zip(cluster_cells[0::3], cluster_cells[1::3]))
judged = [function for function in function_master if function != "tie"]
progress(f"reach limits {reach} um in the band and {reach_all} um everywhere, from "
         f"{os.path.relpath(settings.path('spares_check'), ROOT)}; functions {' '.join(function_master)}")

# Cell sizes and output pins
try:
    lef_text = open(args.cell_lef).read()
except OSError as error:
    fail(f"cannot read the cell LEF: {error}")
masters = {}
for name, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND\s+\1", lef_text, re.S):
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
    if not size:
        fail(f"{args.cell_lef}: MACRO {name} has no SIZE")
    outputs = [pin for pin, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S)
               if re.search(r"DIRECTION OUTPUT", pin_body)]
    masters[name] = (float(size.group(1)), float(size.group(2)), outputs)
if not masters:
    fail(f"{args.cell_lef}: no MACRO read")
for function, master in function_master.items():
    if master not in masters:
        fail(f"the spare master {master} of {function} is not in {args.cell_lef}")
try:
    for name, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND\s+\1", open(args.macro_lef).read(), re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        if not size:
            fail(f"{args.macro_lef}: MACRO {name} has no SIZE")
        masters[name] = (float(size.group(1)), float(size.group(2)), [])
except OSError as error:
    fail(f"cannot read the SRAM LEF: {error}")
progress(f"{len(masters)} masters from {args.cell_lef} and {args.macro_lef}")

# Layout
try:
    text = open(args.layout).read()
except OSError as error:
    fail(f"cannot read the layout: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"{args.layout}: no UNITS DISTANCE MICRONS")
unit = float(units.group(1))


def section(name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"{args.layout}: no complete {name} section")
    return int(match.group(1)), match.group(2)


# Components: logic cells and spares, each at its centre
count, components = section("COMPONENTS")
statements = re.findall(r"-\s+(\S+)\s+(\S+)([^;]*);", components)
if len(statements) != count:
    fail(f"{args.layout}: {len(statements)} components read, the section gives {count}")
placement = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b")
logic_names, logic_xy = [], []
macro_boxes = []
spares = {}
skipped = {"macro": 0, "physical": 0}
unplaced = []
for name, master, rest in statements:
    spare = SPARE.match(name)
    if name.startswith("spare_") and not spare:
        fail(f"{args.layout}: {name} is not named spare_<cluster>_<function>_<n>")
    if not spare and MACRO.match(master):
        skipped["macro"] += 1
        placed = placement.search(rest)
        if not placed or master not in masters:
            fail(f"{args.layout}: SRAM {name} is not placed or its master {master} is not in {args.macro_lef}")
        bottom = int(placed.group(2)) / unit
        macro_boxes.append((bottom, bottom + masters[master][1]))
        continue
    if not spare and PHYSICAL.search(master):
        skipped["physical"] += 1
        continue
    if master not in masters:
        fail(f"{args.layout}: {name} has the master {master}, which is not in the cell LEF")
    placed = placement.search(rest)
    if not placed:
        unplaced.append(name)
        continue
    width, height, outputs = masters[master]
    if placed.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    centre = (int(placed.group(1)) / unit + width / 2, int(placed.group(2)) / unit + height / 2)
    if spare:
        cluster, function = spare.group(1, 2)
        if function not in function_master:
            fail(f"{name}: function {function} is not in the spare settings")
        if master != function_master[function]:
            fail(f"{name} is a {master}, the settings give {function_master[function]} for {function}")
        spares[name] = {"cluster": cluster, "function": function, "centre": centre, "outputs": outputs, "pins": {}}
    else:
        logic_names.append(name)
        logic_xy.append(centre)
if unplaced:
    fail(f"{len(unplaced)} logic cells or spares are not placed, such as {unplaced[0]}")
if not spares:
    fail(f"no spare found in {args.layout}")
if not logic_names:
    fail(f"no logic cell found in {args.layout}")
logic_xy = numpy.array(logic_xy)

# Central band: from the top of the south macro row to the foot of the north one
if not macro_boxes:
    fail(f"no SRAM in {args.layout}, so no central band")
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if not die:
    fail(f"{args.layout}: no DIEAREA")
middle = (int(die.group(2)) + int(die.group(4))) / 2 / unit
band_bottom = max((top for bottom, top in macro_boxes if top < middle), default=None)
band_top = min((bottom for bottom, top in macro_boxes if bottom > middle), default=None)
if band_bottom is None or band_top is None:
    fail(f"{args.layout}: the SRAMs do not form a south and a north row")
in_band = (logic_xy[:, 1] >= band_bottom) & (logic_xy[:, 1] <= band_top)
progress(f"central band {band_bottom:.2f} to {band_top:.2f} um, {int(in_band.sum())} of {len(logic_xy)} logic cells in it")
clusters = sorted({spare["cluster"] for spare in spares.values()})
progress(f"{args.layout}: {count} components, {len(logic_names)} logic cells, {len(spares)} spares in "
         f"{len(clusters)} clusters, {skipped['macro']} SRAMs and {skipped['physical']} physical-only cells left out")

# Nets on the spares' pins. A routing point never names an instance, so only connections match.
count, nets = section("NETS")
net = None
headers = 0
for match in re.finditer(r"^\s*-\s+(\S+)|\(\s*(spare_x\d+y\d+_[a-z]+_\d+)\s+(\S+)\s*\)", nets, re.M):
    if match.group(1):
        net = match.group(1)
        headers += 1
    elif match.group(2) in spares:
        spares[match.group(2)]["pins"][match.group(3)] = net
    else:
        fail(f"net {net} connects {match.group(2)}, which is not a placed spare")
if headers != count:
    fail(f"{args.layout}: {headers} nets read, the section gives {count}")
progress(f"{count} nets read")


# Use of each spare: a gate drives a net, a flop takes D off its cluster's low net, a diode sits
# on a net
def used(spare):
    pins = spare["pins"]
    if spare["function"] in ("flop", "rflop"):
        return pins.get("D") != f"spare_{spare['cluster']}_low"
    if spare["function"] == "diode":
        return bool(pins)
    return any(pin in pins for pin in spare["outputs"])


for spare in spares.values():
    spare["used"] = used(spare)


# Nearest unused spare of each function for every logic cell, in blocks of cells to bound memory
def nearest(spare_xy):
    rows = max(1, 4_000_000 // len(spare_xy))
    distance = numpy.empty(len(logic_xy))
    index = numpy.empty(len(logic_xy), dtype=int)
    for start in range(0, len(logic_xy), rows):
        block = logic_xy[start:start + rows]
        manhattan = (numpy.abs(block[:, 0, None] - spare_xy[None, :, 0])
                     + numpy.abs(block[:, 1, None] - spare_xy[None, :, 1]))
        index[start:start + rows] = manhattan.argmin(axis=1)
        distance[start:start + rows] = manhattan[numpy.arange(len(block)), index[start:start + rows]]
    return distance, index


def judge(removed):
    rows = []
    faults = []
    for function, master in function_master.items():
        own = [name for name, spare in spares.items() if spare["function"] == function]
        free = [name for name in own if not spares[name]["used"] and spares[name]["cluster"] not in removed]
        row = {"function": function, "master": master, "spares": len(own), "unused": len(free), "reach": None}
        rows.append(row)
        if function not in judged:
            continue
        if not free:
            faults.append(f"{function} has no unused spare")
            continue
        distance, index = nearest(numpy.array([spares[name]["centre"] for name in free]))
        band_distance = numpy.where(in_band, distance, -1.0)
        farthest = int(band_distance.argmax())
        row.update(reach=float(distance[farthest]), cell=logic_names[farthest], spare=free[index[farthest]],
                   reach_all=float(distance.max()), cell_all=logic_names[int(distance.argmax())])
        if row["reach"] > reach:
            faults.append(f"{function} {row['reach']:.1f} um in the band, beyond the reach of {reach} um")
        if row["reach_all"] > reach_all:
            faults.append(f"{function} {row['reach_all']:.1f} um from {row['cell_all']}, beyond the reach of {reach_all} um")
    return rows, faults


def table(rows):
    lines = [f"{'function':<9} {'master':<30} {'spares':>6} {'unused':>6} {'band um':>8} {'all um':>7}  "
             f"{'farthest logic cell in the band':<44} nearest unused spare"]
    for row in rows:
        if row["reach"] is None:
            unused = "-" if row["function"] not in judged else row["unused"]
            lines.append(f"{row['function']:<9} {row['master']:<30} {row['spares']:>6} {unused:>6} {'-':>8} {'-':>7}  {'-':<44} -")
        else:
            lines.append(f"{row['function']:<9} {row['master']:<30} {row['spares']:>6} {row['unused']:>6} "
                         f"{row['reach']:>8.1f} {row['reach_all']:>7.1f}  {row['cell']:<44} {row['spare']}")
    return lines


# Clusters taken out of the judgement
removed = set(args.remove_cluster)
for cluster in removed:
    if cluster not in clusters:
        fail(f"no cluster {cluster} in {args.layout}")
rows, faults = judge(removed)
if args.remove_test_cluster:
    try:
        cluster = settings.read("spares_check")["spare_test_cluster"]
    except KeyError:
        fail("the spare check settings name no spare_test_cluster")
    if cluster not in clusters:
        fail(f"no cluster {cluster} in {args.layout}")
    progress(f"as built, the band's largest distance is "
             f"{max(row['reach'] for row in rows if row['reach'] is not None):.1f} um; cluster {cluster} is taken out")
    removed.add(cluster)
    rows, faults = judge(removed)
if removed:
    progress(f"judged without the spares of {', '.join(sorted(removed))}")

# Nets of record that used spares read, with the distance from each driver to the nearest used spare
if args.reads:
    component_master = {name: master for name, master, _rest in statements}
    component_place = {name: xy for name, xy in zip(logic_names, logic_xy)}
    used_spares = [name for name, spare in spares.items() if spare["used"] and spare["function"] != "tie"]
    read_nets = {net for spare in used_spares for pin, net in spares[spare]["pins"].items()
                 if net and not net.startswith("spare_") and pin not in spares[spare]["outputs"]}
    reads = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.M | re.S):
        if match.group(1) not in read_nets:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            master = component_master.get(inst)
            if master in masters and pin in masters[master][2] and inst in component_place:
                x, y = component_place[inst]
                nearest = min(used_spares, key=lambda s: abs(spares[s]["centre"][0] - x) + abs(spares[s]["centre"][1] - y))
                distance = abs(spares[nearest]["centre"][0] - x) + abs(spares[nearest]["centre"][1] - y)
                reads.append((distance, match.group(1), inst, nearest))
    reads.sort(reverse=True)
    progress(f"{len(used_spares)} spares used, reading {len(read_nets)} nets of record")
    for distance, net, inst, nearest in reads[:5]:
        print(f"spares: read {net} from {inst}, {distance:.1f} um from the nearest used spare {nearest}")

# Table and verdict
lines = table(rows)
worst = max((row for row in rows if row["reach"] is not None), key=lambda row: row["reach"], default=None)
if worst:
    widest = max((row for row in rows if row["reach"] is not None), key=lambda row: row["reach_all"])
    lines.append(f"largest distance in the band {worst['reach']:.1f} um ({worst['function']}, cluster "
                 f"{spares[worst['spare']]['cluster']}), reach limit {reach} um")
    lines.append(f"largest distance of any logic cell {widest['reach_all']:.1f} um ({widest['function']}, "
                 f"{widest['cell_all']}), reach limit {reach_all} um")
verdict = f"FAIL {'; '.join(faults)}" if faults else "PASS every function within the reach"
if args.unjudged:
    verdict = f"not judged: {len(faults)} reach limits of the base layout exceeded after the change"
    faults = []
lines.append(verdict)
for line in lines:
    print(f"spares: {line}")
if args.report:
    pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.report).write_text(f"{args.layout}\n" + "\n".join(lines) + "\n")
progress("done")
sys.exit(1 if faults else 0)
