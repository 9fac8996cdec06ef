#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed netlist"""

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))
import simulation_netlist as simulation  # noqa: E402
import stage_settings as settings  # noqa: E402

KIT_MODELS = simulation.KIT_MODELS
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
netlist, empty = simulation.strip_empty(netlist)
if empty:
    print(f"scan: left out {empty} instances without connections")

# Count the scan flops by their masters. The design is full scan, so a flop that the scan swap
# would have replaced must not remain.
instances = simulation.instances(netlist)
flops = sum(1 for master in instances.values() if master.startswith("sky130_fd_sc_hd__sdf"))
plain_flop = re.compile(settings.read("scan")["scan_flop_pattern"])
plain = sorted(name for name, master in instances.items() if plain_flop.match(master))
print(f"scan: {args.netlist}: {len(instances)} instances, {flops} scan flops, {len(plain)} flops without scan")
if plain:
    fail(f"the netlist holds {len(plain)} flops without scan, such as {plain[0]} ({instances[plain[0]]})")
if flops != sum(lengths.values()):
    fail(f"{flops} scan flops in the netlist, {sum(lengths.values())} on the chains")

# Rename nets that share an instance's name, which the simulator refuses
netlist, clashes = simulation.rename_clashes(netlist, instances)
if clashes:
    print(f"scan: renamed {len(clashes)} nets that share the name of an instance, such as {sorted(clashes)[0]}")
(build / "netlist.v").write_text(netlist)

# Take the kit's cell models without its clock gate, which tb/models replaces
try:
    cells = simulation.cell_models(args.kit_models)
except (OSError, ValueError) as error:
    fail(f"cannot read the cell models: {error}")
(build / "cells.v").write_text(cells)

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
