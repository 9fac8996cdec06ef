#!/usr/bin/env python3
"""Clock gate enable mutants against the top-level testbench"""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

DELAYED_WRITE = """logic write_enable_late;
    always_ff @(posedge clock) write_enable_late <= write_enable;
    assign write_clock_enable = write_enable_late & write_run;"""

DELAYED_READ = """logic read_enable_late;
    always_ff @(posedge clock) read_enable_late <= read_enable;
    assign read_clock_enable  = read_enable_late & read_run;"""

# A mutant that closes a gate wrongly loses a load, so the testbench must fail on it. One that
# opens a gate only adds edges to registers or ports that hold through them, which changes power
# and no output, so only the RTL assertion named last can catch it.
# name, kind, file, text, replacement, what the change does, runs, assertion message
MUTANTS = [
    ("weights_read_no_stall", "closes", "equalizer.sv",
     ".read_run      (gate_enable | stall_read),", ".read_run      (gate_enable),",
     "weights read port gate without the stall term", ["stalls"], None),
    ("fft_write_no_sweep", "closes", "analysis_fft.sv",
     ".write_run     (gate_enable),", ".write_run     (engine_run),",
     "analysis FFT write port gate on the transform's run, without the initialization sweep",
     ["first_outputs +verilator+rand+reset+2", "workload"], None),
    ("write_select_late", "closes", "sram_256x32.sv",
     "assign write_clock_enable = write_enable & write_run;", DELAYED_WRITE,
     "every SRAM write port gate on the write select delayed one cycle", ["workload"], None),
    ("read_select_late", "closes", "sram_256x32.sv",
     "assign read_clock_enable  = read_enable & read_run;", DELAYED_READ,
     "every SRAM read port gate on the read select delayed one cycle", ["workload"], None),
    ("queue_take_early", "closes", "output_queue.sv",
     ".enable      (sample_take),", ".enable      (sample_valid & active),",
     "output queue gate on the frame flag of the same cycle, not of the cycle before", ["workload", "paced"], None),
    ("readback_no_stall", "closes", "output_queue.sv",
     ".enable      (buffer_write),", ".enable      (readback_take),",
     "readback buffer gate without the stall reader's word", ["stalls", "workload"], None),
    ("storage_no_marker", "closes", "input_fifo_write.sv",
     ".enable      (write_enable),", ".enable      (write_valid),",
     "input FIFO storage gate without the reset marker's write", ["resets", "workload"], None),
    ("fft_read_no_hold", "opens", "analysis_fft.sv",
     ".read_run      (gate_enable),", ".read_run      (1'b1),",
     "analysis FFT read port gate without the frame-hold term", ["workload", "paced"],
     "analysis_fft: FFT memory clocked in a frame hold"),
    ("read_no_select", "opens", "sram_256x32.sv",
     "assign read_clock_enable  = read_enable & read_run;", "assign read_clock_enable  = read_run;",
     "every SRAM read port gate without the select term", ["workload"],
     "read clock edge without the read select"),
    ("queue_no_frame", "opens", "output_queue.sv",
     ".enable      (sample_take),", ".enable      (sample_valid),",
     "output queue gate without the frame term of the take", ["workload", "paced"],
     "output_queue: queue clock edge without a sample taken"),
    ("storage_marker_pending", "opens", "input_fifo_write.sv",
     ".enable      (write_enable),", ".enable      (write_valid | marker_pending),",
     "input FIFO storage gate on a pending marker not yet written", ["workload"],
     "input_fifo_write: storage clock edge without a write"),
]


# Closing mutants that the testbench alone misses, with the unit bench that catches them
LISTED = {
    "queue_take_early": "no final sample arrives in the cycle after a frame's last active cycle, where the two "
                        "flags differ; the output queue unit bench catches it",
    "storage_no_marker": "no clk_fe reset of the testbench leaves the marker's slot holding a word that changes "
                         "an output; the input FIFO unit bench catches it",
}

# Opening mutants whose assertion the testbench never reaches, with the unit bench that does
ASSERT_LISTED = {
    "queue_no_frame": "a final sample never stands through a frame hold, so the gate opens on the same cycles "
                      "as the take; the output queue unit bench fails the assertion",
}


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
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--design", default="design.json", help="design file of the block, from the root")
parser.add_argument("--rtl", default="rtl", help="sources to copy, from the root")
parser.add_argument("--kind", choices=("closes", "opens"), default="closes")
parser.add_argument("--assertions", action="store_true",
                    help="keep the RTL assertions and require each mutant's own assertion to fail")
parser.add_argument("--only", nargs="*", default=None, help="mutants of these names")
args = parser.parse_args()

build = ROOT / args.build
caught = []
survived = []
listed = []
broken = []
for name, kind, file, text, replacement, description, runs, message in MUTANTS:
    if kind != args.kind or (args.only and name not in args.only):
        continue
    if args.assertions and message is None:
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

    # Leave out the RLS start probe, and the RTL assertions unless asked, as in sign-off's
    # mutant runs, so that only the testbench judges
    started = time.time()
    command = [sys.executable, "scripts/run_bench.py", "--build", str(folder / "bench"), "--jobs", str(args.jobs),
               "--design", args.design, "--rtl", str(rtl), "--no-probe", "--only"] + runs
    if not args.assertions:
        command.append("--no-assertions")
    with open(folder / "run.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, text=True)
    lines = (folder / "run.log").read_text().splitlines()
    verdicts = [line for line in lines if line.startswith(("pass ", "FAIL "))]
    if any(line.startswith("build failed") for line in lines) or not verdicts:
        print(f"gate mutants: {name} did not build or run, see {folder / 'run.log'}", flush=True)
        broken.append(name)
        continue
    failing = [line for line in lines if line.startswith("FAIL")]

    # with assertions, the mutant's own assertion must be among the failures
    if args.assertions:
        hits = [line for log in sorted((folder / "bench").glob("*.log"))
                for line in log.read_text().splitlines() if message in line]
        if result.returncode != 0 and failing and hits:
            caught.append(name)
            print(f"gate mutants: {name} caught by its assertion in {time.time() - started:.0f} s, "
                  f"{len(failing)} of {len(verdicts)} runs failed: {hits[0].strip()[:160]}", flush=True)
        elif name in ASSERT_LISTED:
            listed.append(name)
            print(f"gate mutants: {name} survived, a listed survivor: {ASSERT_LISTED[name]}", flush=True)
        else:
            survived.append(name)
            print(f"gate mutants: {name} SURVIVED, no run failed on '{message}', see {folder / 'run.log'}",
                  flush=True)
        continue

    if result.returncode != 0 and failing:
        caught.append(name)
        print(f"gate mutants: {name} caught in {time.time() - started:.0f} s, {len(failing)} of {len(verdicts)} runs "
              f"failed: {failing[0][:160]}", flush=True)
    elif name in LISTED:
        listed.append(name)
        print(f"gate mutants: {name} survived every run ({len(verdicts)}), a listed survivor: {LISTED[name]}",
              flush=True)
    else:
        survived.append(name)
        print(f"gate mutants: {name} survived every run ({len(verdicts)}), see {folder / 'run.log'}", flush=True)

print(f"gate mutants: {len(caught)} caught, {len(survived)} survived{' (' + ', '.join(survived) + ')' if survived else ''}, "
      f"{len(listed)} listed survivors{' (' + ', '.join(listed) + ')' if listed else ''}, "
      f"{len(broken)} not planted or run{' (' + ', '.join(broken) + ')' if broken else ''}")

# An opening mutant without assertions is expected to survive and stays listed. Every other
# survivor, and any mutant that was not planted or run, fails.
if broken or not (caught or survived or listed):
    sys.exit(1)
if args.kind == "opens" and not args.assertions:
    print(f"gate mutants: {len(survived)} opening mutants survive the testbench alone, as listed in the test plan")
    sys.exit(0)
sys.exit(1 if survived else 0)
