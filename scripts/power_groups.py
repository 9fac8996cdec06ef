#!/usr/bin/env python3
"""Power by group from a per-instance power table"""

import argparse
import csv
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff/subband_equalizer.limits.toml"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("sequential", "combinational", "clock", "macro")


def fail(message):
    print(f"power: FAIL {message}")
    sys.exit(1)


def read_table(path):
    """Rows of an instances.tsv as written by the power session or by sign-off."""
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != COLUMNS:
                fail(f"{path}: header {header}, expected {COLUMNS}")
            rows = []
            for number, row in enumerate(reader, 2):
                if len(row) != len(COLUMNS):
                    fail(f"{path} line {number}: {len(row)} fields, expected {len(COLUMNS)}")
                try:
                    watts = [float(value) for value in row[2:]]
                except ValueError:
                    fail(f"{path} line {number}: a power that is not a number: {row[2:]}")
                rows.append((row[0], row[1], *watts))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_groups(path):
    """{instance: group} from the power session's groups.tsv."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != "instance\tgroup":
        fail(f"{path}: no 'instance<TAB>group' header")
    groups = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in GROUPS:
            fail(f"{path} line {number}: unreadable '{line}'")
        groups[fields[0]] = fields[1]
    return groups


def group_by_name(instance, cell, macros):
    """Group without the timer's view, for a table that comes alone: macros by master, registers
    and clock gates by cell, and the tree's own buffers by the name that the tree builder gives."""
    if cell in macros:
        return "macro"
    if re.search(r"__s?dlclkp_", cell) or instance.startswith("clkbuf_"):
        return "clock"
    if re.search(r"__(s?df|s?dl|sedf|edf)[a-z]*_", cell):
        return "sequential"
    return "combinational"


def read_annotation(path):
    """Annotated and counted pins from the power session's log line."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.findall(r"^power: (\d+) of (\d+) connected pins annotated", text, re.M)
    if len(found) != 1:
        fail(f"{path}: {len(found)} lines give the annotated pins, expected one")
    return int(found[0][0]), int(found[0][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power table")
    parser.add_argument("--groups", help="groups.tsv of the power session; without it, cells are grouped by name")
    parser.add_argument("--log", help="power session log, for the share of annotated pins")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of annotated pins, percent")
    parser.add_argument("--macro", default="sky130_sram_1kbyte_1rw1r_32x256_8", help="SRAM master")
    parser.add_argument("--macro-mw", type=float, default=None,
                        help="fixed power added to each SRAM; default the limits' power.macro_mw, 0 to add none")
    parser.add_argument("--label", default="", help="name of the run in the report lines")
    args = parser.parse_args()

    rows = read_table(args.instances)
    label = f" {args.label}" if args.label else ""

    # Share of pins with the workload's activity
    if args.log:
        annotated, pins = read_annotation(args.log)
        share = 100.0 * annotated / pins if pins else 0.0
        print(f"power{label}: {annotated} of {pins} pins annotated ({share:.2f}%)")
        if share < args.min_annotated:
            fail(f"only {share:.2f}% of pins have the workload's activity, below {args.min_annotated}%")

    # Fixed SRAM power from the limits
    macro_mw = args.macro_mw
    if macro_mw is None:
        try:
            limits = tomllib.loads(LIMITS.read_text())
            macro_mw = float(limits["power"]["macro_mw"][args.macro])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            fail(f"no power.macro_mw for {args.macro} in {LIMITS}: {error}")
    sram_count = sum(1 for row in rows if row[1] == args.macro)
    fixed_mw = macro_mw * sram_count
    print(f"power{label}: {sram_count} SRAMs, {macro_mw:g} mW each added from the limits")

    # Group the instances
    groups = read_groups(args.groups) if args.groups else {}
    source = "the timer's clocks and registers" if args.groups else "cell and instance names"
    by_group = dict.fromkeys(GROUPS, 0.0)
    counts = dict.fromkeys(GROUPS, 0)
    gates_mw = 0.0
    gates = 0
    sram_liberty_mw = 0.0
    parts = [0.0, 0.0, 0.0]
    for instance, cell, internal, switching, leakage, total in rows:
        if cell == args.macro:
            group = "macro"
            sram_liberty_mw += total * 1e3
        elif args.groups:
            group = groups.get(instance, "combinational")
        else:
            group = group_by_name(instance, cell, {args.macro})
        by_group[group] += total * 1e3
        counts[group] += total > 0
        if re.search(r"__s?dlclkp_", cell):
            gates_mw += total * 1e3
            gates += 1
        parts[0] += internal * 1e3
        parts[1] += switching * 1e3
        parts[2] += leakage * 1e3
    by_group["macro"] += fixed_mw
    total_mw = sum(by_group.values())

    # Report
    print(f"power{label}: total {total_mw:.1f} mW (internal {parts[0]:.1f}, switching {parts[1]:.1f}, "
          f"leakage {parts[2]:.3f} mW in Liberty, fixed SRAM {fixed_mw:.1f} mW)")
    print(f"power{label}: groups from {source}")
    for group in GROUPS:
        print(f"power{label}: {group:14s} {by_group[group]:7.2f} mW  {counts[group]:6d} instances with power")
    print(f"power{label}:   SRAMs, fixed        {fixed_mw:7.2f} mW")
    print(f"power{label}:   SRAMs, Liberty      {sram_liberty_mw:7.2f} mW")
    print(f"power{label}:   clock gates         {gates_mw:7.2f} mW  {gates:6d} instances")
    if total_mw <= 0:
        fail("the total power is not above zero")


if __name__ == "__main__":
    main()
