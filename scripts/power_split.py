#!/usr/bin/env python3
"""Split a sign-off power report by part and by unit"""

import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_netlist  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

PARTS = [
    ("sram_fixed", "SRAM macros, fixed power of the limits"),
    ("sram_clock", "SRAM clock pins"),
    ("flop", "flip-flops"),
    ("tree", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("logic", "combinational logic with repair, hold and SRAM pin buffers"),
    ("fill", "fill, tap, decap and diode cells"),
]

# sub-units shown apart from the unit that holds them
SUB_UNITS = ("u_equalizer.u_rls",)


class SplitError(Exception):
    pass


def read_instances(path):
    """Rows of sign-off's power/instances.tsv, powers in mW."""
    path = Path(path)
    if not path.is_file():
        raise SplitError(f"no power report at {path}")
    rows = []
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise SplitError(f"{path}: columns {', '.join(missing)} missing from the header {header}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SplitError(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            try:
                row = {"instance": fields[index["instance"]], "cell": fields[index["cell"]]}
                for column in COLUMNS[2:]:
                    value = float(fields[index[column]])
                    if not math.isfinite(value):
                        raise ValueError(value)
                    row[column.replace("_w", "_mw")] = value * 1e3
            except ValueError:
                raise SplitError(f"{path} line {number}: cannot read '{line.strip()}'")
            if not row["instance"] or not row["cell"]:
                raise SplitError(f"{path} line {number}: no instance or cell name")
            rows.append(row)
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def sram_clock_mw(row):
    """Clock-pin power of an SRAM row: the macro's Liberty puts its internal power on clk0 and clk1 alone."""
    return row["internal_mw"]


def fixed_macro_mw(limits):
    """The fixed power of each macro from the limits' [power] macro_mw table."""
    path = Path(limits)
    if not path.is_file():
        raise SplitError(f"no limits file at {path}")
    table = tomllib.loads(path.read_text()).get("power", {}).get("macro_mw", {})
    if not table:
        raise SplitError(f"{path}: no [power] macro_mw entries")
    return table


def top_units(rtl):
    """Instance names of the top module's units."""
    path = Path(rtl)
    if not path.is_file():
        raise SplitError(f"no top-level RTL at {path}")
    names = re.findall(r"^\s*(?:\w+(?:\s*#\([^;]*?\))?\s+|\)\s*)(u_\w+)\s*\(", path.read_text(), re.M)
    if not names:
        raise SplitError(f"{path}: no unit instances found")
    return set(names)


def unit_of(name, units):
    first = name.split(".")[0]
    if first not in units:
        return None
    for sub in SUB_UNITS:
        if name.startswith(sub + "."):
            return sub
    return first


def clock_tree(instances, driven, inputs):
    """Buffers and inverters between the clock ports and the clock pins, with the sinks below each."""
    sinks = []
    for name, (cell, pins) in instances.items():
        kind = cell_netlist.cell_kind(cell)
        if kind in ("flop", "latch"):
            sinks.append((name, pins.get("CLK") or pins.get("GATE_N") or pins.get("GATE")))
        elif kind == "gate":
            sinks.append((name, pins.get("CLK")))
        elif kind == "macro":
            sinks += [(name, pins.get("clk0")), (name, pins.get("clk1"))]
    below = collections.defaultdict(set)
    for sink, net in sinks:
        for _ in range(64):
            if not net or net in inputs or net not in driven:
                break
            driver, _pin = driven[net]
            cell, pins = instances[driver]
            base = cell_netlist.base_cell(cell)
            kind = cell_netlist.cell_kind(cell)
            if kind == "gate":
                net = pins.get("CLK")
                continue
            if kind != "logic" or not base.startswith(cell_netlist.CLOCK_BUFFERS):
                break
            below[driver].add(sink)
            net = pins.get("A")
    return below


def attribute_by_loads(instances, units, known):
    """Units of the cells that carry none in their name, from the cells that they drive, by majority."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in cell_netlist.OUTPUT_PINS and net:
                loads[net].append(name)
    outputs = {name: [net for pin, net in pins.items() if pin in cell_netlist.OUTPUT_PINS and net]
               for name, (cell, pins) in instances.items()}
    resolved = dict(known)
    pending = [name for name in instances if name not in resolved]
    for _ in range(200):
        changed = False
        still = []
        for name in pending:
            votes = collections.Counter(resolved[load] for net in outputs[name] for load in loads[net] if load in resolved)
            if votes:
                resolved[name] = votes.most_common(1)[0][0]
                changed = True
            else:
                still.append(name)
        pending = still
        if not changed or not pending:
            break
    return resolved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the netlist of the same layout, for the clock tree and the units")
    parser.add_argument("--limits", default="signoff/subband_equalizer.limits.toml", help="fixed macro power")
    parser.add_argument("--rtl", default="rtl/subband_equalizer.sv", help="top-level RTL that names the units")
    parser.add_argument("--report", default=None, help="sign-off's report.json of the same run, to compare the total")
    parser.add_argument("--out", required=True, help="text table; CSV files are written beside it")
    args = parser.parse_args()

    try:
        print(f"power-split: reading {args.instances}", flush=True)
        rows = read_instances(args.instances)
        fixed = fixed_macro_mw(args.limits)
        units = top_units(args.rtl)
        print(f"power-split: reading {args.netlist}", flush=True)
        instances, inputs = cell_netlist.read_netlist(args.netlist)
    except (SplitError, cell_netlist.NetlistError) as error:
        print(f"power-split: FAIL {error}")
        return 1

    # every cell of the netlist must have a row, and every row a cell or a physical-only kind
    reported = {row["instance"] for row in rows}
    unreported = [name for name in instances if name not in reported]
    if unreported:
        print(f"power-split: FAIL {len(unreported)} netlist instances have no power row, first {unreported[0]}")
        return 1
    strays = [row["instance"] for row in rows if row["instance"] not in instances
              and cell_netlist.cell_kind(row["cell"]) != "fill"
              and not cell_netlist.base_cell(row["cell"]).startswith(("conb", "diode"))]
    if strays:
        print(f"power-split: FAIL {len(strays)} power rows are neither in the netlist nor physical-only cells, first {strays[0]}")
        return 1

    # parts
    driven = cell_netlist.drivers(instances)
    tree = clock_tree(instances, driven, inputs)
    print(f"power-split: {len(tree)} clock tree buffers and inverters", flush=True)
    part_of = {}
    for row in rows:
        name, cell = row["instance"], row["cell"]
        kind = cell_netlist.cell_kind(cell)
        if kind == "macro":
            if cell not in fixed:
                print(f"power-split: FAIL macro {name} ({cell}) has no fixed power in {args.limits}")
                return 1
            part_of[name] = "sram_clock"
        elif kind in ("flop", "latch"):
            part_of[name] = "flop"
        elif kind == "gate":
            part_of[name] = "gate"
        elif kind == "fill":
            part_of[name] = "fill"
        elif name in tree:
            part_of[name] = "tree"
        else:
            part_of[name] = "logic"

    # units: from the name, else clock tree cells from their sinks and other cells from their loads
    known = {}
    for name in instances:
        unit = unit_of(name, units)
        if unit:
            known[name] = unit
    for name, sinks in tree.items():
        sink_units = {unit_of(sink, units) for sink in sinks}
        if len(sink_units) == 1 and None not in sink_units:
            known[name] = sink_units.pop()
        elif name not in known:
            known[name] = "clock tree, shared"
    resolved = attribute_by_loads(instances, units, known)
    named = sum(1 for name in instances if unit_of(name, units))

    by_part = collections.Counter()
    by_part_count = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for row in rows:
        part = part_of[row["instance"]]
        unit = resolved.get(row["instance"]) or unit_of(row["instance"], units) or "layout"
        by_part[part] += row["total_mw"]
        by_part_count[part] += 1
        by_unit[unit][part] += row["total_mw"]
        by_unit[unit]["count"] += 1
    macros = [row for row in rows if cell_netlist.cell_kind(row["cell"]) == "macro"]
    for row in macros:
        by_part["sram_fixed"] += fixed[row["cell"]]
        by_unit[resolved[row["instance"]]]["sram_fixed"] += fixed[row["cell"]]
    by_part_count["sram_fixed"] = len(macros)
    total = sum(by_part.values())
    internal = sum(row["internal_mw"] for row in rows)
    switching = sum(row["switching_mw"] for row in rows)
    leakage = sum(row["leakage_mw"] for row in rows)

    # compare with the run's own figure
    comparison = "no report.json given, so the total is not compared with the run's power_mw"
    if args.report:
        path = Path(args.report)
        if not path.is_file():
            print(f"power-split: FAIL no report at {path}")
            return 1
        figures = json.loads(path.read_text()).get("figures", {})
        if "power_mw" not in figures:
            print(f"power-split: FAIL {path} has no power_mw figure")
            return 1
        signed = float(figures["power_mw"])
        if abs(signed - total) > 0.001 * signed:
            print(f"power-split: FAIL the split adds up to {total:.3f} mW, the run's power_mw is {signed:.3f}")
            return 1
        comparison = f"the run's power_mw is {signed:.2f} mW"

    # text and CSV
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    unit_order = sorted(by_unit, key=lambda unit: -sum(value for key, value in by_unit[unit].items() if key != "count"))
    lines = [f"Power split of {args.instances} ({len(rows)} instances) with {args.netlist}",
             f"total {total:.2f} mW: internal {internal:.2f}, switching {switching:.2f}, leakage {leakage:.3f}, "
             f"fixed SRAM {by_part['sram_fixed']:.2f}; {comparison}",
             "SRAM clock pins are each macro's own row, whose Liberty puts its internal power on clk0 and clk1 alone, "
             "with the same energy per edge on both pins.",
             f"{named} of {len(instances)} netlist cells carry a unit in their name; the clock tree is placed by its sinks, "
             "and other cells by the cells that they drive, by majority.", "",
             f"{'part':62s} {'instances':>9s} {'mW':>8s} {'share':>6s}"]
    for key, label in PARTS:
        lines.append(f"{label:62s} {by_part_count[key]:9d} {by_part[key]:8.2f} {by_part[key] / total:6.1%}")
    lines.append(f"{'total':62s} {sum(by_part_count.values()):9d} {total:8.2f}")
    lines += ["", f"{'unit':26s} {'cells':>7s} " + " ".join(f"{key:>10s}" for key, _label in PARTS) + f" {'total':>8s}"]
    for unit in unit_order:
        figures = by_unit[unit]
        unit_total = sum(figures[key] for key, _label in PARTS)
        lines.append(f"{unit:26s} {figures['count']:7d} " + " ".join(f"{figures[key]:10.3f}" for key, _label in PARTS)
                     + f" {unit_total:8.2f}")
    out.write_text("\n".join(lines) + "\n")
    with open(out.with_name(out.stem + "_parts.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["part", "instances", "mw"])
        for key, label in PARTS:
            writer.writerow([label, by_part_count[key], f"{by_part[key]:.4f}"])
    with open(out.with_name(out.stem + "_units.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "cells"] + [key for key, _label in PARTS] + ["total"])
        for unit in unit_order:
            figures = by_unit[unit]
            writer.writerow([unit, figures["count"]] + [f"{figures[key]:.4f}" for key, _label in PARTS]
                            + [f"{sum(figures[key] for key, _label in PARTS):.4f}"])
    print("\n".join(lines))
    print(f"power-split: wrote {out} and its CSV files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
