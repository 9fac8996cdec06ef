#!/usr/bin/env python3
"""Faulty copies of a synthesized netlist for the duty script's must-fail runs"""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--fault", required=True, choices=["shut", "cell"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
gate = re.compile(r"(sky130_fd_sc_hd__sdlclkp_\d+ clockgate\$_\d+ \((?:[^;]*?))\.GATE\(([^()]*)\)", re.S)

# tie every inferred gate's enable low, so the registers behind them change while the gates are shut
if args.fault == "shut":
    text, count = gate.subn(lambda match: match.group(1) + ".GATE(1'b0)", text)
    print(f"duty-netlist: {count} inferred gate enables tied low")

# turn the logic cell that drives an inferred gate's enable into a latch, which the cone reader refuses
if args.fault == "cell":
    cells = list(re.finditer(r"sky130_fd_sc_hd__(\w+) (\S+) \(([^;]*?)\);", text, re.S))
    for enable in gate.finditer(text):
        net = re.escape(enable.group(2).strip())
        drivers = [match for match in cells if re.search(r"\.(X|Y)\(" + net + r"\s*\)", match.group(3))]
        if len(drivers) == 1:
            break
    else:
        raise SystemExit("duty-netlist: no inferred gate enable comes from a logic cell")
    match = drivers[0]
    pins = re.sub(r"\.A1?\(", ".D(", re.sub(r"\.(X|Y)\(", ".Q(", match.group(3)), count=1)
    text = text[:match.start()] + f"sky130_fd_sc_hd__dlxtp_1 {match.group(2)} ({pins});" + text[match.end():]
    print(f"duty-netlist: {match.group(2)} ({match.group(1)}), driver of {enable.group(2).strip()}, made a latch")

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
