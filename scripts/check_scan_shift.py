#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed netlist"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_MODELS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="stitching report: 'chain N LENGTH' lines")
parser.add_argument("--build", required=True)
parser.add_argument("--kit-models", default=str(KIT_MODELS))
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

started = time.time()
build = pathlib.Path(args.build)
build.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


# Read the chain lengths that the stitching wrote
try:
    report = pathlib.Path(args.chains).read_text()
except OSError as error:
    fail(f"cannot read the chain report: {error}")
lengths = {}
for line in report.splitlines():
    match = re.match(r"chain (\d+) (\d+)$", line)
    if match:
        lengths[int(match.group(1))] = int(match.group(2))
    elif line.startswith("chain"):
        fail(f"{args.chains}: unreadable line '{line}'")
if sorted(lengths) != list(range(CHAINS)) or min(lengths.values()) == 0:
    fail(f"{args.chains} gives chains {sorted(lengths)}, expected 0 to {CHAINS - 1} with flops")
print(f"scan: {args.chains}: " + ", ".join(f"chain {n} {lengths[n]}" for n in sorted(lengths)))

# Read the netlist; every scan flop must be on a chain
try:
    netlist = pathlib.Path(args.netlist).read_text()
except OSError as error:
    fail(f"cannot read the netlist: {error}")

# Drop the fill, decap and tap cells, which connect to nothing
netlist, empty = re.subn(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\);[ \t]*\n", "", netlist,
                         flags=re.M)
if empty:
    print(f"scan: left out {empty} instances without connections")

# Count the scan flops by their masters
header = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
instances = {}
for match in header.finditer(netlist):
    instances[match.group(4)] = match.group(2)
flops = sum(1 for master in instances.values() if master.startswith("sky130_fd_sc_hd__sdf"))
print(f"scan: {args.netlist}: {len(instances)} instances, {flops} scan flops")
if flops != sum(lengths.values()):
    fail(f"{flops} scan flops in the netlist, {sum(lengths.values())} on the chains")

# Rename nets that share an instance's name, which the simulator refuses. Every word outside
# the instance names is renamed, so the connections stay as they were.
declared = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", netlist, re.M))
clashes = declared & set(instances)
if clashes:
    word = re.compile(r"(?<![\w$\\])(" + "|".join(re.escape(name) for name in sorted(clashes, key=len, reverse=True))
                      + r")(?![\w$])")
    pieces = []
    position = 0
    for match in header.finditer(netlist):
        pieces.append(word.sub(r"\1_net", netlist[position:match.start(4)]))
        pieces.append(match.group(4))
        position = match.end(4)
    pieces.append(word.sub(r"\1_net", netlist[position:]))
    netlist = "".join(pieces)
    print(f"scan: renamed {len(clashes)} nets that share the name of an instance, such as {sorted(clashes)[0]}")
(build / "netlist.v").write_text(netlist)

# Take the kit's cell models without its clock gate, which tb/models replaces
try:
    cells = (pathlib.Path(args.kit_models) / "sky130_fd_sc_hd.v").read_text()
except OSError as error:
    fail(f"cannot read the cell models: {error}")
gate = "module sky130_fd_sc_hd__sdlclkp_4 ("
if gate not in cells:
    fail("the kit's models have no sky130_fd_sc_hd__sdlclkp_4")
(build / "cells.v").write_text(cells.replace(gate, "module sky130_fd_sc_hd__sdlclkp_4_kit ("))

# Build the bench on the netlist
sources = [str(pathlib.Path(args.kit_models) / "primitives.v"), str(build / "cells.v")]
sources += sorted(str(path) for path in (ROOT / "tb/models").glob("*.v"))
sources += [str(build / "netlist.v"), str(ROOT / "tb/scan_shift/scan_shift_tb.sv")]
# The bench runs for a few thousand cycles, so the compiler's optimization costs far more than it saves
command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
           "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
           "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-assign", "unique", "--x-initial", "unique",
           "-Wno-lint", "-Wno-style", "--Mdir", str(build / "obj")] + sources
print(f"scan: building the bench on {len(instances)} instances")
with open(build / "build.log", "w") as log:
    status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
if status != 0:
    print((build / "build.log").read_text()[-3000:])
    fail(f"the bench did not build, see {build / 'build.log'}")
print(f"scan: built in {time.time() - started:.0f} s")

# Shift a pattern through every chain
plusargs = [f"+length{n}={lengths[n]}" for n in range(CHAINS)]
run = [str(build / "obj/Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + plusargs
result = subprocess.run(run, capture_output=True, text=True)
(build / "run.log").write_text(result.stdout + result.stderr)
print(result.stdout + result.stderr, end="")
missed = []
reported = 0
for line in result.stdout.splitlines():
    match = re.match(r"scan: chain (\d+) on \w+: (\d+) flops, (?:pattern out after (\d+) shifts|pattern never seen)", line)
    if match:
        reported += 1
        if match.group(3) is None or int(match.group(3)) != lengths[int(match.group(1))]:
            missed.append(match.group(1))
if reported != CHAINS:
    fail(f"{reported} of {CHAINS} chains reported, exit status {result.returncode}, see {build / 'run.log'}")
if missed or result.returncode != 0:
    fail(f"{len(missed)} of {CHAINS} chains missed their length (chain {', '.join(missed) or 'none'}), "
         f"exit status {result.returncode}")
print(f"scan: {CHAINS} of {CHAINS} chains of {args.netlist} shift in exactly their length "
      f"({sum(lengths.values())} flops, {time.time() - started:.0f} s)")
