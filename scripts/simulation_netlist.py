#!/usr/bin/env python3
"""Gate netlist for simulation with the kit's cell models"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

KIT_MODELS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
GATE_MODEL = pathlib.Path(__file__).resolve().parent.parent / "tb/models/sky130_fd_sc_hd__sdlclkp_4.v"
HEADER = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
KIT_GATE = "module sky130_fd_sc_hd__sdlclkp_4 ("


def strip_empty(netlist):
    """Drop the fill, decap and tap cells, which connect to nothing. Returns the text and their count."""
    return re.subn(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\([ \t]*\);[ \t]*\n", "", netlist,
                   flags=re.M)


def instances(netlist):
    """Return {instance: master} of every cell instance."""
    return {match.group(4): match.group(2) for match in HEADER.finditer(netlist)}


def rename_clashes(netlist, names):
    """Rename nets that share an instance's name, which the simulators refuse. Every word outside
    the instance names is renamed, so the connections stay as they were. Returns the text and
    the renamed nets."""
    declared = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", netlist, re.M))
    clashes = declared & set(names)
    if not clashes:
        return netlist, clashes
    word = re.compile(r"(?<![\w$\\])(" + "|".join(re.escape(name) for name in sorted(clashes, key=len, reverse=True))
                      + r")(?![\w$])")
    pieces = []
    position = 0
    for match in HEADER.finditer(netlist):
        pieces.append(word.sub(r"\1_net", netlist[position:match.start(4)]))
        pieces.append(match.group(4))
        position = match.end(4)
    pieces.append(word.sub(r"\1_net", netlist[position:]))
    return "".join(pieces), clashes


def cell_models(folder):
    """The kit's cell models without its clock gates, which the model in tb/models replaces. The
    clock tree builder resizes gates, so the model is copied under the name of every other size."""
    cells = (pathlib.Path(folder) / "sky130_fd_sc_hd.v").read_text()
    if KIT_GATE not in cells:
        raise ValueError("the kit's models have no sky130_fd_sc_hd__sdlclkp_4")
    model = GATE_MODEL.read_text()
    if KIT_GATE.replace(" (", "") not in model:
        raise ValueError(f"{GATE_MODEL} does not define sky130_fd_sc_hd__sdlclkp_4")
    copies = []
    for size in sorted(set(re.findall(r"^module sky130_fd_sc_hd__sdlclkp_(\d+) \(", cells, re.M))):
        cells = cells.replace(f"module sky130_fd_sc_hd__sdlclkp_{size} (", f"module sky130_fd_sc_hd__sdlclkp_{size}_kit (")
        if size != "4":
            copies.append(model.replace("sky130_fd_sc_hd__sdlclkp_4", f"sky130_fd_sc_hd__sdlclkp_{size}"))
    return cells + "\n" + "\n".join(copies)


def write_if_changed(path, text):
    """Write a file only when its text changes, so that a simulation build that depends on it
    is not redone."""
    path = pathlib.Path(path)
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def untraced_internals(cells):
    """Keep the wires inside each cell model out of a Verilator trace. Power reads only the
    pins, and the internal wires were more than half of the traced signals, so leaving them
    out shortens the build of a traced netlist."""
    def cut(match):
        ports = {name.strip() for name in match.group(2).split(",")}
        body = re.sub(r"^(\s*(?:wire|reg)\s+(?:\[[^\]]*\]\s*)?([\w$]+)\s*;)$",
                      lambda wire: wire.group(1) if wire.group(2) in ports
                      else f"/* verilator tracing_off */{wire.group(1)} /* verilator tracing_on */", match.group(3), flags=re.M)
        return f"module {match.group(1)}({match.group(2)});{body}endmodule"
    return re.sub(r"^module ([\w$]+)\((.*?)\);(.*?)^endmodule", cut, cells, flags=re.S | re.M)


def liberty_models(liberty, out):
    """Cell models built from the Liberty functions, with no delays, as sign-off simulates a
    netlist. The clock gates have no function there, so the model in tb/models stands in for
    every size."""
    models = pathlib.Path(out) / "liberty_cells.v"
    command = ["yosys", "-q", "-p", "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch "
               f"{liberty}; write_verilog -noattr {models}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        raise ValueError(f"no cell models from {liberty}: {result.stderr.strip()[-500:]}")
    cells = untraced_internals(models.read_text())
    model = GATE_MODEL.read_text()
    sizes = sorted(set(re.findall(r"^\s*cell\s*\(\s*\"?sky130_fd_sc_hd__sdlclkp_(\d+)", pathlib.Path(liberty).read_text(), re.M)))
    copies = [model.replace("sky130_fd_sc_hd__sdlclkp_4", f"sky130_fd_sc_hd__sdlclkp_{size}") for size in sizes if size != "4"]
    return cells + "\n" + "\n".join(copies)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for netlist.v, cells.v and files.f")
    parser.add_argument("--kit-models", default=str(KIT_MODELS))
    parser.add_argument("--liberty", default=None, help="build the cell models from this Liberty in place of the kit's")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models that join the file list")
    parser.add_argument("--bench", nargs="*", default=[], help="bench files that close the file list")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = pathlib.Path(args.netlist).read_text()
        cells = liberty_models(args.liberty, out) if args.liberty else cell_models(args.kit_models)
    except (OSError, ValueError) as error:
        sys.exit(f"netlist: FAIL {error}")

    # Prepare the netlist and the cells
    netlist, empty = strip_empty(netlist)
    names = instances(netlist)
    netlist, clashes = rename_clashes(netlist, names)
    if not names:
        sys.exit(f"netlist: FAIL no cell instances in {args.netlist}")
    write_if_changed(out / "netlist.v", netlist)
    write_if_changed(out / "cells.v", cells)

    # List the files in compile order
    files = [str(out / "cells.v")] if args.liberty else [str(pathlib.Path(args.kit_models) / "primitives.v"), str(out / "cells.v")]
    files += args.models + [str(out / "netlist.v")] + args.bench
    write_if_changed(out / "files.f", "\n".join(files) + "\n")
    print(f"netlist: {args.netlist}: {len(names)} instances, {empty} without connections left out, "
          f"{len(clashes)} nets renamed; files listed in {out / 'files.f'}")


if __name__ == "__main__":
    main()
