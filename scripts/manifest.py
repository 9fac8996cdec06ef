#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import datetime
import hashlib
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# What each view holds, by the end of its name
KINDS = [
    (".odb", "routed database of the ECO stage, in the router's own format"),
    (".def", "routed DEF of the ECO stage"),
    (".gds", "layout with the cells and SRAMs merged, without fill"),
    (".lef", "abstract with the reserved met4 tracks open"),
    (".pwr.v", "netlist with supply pins, for LVS"),
    (".v", "routed netlist"),
    (".sdc", "constraints of one mode at one corner, sourcing no file"),
    (".lib", "timing view of one corner"),
    (".spef", "parasitics of one corner"),
    (".rules.txt", "product rule check on the routed DEF, with its rule table"),
    (".scan.txt", "scan chains: lengths, ports, shift clocks and flops in order"),
    (".spares.txt", "spare cells for metal-only changes: name, function, master, place, orientation and state"),
    (".masks.txt", "masks that differ from the base layout's GDS, layer by layer"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of the hand-off views")
parser.add_argument("--run", required=True, help="label of the run that builds the views")
parser.add_argument("--layout", help="which layout the views show, when the project delivers more than one")
parser.add_argument("--cell", help="name of the cell in every view, where it differs from the RTL top")
parser.add_argument("--module", help="the RTL top that the cell was built from")
parser.add_argument("--revision", help="which metal revision of which base the views show")
parser.add_argument("--base-def", help="routed DEF of the revision's base, whose checksum the manifest records")
parser.add_argument("--signoff-report", help="sign-off report of the revision, whose verdict the manifest records")
parser.add_argument("--out", required=True)
parser.add_argument("views", nargs="+", help="file names of the views in the folder")
args = parser.parse_args()


def fail(message):
    print(f"manifest: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for piece in iter(lambda: stream.read(1 << 22), b""):
            digest.update(piece)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


# Record the commit and whether the tree had changes
commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain", "--untracked-files=normal").splitlines() if line.strip()]
state = "clean" if not changes else f"{len(changes)} files changed or untracked"

# Size and checksum of each view
folder = pathlib.Path(args.dir)
rows = []
for name in args.views:
    path = folder / name
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"view {name} is missing or empty")
    kind = next((text for end, text in KINDS if name.endswith(end)), None)
    if kind is None:
        fail(f"view {name} is of no known kind")
    rows.append((name, path.stat().st_size, sha256(path), kind))

# Base and sign-off of a metal revision
revision = []
if args.revision:
    if not args.base_def or not pathlib.Path(args.base_def).is_file():
        fail(f"the revision's base DEF {args.base_def} is missing")
    revision.append(f"# revision {args.revision}, base DEF {args.base_def} sha256 {sha256(args.base_def)}")
if args.signoff_report:
    try:
        report = json.loads(pathlib.Path(args.signoff_report).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report: {error}")
    revision.append(f"# signed off {args.signoff_report}: {report.get('name')}, verdict {report.get('verdict')}"
                    f"{', release bars' if report.get('release') else ''}")

lines = [
    "# Hand-off views",
    f"# commit {commit}",
    f"# tree {state}",
    f"# run {args.run}",
] + ([f"# layout {args.layout}"] if args.layout else []) + (
    [f"# cell {args.cell}, built from the RTL module {args.module}"] if args.cell else []) + revision + [
    f"# written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S')} UTC",
    "# view bytes sha256 contents",
]
lines += [f"{name} {size} {digest} {kind}" for name, size, digest, kind in rows]
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print(f"manifest: {len(rows)} views of commit {commit[:12]} ({state}), run {args.run}"
      + (f", layout {args.layout}" if args.layout else "") + f", in {args.out}")
