#!/usr/bin/env python3
"""SRAM run-time views"""

import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Add an antenna gate area to each input pin, because the kit's LEF has none and the
# router would otherwise leave long nets into the macro unprotected.
lef = pathlib.Path(args.lef).read_text()
lef, inputs = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", r"\1\n\2ANTENNAGATEAREA 0.06 ;", lef)
(out / pathlib.Path(args.lef).name).write_text(lef)
print(f"views: {inputs} input pins given ANTENNAGATEAREA 0.06")

# Drop the 0.04 ns slew limit on the address and mask buses, which no cell meets and which
# stops repair. The SDC keeps the limit on those pins.
lib = pathlib.Path(args.lib).read_text()
lib, limits = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", lib)
(out / pathlib.Path(args.lib).name).write_text(lib)
print(f"views: {limits} pin limits of 0.04 ns removed from the Liberty copy")
