#!/usr/bin/env python3
"""Patched copy of the sources for the readback ECO"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
parser.add_argument("--patches", nargs="*", default=[], help="patches to apply in this order, -p1 from the root")
args = parser.parse_args()

out = ROOT / args.out

# copy the release sources
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb"):
    shutil.copytree(ROOT / folder, out / folder)
shutil.copy(ROOT / "design.json", out / "design.json")
print(f"eco_sources: copied rtl, tb and design.json to {args.out}")

# apply each patch, and stop on any hunk that does not apply cleanly
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(out),
                             "-i", str(ROOT / patch)], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        print(result.stderr.strip())
        shutil.rmtree(out)
        sys.exit(f"eco_sources: {patch} does not apply cleanly to the release sources")
    print(f"eco_sources: applied {patch}")

# Point the copy's file lists at the copy, since sign-off reads them from the project's root.
design = json.loads((out / "design.json").read_text())
prefix = Path(args.out)


def moved(name):
    return str(prefix / name) if name.startswith(("rtl/", "tb/")) else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
missing = [name for name in design["files"] + design["bench"]["files"] if not (ROOT / name).exists()]
if missing:
    shutil.rmtree(out)
    sys.exit(f"eco_sources: the copy's design.json names missing files: {' '.join(missing)}")
print(f"eco_sources: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in the copy")
