#!/usr/bin/env python3
"""Opcode unused by the test vectors"""

import argparse
import collections
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

parser = argparse.ArgumentParser()
parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of vector folders")
parser.add_argument("--opcode", default="0x0A", help="opcode that no control beat may carry")
args = parser.parse_args()


def fail(message):
    print(f"unused opcode: FAIL {message}")
    sys.exit(1)


opcode = int(args.opcode, 0)
if not 0 <= opcode <= 0xFF:
    fail(f"opcode {args.opcode} is not a byte")

# Every beat file that a run offers on s_axis
files = sorted(pathlib.Path(args.cases).glob("*/input*.hex"))
if not files:
    fail(f"no input beat files under {args.cases}")

# Check bits 31:24 of every control beat, not only of first beats, so that a packet cut by a
# reset and a beat inside a discarded packet are covered too.
firsts = collections.Counter()
controls = 0
samples = 0
hits = []
for path in files:
    packet_open = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        try:
            data, user, last = int(fields[0], 16), int(fields[1], 16), int(fields[2], 16)
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unreadable beat '{text}'")
        if len(fields) != 3 or len(fields[0]) != 8 or user > 7 or last > 1:
            fail(f"{path}:{number}: unreadable beat '{text}'")
        if not user & 4:
            samples += 1
            continue
        controls += 1
        if not packet_open:
            firsts[data >> 24] += 1
        packet_open = not last
        if data >> 24 == opcode:
            hits.append(f"{path.relative_to(args.cases)}:{number}")
    print(f"unused opcode: {path.relative_to(args.cases)} read")

print(f"unused opcode: {len(files)} files, {samples} sample beats, {controls} control beats")
print("unused opcode: first-beat opcodes " + ", ".join(f"0x{key:02X} x {count}" for key, count in sorted(firsts.items())))
if hits:
    fail(f"0x{opcode:02X} in bits 31:24 of {len(hits)} control beats, first at {hits[0]}")
print(f"unused opcode: PASS, no control beat carries 0x{opcode:02X}")
