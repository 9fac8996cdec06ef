#!/usr/bin/env python3
"""Design file lists"""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The lane count of a block is its design file's define; the RTL top's default where none is set
LANES_DEFINE = "EQUALIZER_LANES"
DEFAULT_LANES = 2


def load(name="design.json"):
    return json.loads((ROOT / name).read_text())


def defines(design):
    return list(design.get("defines") or [])


def lanes(design):
    for entry in defines(design):
        name, _, value = entry.partition("=")
        if name == LANES_DEFINE:
            return int(value)
    return DEFAULT_LANES


def define_flags(design):
    return [f"-D{entry}" for entry in defines(design)]


if __name__ == "__main__":
    # A second argument names another design file, such as the four-lane block's
    design = load(sys.argv[2] if len(sys.argv) > 2 else "design.json")
    what = sys.argv[1] if len(sys.argv) > 1 else "rtl"
    if what == "rtl":
        print(" ".join(design["files"]))
    elif what == "bench":
        print(" ".join(design["bench"]["files"]))
    elif what == "bench-top":
        print(design["bench"]["top"])
    elif what == "plusargs":
        for entry in design["bench"]["plusargs"]:
            print(entry)
    elif what == "lanes":
        print(lanes(design))
    elif what == "defines":
        print(" ".join(defines(design)))
    elif what == "define-flags":
        print(" ".join(define_flags(design)))
    else:
        sys.exit(f"unknown list {what}")
