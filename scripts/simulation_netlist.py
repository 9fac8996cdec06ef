#!/usr/bin/env python3
"""Gate netlist for simulation with the kit's cell models"""

import argparse
import os
import pathlib
import re
import sys

KIT_MODELS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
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
    """The kit's cell models without its clock gate, which tb/models replaces."""
    cells = (pathlib.Path(folder) / "sky130_fd_sc_hd.v").read_text()
    if KIT_GATE not in cells:
        raise ValueError("the kit's models have no sky130_fd_sc_hd__sdlclkp_4")
    return cells.replace(KIT_GATE, "module sky130_fd_sc_hd__sdlclkp_4_kit (")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for netlist.v, cells.v and files.f")
    parser.add_argument("--kit-models", default=str(KIT_MODELS))
    parser.add_argument("--models", nargs="*", default=[], help="simulation models that join the file list")
    parser.add_argument("--bench", nargs="*", default=[], help="bench files that close the file list")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = pathlib.Path(args.netlist).read_text()
        cells = cell_models(args.kit_models)
    except (OSError, ValueError) as error:
        sys.exit(f"netlist: FAIL {error}")

    # Prepare the netlist and the cells
    netlist, empty = strip_empty(netlist)
    names = instances(netlist)
    netlist, clashes = rename_clashes(netlist, names)
    if not names:
        sys.exit(f"netlist: FAIL no cell instances in {args.netlist}")
    (out / "netlist.v").write_text(netlist)
    (out / "cells.v").write_text(cells)

    # List the files in compile order
    files = [str(pathlib.Path(args.kit_models) / "primitives.v"), str(out / "cells.v")]
    files += args.models + [str(out / "netlist.v")] + args.bench
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"netlist: {args.netlist}: {len(names)} instances, {empty} without connections left out, "
          f"{len(clashes)} nets renamed; files listed in {out / 'files.f'}")


if __name__ == "__main__":
    main()
