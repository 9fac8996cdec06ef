#!/usr/bin/env python3
"""Stall readback patch mutants"""

import argparse
import pathlib
import sys

PATCH = pathlib.Path("eco/stall_readback/rtl.patch")

# Each mutant replaces one added line of the patch by another single line, so every hunk keeps
# its line counts and the patch still applies.
MUTANTS = {
    "decoder_term": (
        "+                                if (last && !config_readback && !readback_queued) begin",
        "+                                if (last && !config_readback) begin",
    ),
    "marker_term": (
        "+    assign starved = ~set_ready & ~(fifo_valid & ~fifo_control & ~fifo_last);",
        "+    assign starved = ~set_ready & ~(fifo_valid & ~fifo_control);",
    ),
    "queued_tied": (
        "+        .readback_queued        (readback_queued),",
        "+        .readback_queued        (1'b0),",
    ),
    # The control bit in place of tlast, so the marker ends starvation again
    "last_bit": (
        "+        .fifo_last              (fifo_data[32]),",
        "+        .fifo_last              (fifo_data[35]),",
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

# find the line, exactly once
lines = PATCH.read_text().split("\n")
old, new = MUTANTS[args.name]
found = [number for number, line in enumerate(lines) if line == old]
if len(found) != 1:
    fail(f"{args.name}: the line '{old[1:].strip()}' occurs {len(found)} times in {PATCH}, not once")

# replace it in place
number = found[0]
lines[number] = new
PATCH.write_text("\n".join(lines))
print(f"mutate: {args.name} at {PATCH} line {number + 1}")
print(f"mutate:   was  {old[1:].strip()}")
print(f"mutate:   now  {new[1:].strip()}")
