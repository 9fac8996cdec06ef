#!/usr/bin/env python3
"""RLS update latency from the testbench runs"""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json", help="design file whose runs were made, from the root")
parser.add_argument("--logs", required=True, help="build folder of scripts/run_bench.py, with its own log run.log")
parser.add_argument("--limit", type=int, default=36, help="most cycles from the covariance read to the last write-back")
args = parser.parse_args()


def fail(message):
    print(f"rls: FAIL {message}")
    sys.exit(1)


logs = pathlib.Path(args.logs)
try:
    runs = json.loads((ROOT / args.design).read_text())["bench"]["plusargs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the runs of {args.design}: {error}")

# The latency assertion is part of the RTL and runs unless the build leaves assertions out
try:
    runner = (logs / "run.log").read_text()
except OSError as error:
    fail(f"no log of the bench runner: {error}")
build = re.search(r"^building \S+ at LANES = (\d+)(.*)$", runner, re.M)
if build is None:
    fail(f"{logs / 'run.log'} shows no build of the bench")
if "without assertions" in build.group(2):
    fail("the bench was built without assertions, so the RTL's latency assertion did not run")
print(f"rls: bench of {args.design} built at LANES = {build.group(1)} with the RTL's assertions")

# Every run: passed, no assertion message, and the monitor's longest latency
longest = {}
for plusargs in runs:
    name = plusargs.replace("+", "").replace(" ", "_").replace("=", "-")
    try:
        lines = (logs / f"{name}.log").read_text().splitlines()
    except OSError as error:
        fail(f"no log of the run {plusargs}: {error}")
    own = [line for line in lines if not line.startswith("- ")]
    asserted = [line for line in lines if "rls_engine:" in line]
    if asserted:
        fail(f"{plusargs}: the RTL's assertion fired: {asserted[0].strip()}")
    if not own or own[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"{plusargs} did not pass, so its latency is not judged: {own[-1].strip() if own else 'empty log'}")
    monitor = [re.match(r"RLS starts: (\d+) whole blocks .*?, (\d+) covariance write-backs, "
                        r"longest read to write-back (\d+) cycles", line) for line in lines]
    monitor = [match for match in monitor if match]
    if not monitor:
        fail(f"{plusargs}: the RLS start monitor reported nothing")
    blocks, writes, cycles = (int(value) for value in monitor[-1].groups())
    if blocks == 0:
        fail(f"{plusargs}: the RLS start monitor judged no whole block")
    if writes:
        longest[plusargs] = (cycles, writes)

if not longest:
    fail("no run wrote back a covariance")
worst = max(longest, key=lambda run: longest[run][0])
writes = sum(count for cycles, count in longest.values())
verdict = "FAIL " if longest[worst][0] > args.limit else ""
print(f"rls: {verdict}longest covariance read to write-back {longest[worst][0]} cycles ({worst}) against "
      f"{args.limit}, over {writes} write-backs in {len(longest)} of {len(runs)} runs, and no assertion fired")
sys.exit(1 if verdict else 0)
