#!/usr/bin/env python3
"""Small netlist and power report for the power split"""

import argparse
from pathlib import Path

NETLIST = """module subband_equalizer (clk_core, d);
 input clk_core;
 input d;
 wire clock_leaf;
 wire inverted;
 sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf_0 (.A(clk_core),
    .X(clock_leaf));
 sky130_fd_sc_hd__inv_1 _000001_ (.A(d),
    .Y(inverted));
 sky130_fd_sc_hd__sdfxtp_1 \\u_output.queue[0]$_DFFE_PP_  (.CLK(clock_leaf),
    .D(inverted),
    .Q());
endmodule
"""

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROWS = [
    ["clkbuf_leaf_0", "sky130_fd_sc_hd__clkbuf_4", "1.0e-6", "1.0e-6", "0.0", "2.0e-6"],
    ["_000001_", "sky130_fd_sc_hd__inv_1", "1.0e-7", "1.0e-7", "0.0", "2.0e-7"],
    ["u_output.queue[0]$_DFFE_PP_", "sky130_fd_sc_hd__sdfxtp_1", "3.0e-6", "0.0", "1.0e-11", "3.00001e-6"],
    ["FILLER_0_1", "sky130_fd_sc_hd__fill_1", "0.0", "0.0", "0.0", "0.0"],
]

parser = argparse.ArgumentParser()
parser.add_argument("--fault", choices=("none", "column", "line"), default="none",
                    help="drop the switching column, or cut one line short")
parser.add_argument("--out", required=True, help="folder for netlist.v and instances.tsv")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "netlist.v").write_text(NETLIST)

header = list(HEADER)
rows = [list(row) for row in ROWS]
if args.fault == "column":
    header.remove("switching_w")
    for row in rows:
        del row[3]
if args.fault == "line":
    rows[1] = rows[1][:4]
(out / "instances.tsv").write_text("\n".join("\t".join(fields) for fields in [header] + rows) + "\n")
print(f"power report: wrote {out}/netlist.v and instances.tsv, fault {args.fault}")
