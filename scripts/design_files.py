#!/usr/bin/env python3
"""Design file lists"""

import json
import sys
from pathlib import Path

# A second argument names another design file, such as the patched copy's
root = Path(__file__).resolve().parent.parent
design = json.loads((root / (sys.argv[2] if len(sys.argv) > 2 else "design.json")).read_text())

# print the requested list
what = sys.argv[1] if len(sys.argv) > 1 else "rtl"
if what == "rtl":
    print(" ".join(design["files"]))
elif what == "bench":
    print(" ".join(design["bench"]["files"]))
elif what == "plusargs":
    for entry in design["bench"]["plusargs"]:
        print(entry)
else:
    sys.exit(f"unknown list {what}")
