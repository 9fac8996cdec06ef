#!/usr/bin/env python3
"""Setup slack by path group"""

import re
import sys

# Read the end-point report: a header for each group, then one line for each endpoint
groups = {}
group = None
for line in open(sys.argv[1]):
    header = re.match(r"max_delay/setup group (.+)", line)
    if header:
        group = header.group(1).strip()
        groups[group] = []
        continue
    row = re.match(r"(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
    if row and group:
        groups[group].append((float(row.group(4)), row.group(1)))

print(f"{'group':16} {'endpoints':>9} {'WNS ns':>8} {'TNS ns':>9} {'failing':>8}  worst endpoint")
for group, ends in groups.items():
    worst = min(ends)
    tns = sum(slack for slack, _ in ends if slack < 0)
    failing = sum(1 for slack, _ in ends if slack < 0)
    print(f"{group:16} {len(ends):9d} {worst[0]:8.3f} {tns:9.3f} {failing:8d}  {worst[1]}")
