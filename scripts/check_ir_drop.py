#!/usr/bin/env python3
"""Static IR drop of a sign-off run"""

import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="output folder of the sign-off run, with report.json and ir/")
parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the run must have judged")
parser.add_argument("--feed-points", default="signoff/feed_points.toml", help="supply feed points the run must have used")
parser.add_argument("--limit", type=float, default=3.0, help="largest drop of a rail, percent of its supply")
args = parser.parse_args()


def fail(message):
    print(f"ir: FAIL {message}")
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for piece in iter(lambda: data.read(1 << 22), b""):
            digest.update(piece)
    return digest.hexdigest()


# Read the sign-off report
run = pathlib.Path(args.run)
try:
    report = json.loads((run / "report.json").read_text())
except (OSError, ValueError) as error:
    fail(f"no readable sign-off report in {run}: {error}")
ir = report.get("checks", {}).get("ir")
if not ir:
    fail(f"{run / 'report.json'} has no ir check (verdict {report.get('verdict')}, not run: {report.get('not_run')})")
print(f"ir: sign-off run {report.get('name')} in {run}, verdict {report.get('verdict')}, ir check {ir.get('status')}")

# The run must have judged this layout
layout = pathlib.Path(args.layout)
try:
    name = str(layout.resolve().relative_to(ROOT.resolve())) if layout.is_absolute() else str(layout)
except ValueError:
    name = str(layout)
judged = report.get("inputs", {}).get(name)
if not layout.is_file():
    fail(f"cannot read {layout}")
if judged is None:
    fail(f"the run did not judge {name}; its layout inputs are "
         + ", ".join(path for path in report.get("inputs", {}) if path.endswith(".def")))
if judged != checksum(layout):
    fail(f"the run judged another {name} (sha256 {judged[:16]}, the file's is {checksum(layout)[:16]})")
print(f"ir: the run judged {name} as it is now (sha256 {judged[:16]})")

# Feed points of each net, as the project sets them
try:
    sources = tomllib.loads(pathlib.Path(args.feed_points).read_text())["power"]["sources"]
except (OSError, ValueError, KeyError) as error:
    fail(f"no feed points in {args.feed_points}: {error}")
unit = re.search(rb"UNITS DISTANCE MICRONS (\d+)", layout.open("rb").read(4096))
if unit is None:
    fail(f"{layout} states no distance unit")
unit = int(unit.group(1))

# Feed points that the solver used: the centre of each source box in the run's own script
for net, points in sources.items():
    script = run / "ir" / f"{net}.tcl"
    try:
        text = script.read_text()
    except OSError as error:
        fail(f"cannot read the IR run of {net}: {error}")
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if line is None:
        fail(f"{script} sets no sources")
    used = sorted((layer, round((int(x0) + int(x1)) / 2 / unit, 3), round((int(y0) + int(y1)) / 2 / unit, 3))
                  for layer, x0, y0, x1, y1 in
                  re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1)))
    wanted = sorted((layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in points)
    if used != wanted:
        missing = sorted(set(wanted) - set(used))
        extra = sorted(set(used) - set(wanted))
        fail(f"{net} was fed at {len(used)} points, {len(missing)} of the {len(wanted)} in {args.feed_points} missing"
             + (f" (such as {missing[0]})" if missing else "") + (f", {len(extra)} others (such as {extra[0]})" if extra else ""))
    print(f"ir: {net} fed at the {len(used)} points of {args.feed_points}")

# Drop of each net against the limit
drops = {}
for item in ir.get("items", []):
    match = re.match(r"drop/(\w+)$", item.get("name", ""))
    figure = re.match(r"\s*([\d.]+) %", item.get("text", ""))
    if match and figure:
        drops[match.group(1)] = (float(figure.group(1)), item.get("status"), item.get("text"))
for net in sources:
    if net not in drops:
        fail(f"the ir check gives no drop of {net}")
worst = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
if worst is None:
    fail("the ir check gives no figure ir_drop_pct")
for net, (percent, status, text) in sorted(drops.items()):
    print(f"ir: {net}: {text} ({status})")
over = [net for net, (percent, status, text) in drops.items() if percent > args.limit or status != "pass"]
verdict = "FAIL " if over or worst > args.limit or ir.get("status") != "pass" else ""
print(f"ir: {verdict}worst drop {worst:.3f}% against {args.limit}%" + (f", over or failed on {', '.join(over)}" if over else ""))
sys.exit(1 if verdict else 0)
