#!/usr/bin/env python3
"""DEF under another design name"""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True, help="the design name that the DEF must carry")
parser.add_argument("--name", required=True, help="the name that it takes")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"rename: FAIL {message}")
    sys.exit(1)


# Rename the DESIGN statement of the header and copy the rest unchanged. Instance, net and pin
# names stay, so the DEF still matches the netlist's hierarchy below the top.
statement = f"DESIGN {args.design} ;\n"
renamed = 0
ended = False
with open(args.def_file) as source, open(args.out, "w") as target:
    for line in source:
        if not renamed and line.startswith("DESIGN "):
            if line != statement:
                fail(f"{args.def_file} has '{line.strip()}', where '{statement.strip()}' was expected")
            line = f"DESIGN {args.name} ;\n"
            renamed += 1
        elif line.startswith("END DESIGN"):
            ended = True
        target.write(line)
if not renamed:
    fail(f"{args.def_file} has no DESIGN statement")
if not ended:
    fail(f"{args.def_file} is cut short, without END DESIGN")
print(f"rename: {args.out} names its design {args.name}, from {args.design}")
