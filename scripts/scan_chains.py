#!/usr/bin/env python3
"""Scan chains of the routed layout"""

# Runs in OpenROAD's Python, which reads the DEF with the kit's LEF:
#   openroad -python -exit scripts/scan_chains.py --def LAYOUT.def --chains CHAINS --sdc SHIFT.sdc --out FILE
# Without --chains it traces the chains that the layout holds, and --found writes them in the
# stitching report's form, for a layout that was changed after its stitching.

import argparse
import collections
import os
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import stage_settings as settings  # noqa: E402

KIT_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--chains", help="stitching report: 'chain N LENGTH' and the flops in order")
parser.add_argument("--found", help="write the chains found in the layout here, in the stitching report's form")
parser.add_argument("--reference", help="stitching report to list the found chains' differences from")
parser.add_argument("--sdc", required=True, help="shift mode constraints, for the shift clocks")
parser.add_argument("--tech-lef", default=str(KIT_LEF / "sky130_fd_sc_hd.tlef"))
parser.add_argument("--cell-lef", default=str(KIT_LEF / "sky130_fd_sc_hd_merged.lef"))
parser.add_argument("--macro-lef", default=str(ROOT / "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"))
parser.add_argument("--out", help="write the scan description here")
args = parser.parse_args()
if not args.chains and not args.found:
    parser.error("give the stitching report to hold the layout to, or --found to write the chains it holds")

scan = settings.read("scan")
scan_in = scan["scan_in_port"]
scan_out = scan["scan_out_port"]
numbers = [int(number) for number in (scan["fe_chains"] + " " + scan["core_chains"]).split()]

# Cells that a scan path or a clock may pass: buffers, inverters, delay cells and clock gates
PASSING = re.compile(r"__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTING = re.compile(r"__(bufinv|inv|clkinv|clkinvlp)_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


# Stitching reports
def read_stitching(path):
    """Return {chain: (length, flops in shift order)} of a stitching report."""
    chains = {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the stitching report: {error}")
    current = None
    for line in lines:
        header = re.fullmatch(r"chain (\d+) (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = (int(header.group(2)), [])
        elif line.startswith("  ") and current is not None:
            chains[current][1].append(line.strip())
        elif line.strip():
            fail(f"{path}: unreadable line '{line}'")
    if sorted(chains) != sorted(numbers):
        fail(f"{path} has chains {sorted(chains)}, the scan settings {sorted(numbers)}")
    for number, (length, flops) in chains.items():
        if length != len(flops):
            fail(f"{path}: chain {number} states {length} flops and lists {len(flops)}")
    return chains


stitched = read_stitching(args.chains) if args.chains else None
reference = read_stitching(args.reference) if args.reference else None

# Read the shift clocks and held pins of the constraints
try:
    constraints = pathlib.Path(args.sdc).read_text()
except OSError as error:
    fail(f"cannot read the shift constraints: {error}")
periods = {port: float(period) for name, period, port in
           re.findall(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]", constraints, re.M)}
held = re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]", constraints, re.M)
if not periods:
    fail(f"{args.sdc} creates no clock on a port")

# Read the layout
for path in (args.tech_lef, args.cell_lef, args.macro_lef, args.layout):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"cannot read {path}")
db = odb.dbDatabase.create()
for path in (args.tech_lef, args.cell_lef, args.macro_lef):
    odb.read_lef(db, path)
chip = odb.read_def(db.getTech(), args.layout)
if chip is None or chip.getBlock() is None:
    fail(f"{args.layout} did not read")
block = chip.getBlock()
flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SCD") is not None}
print(f"scan: {args.layout}: {len(flops)} scan flops")


def passing(inst):
    """Input and output pins of a buffer, inverter or delay cell, or None for other cells."""
    if not PASSING.search(inst.getMaster().getName()):
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None


def next_stops(net):
    """Follow a net through buffers to the scan inputs and scan output ports that it reaches:
    a list of (kind, name, cells passed, inversions)."""
    stops = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, cells, inversions = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith(f"{scan_out}["):
                stops.append(("port", bterm.getName(), cells, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD" and inst.getName() in flops:
                stops.append(("flop", inst.getName(), cells, inversions))
                continue
            pins = passing(inst)
            if pins and pins[0].getMTerm().getName() == iterm.getMTerm().getName():
                inverted = 1 if INVERTING.search(inst.getMaster().getName()) else 0
                pending.append((pins[1].getNet(), cells + 1, inversions + inverted))
    return stops


clock_ports = {}


def clock_port(net):
    """The port that drives a clock net, through buffers, inverters and clock gates."""
    start = net.getName()
    trail = []
    while net is not None and net.getName() not in clock_ports:
        trail.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            clock_ports[net.getName()] = ports[0]
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"clock net {start} traces back to {net.getName()}, which has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        pins = passing(inst)
        if pins:
            net = pins[0].getNet()
        elif GATE.search(inst.getMaster().getName()):
            net = inst.findITerm("CLK").getNet()
        else:
            fail(f"clock net {start} traces back to {inst.getName()} ({inst.getMaster().getName()})")
    port = clock_ports.get(net.getName()) if net is not None else None
    if port is None:
        fail(f"clock net {start} reaches no port")
    for name in trail:
        clock_ports[name] = port
    return port


# Walk each chain from scan_in to scan_out
chains = {}
on_chains = set()
for number in sorted(numbers):
    port = block.findBTerm(f"{scan_in}[{number}]")
    if port is None or port.getNet() is None:
        fail(f"no net on {scan_in}[{number}]")
    net = port.getNet()
    order = []
    cells = 0
    inversions = 0
    clocks = collections.Counter()
    edges = collections.Counter()
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            place = order[-1] if order else f"{scan_in}[{number}]"
            fail(f"chain {number} continues from {place} to {len(stops)} scan inputs or ports: "
                 + ", ".join(stop[1] for stop in stops[:4]))
        kind, name, passed, inverted = stops[0]
        cells += passed
        inversions += inverted
        if kind == "port":
            end = name
            break
        if name in on_chains:
            fail(f"chain {number} meets {name} a second time")
        on_chains.add(name)
        order.append(name)
        inst = flops[name]
        clock = inst.findITerm("CLK") or inst.findITerm("CLK_N")
        if clock is None or clock.getNet() is None:
            fail(f"{name} has no clock")
        clocks[clock_port(clock.getNet())] += 1
        edges["falling" if clock.getMTerm().getName() == "CLK_N" else "rising"] += 1
        output = inst.findITerm("Q")
        if output is None or output.getNet() is None:
            fail(f"{name} drives no chain from Q")
        net = output.getNet()
    if end != f"{scan_out}[{number}]":
        fail(f"chain {number} from {scan_in}[{number}] ends at {end}")
    if stitched is not None and order != stitched[number][1]:
        at = next((index for index, (found, wanted) in enumerate(zip(order, stitched[number][1])) if found != wanted),
                  min(len(order), len(stitched[number][1])))
        fail(f"chain {number} differs from the stitching at flop {at + 1}: "
             f"{order[at] if at < len(order) else 'end'} in the layout, "
             f"{stitched[number][1][at] if at < len(stitched[number][1]) else 'end'} in {args.chains}")
    if len(clocks) != 1 or len(edges) != 1:
        fail(f"chain {number} mixes clocks {dict(clocks)} or edges {dict(edges)}")
    clock = next(iter(clocks))
    if clock not in periods:
        fail(f"chain {number} shifts on {clock}, which {args.sdc} gives no clock")
    chains[number] = (order, end, clock, next(iter(edges)), cells, inversions % 2 == 1)
    print(f"scan: chain {number}: {len(order)} flops from {scan_in}[{number}] to {end} on {clock}, "
          f"{cells} buffers between them")
left = sorted(set(flops) - on_chains)
if left:
    fail(f"{len(left)} scan flops lie on no chain, such as {left[0]}")

# Differences from a reference stitching
if reference is not None:
    for number, (order, end, clock, edge, cells, inverts) in chains.items():
        before = reference[number][1]
        old_names, new_names = set(before), set(order)
        added = [name for name in order if name not in old_names]
        removed = [name for name in before if name not in new_names]
        moved = [name for name in order if name in old_names] != [name for name in before if name in new_names]
        print(f"scan: chain {number} against {args.reference}: {len(added)} flops added, {len(removed)} removed, "
              f"{'order changed' if moved else 'order kept'}"
              + (f"; added {', '.join(added[:3])}" if added else "")
              + (f"; removed {', '.join(removed[:3])}" if removed else ""))

# Write the chains found
if args.found:
    lines = []
    for number, (order, end, clock, edge, cells, inverts) in chains.items():
        lines.append(f"chain {number} {len(order)}")
        lines += [f"  {name}" for name in order]
    pathlib.Path(args.found).write_text("\n".join(lines) + "\n")
    print(f"scan: chains found in {args.layout} written to {args.found}")

# Write the description
if args.chains:
    source = [f"Generated by scripts/scan_chains.py from {args.layout}, held to the stitching report",
              f"{args.chains} and the shift constraints {args.sdc}."]
else:
    source = [f"Generated by scripts/scan_chains.py from {args.layout}, with the chains traced in it,",
              f"and the shift constraints {args.sdc}."]
report = [f"Scan chains of {chip.getBlock().getName()}", ""] + source + ["",
          "Shift mode holds " + ", ".join(f"{port} at {value}" for value, port in held)
          + f" and shifts with {scan['scan_enable_port']} at 1. "
          "Each chain's first flop takes scan_in and its last drives scan_out.", "",
          f"{'chain':>5}  {'length':>6}  {'scan_in':11}  {'scan_out':11}  {'shift clock':11}  {'period ns':>9}  "
          f"{'edge':7}  {'buffers':>7}  {'inverts':7}"]
for number, (order, end, clock, edge, cells, inverts) in chains.items():
    report.append(f"{number:5d}  {len(order):6d}  {scan_in + f'[{number}]':11}  {end:11}  {clock:11}  "
                  f"{periods[clock]:9.1f}  {edge:7}  {cells:7d}  {'yes' if inverts else 'no':7}")
report.append(f"{'':5}  {sum(len(chain[0]) for chain in chains.values()):6d}  in all")
for number, (order, end, clock, edge, cells, inverts) in chains.items():
    report += ["", f"chain {number}, from {scan_in}[{number}] to {end}"]
    report += [f"  {index:5d}  {name}" for index, name in enumerate(order, start=1)]
if args.out:
    pathlib.Path(args.out).write_text("".join(line.rstrip() + "\n" for line in report))
print(f"scan: {len(chains)} chains, {len(on_chains)} flops" + (f", written to {args.out}" if args.out else ""))
