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


def content(design):
    """What a simulation of the design file runs: its sources and their text, defines, include
    folders, and its bench's top, files and their text, data folders, runs and time limits."""
    def files(names):
        return [(name, (ROOT / name).read_bytes() if (ROOT / name).is_file() else None) for name in names]

    def folder(name):
        path = ROOT / name
        if not path.is_dir():
            return [(name, None)]
        return [(str(item.relative_to(ROOT)), item.read_bytes()) for item in sorted(path.rglob("*")) if item.is_file()]

    bench = design["bench"]
    return {
        "top": design["top"],
        "sources": files(design["files"]),
        "defines": defines(design),
        "include folders": design.get("inc", []),
        "bench top": bench["top"],
        "bench files": files(bench["files"]),
        "bench include folders": bench.get("inc", []),
        "bench data": [entry for name in bench.get("data", []) for entry in folder(name)],
        "bench runs": bench["plusargs"],
        "bench time limit": bench.get("seconds"),
        "bench timescale": bench.get("timescale"),
    }


def same(first, second):
    """Compare two design files' simulation content, field by field; True when all are equal."""
    left, right = content(load(first)), content(load(second))
    equal = True
    for field in left:
        missing = [name for name, text in left[field] + right[field] if text is None] if field in (
            "sources", "bench files", "bench data") else []
        match = left[field] == right[field] and not missing
        equal &= match
        detail = f"{len(left[field])} entries" if isinstance(left[field], list) else repr(left[field])
        if missing:
            detail += f", missing {missing[0]}"
        print(f"design-same: {'ok  ' if match else 'DIFF'} {field}: {detail}")
    print(f"design-same: {first} and {second} {'hold the same sources, defines and bench' if equal else 'FAIL differ'}")
    return equal


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "same":
        sys.exit(0 if same(sys.argv[2], sys.argv[3]) else 1)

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
