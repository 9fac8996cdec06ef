#!/usr/bin/env python3
"""Channel hold patch mutants"""

import argparse
import pathlib
import sys

PATCH = pathlib.Path("eco/channel_hold/rtl.patch")

# Each mutant replaces one added line of the patch by another single line, so every hunk keeps
# its line counts and the patch still applies.
MUTANTS = {
    "wrong_slot": (
        "+            pair_hold_next[s] = channel_hold[reference] | channel_hold[reference + 2'(s) + 2'd1];",
        "+            pair_hold_next[s] = channel_hold[reference] | channel_hold[reference + 2'(s)];",
    ),
    "stage_dropped": (
        "+                previous_channel_hold     <= current_channel_hold;",
        "+                previous_channel_hold     <= config_channel_hold;",
    ),
    "opcode_bit": (
        "+    localparam logic [7:0] OPCODE_CHANNEL_HOLD = 8'h08;",
        "+    localparam logic [7:0] OPCODE_CHANNEL_HOLD = 8'h09;",
    ),
    # Take the decoder's register, not a sequencer stage. A stage is loaded again before the
    # first data block is equalized, so its missing reset has no effect at the ports.
    "reset_on_tie": (
        "+            config_channel_hold     <= 4'd0;",
        "+",
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("name", choices=sorted(MUTANTS))
args = parser.parse_args()


def fail(message):
    print(f"mutate: FAIL {message}")
    sys.exit(1)


if not PATCH.is_file():
    fail(f"{PATCH} not found; run from the repository root")

# Find the line, exactly once
lines = PATCH.read_text().split("\n")
old, new = MUTANTS[args.name]
found = [number for number, line in enumerate(lines) if line == old]
if len(found) != 1:
    fail(f"{args.name}: the line '{old[1:].strip()}' occurs {len(found)} times in {PATCH}, not once")

# Replace it in place
number = found[0]
lines[number] = new
PATCH.write_text("\n".join(lines))
print(f"mutate: {args.name} at {PATCH} line {number + 1}")
print(f"mutate:   was  {old[1:].strip()}")
print(f"mutate:   now  {new[1:].strip() or '(empty line)'}")
