#!/usr/bin/env python3
"""Lane count of a synthesized netlist"""

import argparse
import re
import sys

# The sequencer's block cycle counter has log2(1024 / LANES) bits, one flop each
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--define", type=int, required=True, help="lane count of the design file's define")
parser.add_argument("--expected", type=int, required=True, help="lane count that the build expects")
args = parser.parse_args()

text = open(args.netlist).read()
bits = {int(index) for index in re.findall(r"^\s*sky130_fd_sc_hd__\w+\s+\\u_sequencer\.cycle\[(\d+)\]\S*\s+\(", text, re.M)}
if not bits or bits != set(range(len(bits))):
    sys.exit(f"lanes: FAIL the netlist has no whole block cycle counter (flops of bits {sorted(bits)})")
lanes = 1024 >> len(bits)
print(f"lanes: the netlist has a {len(bits)}-bit block cycle counter, so LANES = {lanes}; "
      f"the design file's define gives {args.define}, the build expects {args.expected}")
if lanes != args.define or lanes != args.expected:
    sys.exit(f"lanes: FAIL the netlist was built at LANES = {lanes}, not at the design file's {args.define} "
             f"and the build's {args.expected}")
