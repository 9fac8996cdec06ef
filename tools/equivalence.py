#!/usr/bin/env python3
"""Equivalence job of a netlist against the RTL"""

import argparse
import pathlib
import re
import shutil
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--defines", nargs="*", default=[], help="the design file's defines, as in synthesis")
parser.add_argument("--netlist", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--macro-liberty", required=True)
parser.add_argument("--hints", required=True, help="folder of the synthesis hints, stages included")
parser.add_argument("--threads", default="4")
parser.add_argument("--stitched", action="store_true")
parser.add_argument("--sources", nargs="+", required=True)
args = parser.parse_args()

folder = pathlib.Path(args.folder).resolve()
liberty = [str(pathlib.Path(path).resolve()) for path in (args.liberty, args.macro_liberty)]
inputs = folder / "in"
inputs.mkdir(parents=True, exist_ok=True)
netlist = pathlib.Path(args.netlist).read_text()

# A stitched netlist drives scan_out from the chains: take the port off the reference and
# off a copy of the netlist, and compare in functional mode with scan_en held at 0.
stitched = args.stitched
defines = [flag for define in args.defines for flag in ("-D", define)]
reference = ["gatesyn", "ref", "--top", args.top, *defines, "--lib", liberty[0], "--lib", liberty[1],
             "--threads", args.threads, "-o", str(inputs / "ref.v")]
if stitched:
    reference += ["--remove-port", "scan_out"]
    netlist = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", netlist)
    netlist, found = re.subn(r"(module\s+" + args.top + r"\s*\([^;]*?),\s*scan_out\b", r"\1", netlist, count=1)
    if not found or "output [7:0] scan_out" in netlist:
        raise SystemExit("equivalence: scan_out not found in the netlist's port list")
defined = " ".join(args.defines) or "none"
print(f"equivalence: reference from {len(args.sources)} sources with defines {defined}{', scan_out removed' if stitched else ''}")
subprocess.run(reference + [str(pathlib.Path(source).resolve()) for source in args.sources], check=True)
(inputs / "net.v").write_text(netlist)
shutil.copytree(args.hints, inputs / "hints", dirs_exist_ok=True)

# Take the job keys that the hints ask for, such as clock_gates: as_enables for inferred gates
needed = []
for line in (inputs / "hints/hints.lec").read_text().splitlines():
    asked = re.match(r"# the job needs (\w+: \w+)$", line)
    if asked:
        needed.append(asked.group(1))
print(f"equivalence: the hints ask for {', '.join(needed) or 'no further keys'}")

job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: ['{liberty[0]}', '{liberty[1]}']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_core, clk_fe]
reset: {{rst_core_n: 0, rst_fe_n: 0}}
reset_cycles: 4
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
hints: ['in/hints']
threads: {args.threads}
budget_wall_s: 3600
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']
report_json: 'report.json'
""" + "".join(f"{key}\n" for key in needed)
(folder / "job.yaml").write_text(job)
print(f"equivalence: job written to {folder / 'job.yaml'}")
