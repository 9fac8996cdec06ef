#!/usr/bin/env python3
"""Netlist with one flop bypassed in a scan chain"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the flops of the chain in shift order
chains = {}
current = None
for line in open(args.chains):
    match = re.match(r"chain (\d+) \d+$", line)
    if match:
        current = chains.setdefault(int(match.group(1)), [])
    elif line.strip() and current is not None:
        current.append(line.strip().replace("\\", ""))
flops = chains.get(args.chain, [])
if len(flops) < 3:
    sys.exit(f"break: chain {args.chain} has {len(flops)} flops")

# Let the flop after the middle one take its scan input from the middle one's source, so
# that the chain is one flop shorter
netlist = open(args.netlist).read()


def instance_text(name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", netlist)
    if match is None:
        sys.exit(f"break: no instance {name} in {args.netlist}")
    return match.start(), netlist.index(");", match.start())


middle = len(flops) // 2
start, end = instance_text(flops[middle])
source = re.search(r"\.SCD\(([^()]*)\)", netlist[start:end]).group(1)
start, end = instance_text(flops[middle + 1])
text = netlist[start:end]
replaced = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({source})", text, count=1)
with open(args.out, "w") as out:
    out.write(netlist[:start] + replaced + netlist[end:])
print(f"break: {flops[middle + 1]} now shifts from the source of {flops[middle]}, "
      f"so chain {args.chain} holds {len(flops) - 1} flops in shift order")
