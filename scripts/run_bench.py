#!/usr/bin/env python3
"""Build the testbench with Verilator and run every run of design.json"""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/bench")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--only", nargs="*", default=None, help="runs whose plusargs contain these words")
parser.add_argument("--design", default="design.json", help="design file that lists the sources and runs, from the root")
parser.add_argument("--rtl", default=None, help="folder that stands in for rtl/, for a changed copy of the sources")
parser.add_argument("--no-assertions", action="store_true", help="leave the RTL assertions out, as sign-off's mutant runs do")
parser.add_argument("--no-probe", action="store_true", help="leave the RLS start probe out, as sign-off's bench does")
parser.add_argument("--seeds", type=int, nargs="+", default=[1], help="simulator seeds, each run once at each")
parser.add_argument("--start", choices=("zeros", "ones", "random"), default="zeros",
                    help="register and memory contents at time 0, where a run's own plusargs do not set them")
parser.add_argument("--plusargs", nargs="+", default=None, help="runs to make in place of those of the design file")
parser.add_argument("--must-fail", default=None, metavar="TEXT",
                    help="count a run as passed only if it fails with TEXT in its log")
args = parser.parse_args()

sys.path.insert(0, str(ROOT / "scripts"))
import design_files  # noqa: E402

design = design_files.load(args.design)
lanes = design_files.lanes(design)
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
build = ROOT / args.build
build.mkdir(parents=True, exist_ok=True)

# build once, at the lane count of the design file's define, with no parameter override
sources = design["files"]
if args.rtl:
    sources = [str(Path(args.rtl) / Path(name).name) for name in sources]
# The RLS start probe reaches inside the design, so it joins this build and not the sign-off bench.
probe = [] if args.no_probe else ["tb/rls_start_probe.sv"]
files = sources + bench["files"] + probe + ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
                                            "tb/models/sky130_fd_sc_hd__sdlclkp_4.v"]
command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.jobs), "--top-module", bench["top"],
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--no-assert" if args.no_assertions else "--assert", "--Mdir", str(build / "obj"),
           *design_files.define_flags(design),
           "-o", "bench", "--timescale", bench.get("timescale", "1ns/1ps")] + files
print(f"building {design['bench']['top']} at LANES = {lanes}{' from ' + args.rtl if args.rtl else ''}"
      f"{', without assertions' if args.no_assertions else ''}:", " ".join(command[:6]), "...", flush=True)
started = time.time()
result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
if result.returncode != 0:
    print(result.stdout[-4000:], result.stderr[-4000:])
    sys.exit("build failed")
print(f"built in {time.time() - started:.0f} s", flush=True)

# run each entry
failed = 0
passed = 0
start = "+verilator+rand+reset+" + str(("zeros", "ones", "random").index(args.start))
for plusargs in args.plusargs or bench["plusargs"]:
    if args.only and not any(word in plusargs for word in args.only):
        continue
    for seed in args.seeds:
        started = time.time()
        run = subprocess.run([str(build / "obj" / "bench"), f"+verilator+seed+{seed}", start] + plusargs.split()
                             + [f"+period_ns={period}"], cwd=ROOT, capture_output=True, text=True)
        lines = (run.stdout + run.stderr).strip().splitlines()
        # the simulator's own closing report follows the bench's last line
        own = [line for line in lines if not line.startswith("- ")]
        last = own[-1] if own else ""
        ok = run.returncode == 0 and last.strip() == "BENCH PASS" and not any("BENCH FAIL" in l for l in lines)

        # the RLS start monitor must have judged whole blocks
        monitored = [l for l in lines if l.startswith("RLS starts: ") and not l.startswith("RLS starts: 0 ")
                     and "not checked" not in l]
        if not monitored and not args.no_probe:
            lines.append("the RLS start monitor judged no whole block")
            ok = False

        # a run that must fail passes only on a failure of the kind named
        if args.must_fail is not None:
            caught = [l for l in own if args.must_fail in l]
            ok = run.returncode in (0, 1) and any("BENCH FAIL" in l for l in lines) and bool(caught)
            lines.append(f"first line with '{args.must_fail}': {caught[0] if caught else 'none'}")
        name = plusargs.replace("+", "").replace(" ", "_").replace("=", "-")
        if args.seeds != [1]:
            name += f"_seed-{seed}"
        (build / (name + ".log")).write_text(run.stdout + run.stderr)
        figures = [l for l in lines if l.startswith("FIGURE")]
        seed_note = f" seed {seed}" if args.seeds != [1] else ""
        verdict = ("pass" if ok else "FAIL") if args.must_fail is None else ("failed as required" if ok else "FAIL, not as required")
        print(f"{verdict} {plusargs}{seed_note} ({time.time() - started:.1f} s) {' '.join(figures)}", flush=True)
        if args.must_fail is not None:
            print("   ", lines[-1])
        elif not ok:
            print("   ", "\n    ".join(lines[-6:]))
        passed += ok
        failed += not ok

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
