#!/usr/bin/env python3
"""Clock gate enable mutants against the top-level testbench"""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# name, file, text, replacement, what the change does
MUTANTS = [
    ("fft_read_no_hold", "analysis_fft.sv",
     ".read_run      (gate_enable),", ".read_run      (1'b1),",
     "analysis FFT memory read port gate without the frame-hold term"),
    ("read_no_select", "sram_256x32.sv",
     "assign read_clock_enable  = read_enable & read_run;", "assign read_clock_enable  = read_run;",
     "every SRAM read port gate without the select term"),
    ("weights_read_no_stall", "equalizer.sv",
     ".read_run      (gate_enable | stall_read),", ".read_run      (gate_enable),",
     "weights read port gate without the stall term"),
]

# workload, the paced run with holds between frames, and the stall runs
RUNS = ["test=workload", "test=paced", "stalls"]


def plant(rtl, name, file, text, replacement):
    path = rtl / file
    source = path.read_text()
    count = source.count(text)
    if count != 1:
        print(f"gate mutants: {name}: '{text}' found {count} times in {file}, expected once", flush=True)
        return False
    path.write_text(source.replace(text, replacement))
    return True


parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/bench/gate_mutants")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--lanes", type=int, default=2)
parser.add_argument("--rtl", default="rtl", help="sources to copy, from the root")
parser.add_argument("--only", nargs="*", default=None, help="mutants of these names")
args = parser.parse_args()

build = ROOT / args.build
caught = []
survived = []
broken = []
for name, file, text, replacement, description in MUTANTS:
    if args.only and name not in args.only:
        continue
    folder = build / name
    shutil.rmtree(folder, ignore_errors=True)
    rtl = folder / "rtl"
    rtl.mkdir(parents=True)
    for source in (ROOT / args.rtl).glob("*.sv"):
        shutil.copy(source, rtl)
    print(f"gate mutants: {name}, {description}", flush=True)
    if not plant(rtl, name, file, text, replacement):
        broken.append(name)
        continue

    # The runs without the RTL assertions and without the RLS start probe, as in sign-off's
    # mutant runs, so that only the testbench judges
    started = time.time()
    command = [sys.executable, "scripts/run_bench.py", "--build", str(folder / "bench"), "--jobs", str(args.jobs),
               "--lanes", str(args.lanes), "--rtl", str(rtl), "--no-assertions", "--no-probe", "--only"] + RUNS
    with open(folder / "run.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, text=True)
    lines = (folder / "run.log").read_text().splitlines()
    if any(line.startswith("build failed") for line in lines):
        print(f"gate mutants: {name} did not build, see {folder / 'run.log'}", flush=True)
        broken.append(name)
        continue
    failing = [line for line in lines if line.startswith("FAIL")]
    verdicts = [line for line in lines if line.startswith(("pass ", "FAIL "))]
    if result.returncode != 0 and failing:
        caught.append(name)
        print(f"gate mutants: {name} caught in {time.time() - started:.0f} s, {len(failing)} of {len(verdicts)} runs "
              f"failed: {failing[0][:160]}", flush=True)
    else:
        survived.append(name)
        print(f"gate mutants: {name} SURVIVED every run ({len(verdicts)}), see {folder / 'run.log'}", flush=True)

print(f"gate mutants: {len(caught)} caught, {len(survived)} survived{' (' + ', '.join(survived) + ')' if survived else ''}, "
      f"{len(broken)} not planted or built{' (' + ', '.join(broken) + ')' if broken else ''}")
sys.exit(0 if not survived and not broken and caught else 1)
