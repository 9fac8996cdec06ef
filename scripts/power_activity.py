#!/usr/bin/env python3
"""Workload activity of a stage netlist"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import simulation_netlist as simulation  # noqa: E402

HARNESS = ROOT / "tb/power/activity_main.cpp"
MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_4.v", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
WINDOW = re.compile(r"^FIGURE steady_(from|to)_ns (\d+)$", re.M)


def fail(message):
    print(f"activity: FAIL {message}", flush=True)
    sys.exit(1)


def bench_passed(text):
    """The bench's verdict, as sign-off reads it: the last own line is BENCH PASS and nothing failed."""
    own = [line for line in text.strip().splitlines() if not line.startswith("- ")]
    return bool(own) and own[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text


def steady_window(text, source):
    """(from_ns, to_ns) from the workload's FIGURE lines."""
    found = dict(WINDOW.findall(text))
    if set(found) != {"from", "to"}:
        fail(f"{source} prints no steady window (FIGURE steady_from_ns and steady_to_ns)")
    return int(found["from"]), int(found["to"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True, help="folder of the simulation build, kept between runs")
    parser.add_argument("--out", required=True, help="folder for the activity file, its scope and the run's log")
    parser.add_argument("--window", choices=("steady", "whole"), default="steady",
                        help="the workload's steady part, which the bench marks, or the whole run")
    parser.add_argument("--design", default="design.json", help="design file of the block, from the root")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--liberty", required=True, help="Liberty whose functions give the cell models")
    parser.add_argument("--simulator", default="verilator",
                        help="command that takes Verilator's options and builds the traced bench")
    parser.add_argument("--rtl-log", default=None, help="log of the RTL workload run, whose FIGURE lines give the window")
    args = parser.parse_args()

    started = time.time()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sys.path.insert(0, str(ROOT / "scripts"))
    import design_files
    design = design_files.load(args.design)
    bench = design["bench"]
    workload = [plusargs for plusargs in bench["plusargs"] if "workload" in plusargs]
    if len(workload) != 1:
        fail(f"design.json names {len(workload)} workload runs, expected one")
    period = design["clocks"][0]["period_ns"]

    # Take the window from the RTL run, which the gate run must repeat
    window = None
    if args.window == "steady":
        if not args.rtl_log:
            fail("the steady window needs the RTL workload run's log (--rtl-log)")
        try:
            rtl_text = pathlib.Path(args.rtl_log).read_text()
        except OSError as error:
            fail(f"cannot read the RTL run's log: {error}")
        if not bench_passed(rtl_text):
            fail(f"the RTL workload run did not pass, see {args.rtl_log}")
        window = steady_window(rtl_text, args.rtl_log)
        print(f"activity: steady window {window[0]} to {window[1]} ns from the RTL run", flush=True)

    # Prepare the netlist and the cell models
    listing = subprocess.run([sys.executable, str(ROOT / "scripts/simulation_netlist.py"), "--netlist", args.netlist,
                              "--out", str(build / "sim"), "--liberty", args.liberty, "--models", *MODELS, "--bench", *bench["files"]],
                             cwd=ROOT, capture_output=True, text=True)
    print(listing.stdout, end="", flush=True)
    if listing.returncode != 0:
        fail(f"the netlist could not be prepared: {listing.stderr.strip() or listing.stdout.strip()}")

    # Build the bench on the netlist. Tracing stops at the cells' ports, three levels down, and
    # takes names that begin with an underscore, as most of synthesis' names do.
    command = [*args.simulator.split(), "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-depth", "3", "--trace-underscore",
               "-j", str(args.jobs), "--top-module", bench["top"], "--prefix", "Vbench",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", bench.get("timescale", "1ns/1ps"),
               *design_files.define_flags(design), "--Mdir", str(build / "obj"), "-o", "activity",
               "-f", str(build / "sim/files.f"), str(HARNESS)]
    print(f"activity: building the bench on {args.netlist}", flush=True)
    with open(build / "build.log", "w") as log:
        status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        print((build / "build.log").read_text()[-3000:])
        fail(f"the bench did not build, see {build / 'build.log'}")
    print(f"activity: built in {time.time() - started:.0f} s", flush=True)

    # Run the workload and dump the window's activity
    saif = out / "workload.saif"
    saif.unlink(missing_ok=True)
    plusargs = workload[0].split() + [f"+period_ns={period}", f"+saif={saif}", "+verilator+rand+reset+0"]
    if window:
        plusargs += [f"+from_ns={window[0]}", f"+to_ns={window[1]}"]
    running = time.time()
    run = subprocess.run([str(build / "obj/activity"), *plusargs], cwd=ROOT, capture_output=True, text=True)
    text = run.stdout + run.stderr
    (out / "run.log").write_text(text)
    print(f"activity: ran {workload[0]} in {time.time() - running:.0f} s", flush=True)
    harness = [line for line in text.splitlines() if line.startswith("activity: ")]
    verdict_lines = [line for line in text.splitlines() if not line.startswith("activity: ")]
    if run.returncode != 0 or not bench_passed("\n".join(verdict_lines)):
        print("\n".join(text.strip().splitlines()[-8:]))
        fail(f"the workload run failed on the netlist (exit {run.returncode}), see {out / 'run.log'}")
    if window and steady_window(text, out / "run.log") != window:
        fail(f"the netlist's steady window {steady_window(text, out / 'run.log')} differs from the RTL's {window}")
    if not saif.is_file() or saif.stat().st_size == 0:
        fail(f"the run wrote no activity to {saif}")
    print("\n".join(harness), flush=True)

    # Find the scope of the design in the activity file, following the nesting of its brackets
    scopes = []
    depth = 0
    with saif.open() as handle:
        for line in handle:
            stripped = line.strip()
            while scopes and depth <= scopes[-1][1]:
                scopes.pop()
            if stripped.startswith("(INSTANCE "):
                scopes.append((stripped.split()[1], depth))
                if scopes[-1][0] == "dut":
                    break
            depth += stripped.count("(") - stripped.count(")")
    if not scopes or scopes[-1][0] != "dut":
        fail(f"{saif} has no dut instance")
    scopes = [name for name, _ in scopes]
    scope = "/".join(scopes)
    (out / "scope.txt").write_text(scope + "\n")
    print(f"activity: {saif}, scope {scope}, {saif.stat().st_size / 1e6:.0f} MB, {time.time() - started:.0f} s in all",
          flush=True)


if __name__ == "__main__":
    main()
