#!/usr/bin/env python3
"""Small routed layouts for the product rule check"""

import argparse

# Sites of unithd start at x = 5.52 um; rows alternate N and FS
SITE = 460
ROW_X = 5520
ROW_Y = 10880
ROW_HEIGHT = 2720


def site_x(site):
    return ROW_X + SITE * site


def row_y(row):
    return ROW_Y + ROW_HEIGHT * row


# Pin centres of the cells used, from the cell LEF, relative to the cell origin
BUFFER_A = (600, 1040)
BUFFER_X = (2400, 1200)
FLOP_CLK = (270, 1300)


def layout(bad):
    components = []
    nets = []
    special = []

    def place(name, master, x, row):
        orient = "N" if row % 2 == 0 else "FS"
        components.append(f"- {name} {master} + PLACED ( {x} {row_y(row)} ) {orient} ;")

    # SRAM at x = 0.29 um modulo 2.76 um, like the block's
    components.append("- u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 160370 150000 ) N ;")

    # Clock tree: port, root buffer, leaf buffer, flop
    root = (site_x(32), row_y(0))
    leaf = (site_x(76), row_y(2))
    flop = (site_x(120), row_y(4))
    place("clock_root", "sky130_fd_sc_hd__clkbuf_4", root[0], 0)
    place("clock_leaf", "sky130_fd_sc_hd__clkbuf_4", leaf[0], 2)
    place("flop", "sky130_fd_sc_hd__sdfxtp_1", flop[0], 4)
    root_a = (root[0] + BUFFER_A[0], root[1] + BUFFER_A[1])
    root_x = (root[0] + BUFFER_X[0], root[1] + BUFFER_X[1])
    leaf_a = (leaf[0] + BUFFER_A[0], leaf[1] + BUFFER_A[1])
    leaf_x = (leaf[0] + BUFFER_X[0], leaf[1] + BUFFER_X[1])
    flop_clk = (flop[0] + FLOP_CLK[0], flop[1] + FLOP_CLK[1])

    # Trunk from the port: met2 at the pin, met3 across, a via stack at the buffer
    nets.append(
        "- clk_core ( PIN clk_core ) ( clock_root A ) + USE CLOCK\n"
        "  + ROUTED met2 ( 50000 500 ) ( 50000 1500 ) M2M3_PR\n"
        f"    NEW met3 ( 50000 1500 ) ( {root_a[0]} 1500 )\n"
        f"    NEW met3 ( {root_a[0]} 1500 ) ( * {root_a[1]} ) M2M3_PR\n"
        f"    NEW met2 ( {root_a[0]} {root_a[1]} ) M1M2_PR\n"
        f"    NEW met1 ( {root_a[0]} {root_a[1]} ) L1M1_PR ;")

    # Trunk between the buffers, on met3 with via stacks at both pins
    trunk = (
        "- clock_trunk ( clock_root X ) ( clock_leaf A ) + USE CLOCK\n"
        f"  + ROUTED li1 ( {root_x[0]} {root_x[1]} ) L1M1_PR\n"
        f"    NEW met1 ( {root_x[0]} {root_x[1]} ) M1M2_PR\n"
        f"    NEW met2 ( {root_x[0]} {root_x[1]} ) M2M3_PR\n"
        f"    NEW met3 ( {root_x[0]} {root_x[1]} ) ( {leaf_a[0]} * )\n"
        f"    NEW met3 ( {leaf_a[0]} {root_x[1]} ) ( * {leaf_a[1]} ) M2M3_PR\n"
        f"    NEW met2 ( {leaf_a[0]} {leaf_a[1]} ) M1M2_PR\n"
        f"    NEW met1 ( {leaf_a[0]} {leaf_a[1]} ) L1M1_PR")
    if bad:
        # a met1 run of 10 um away from both pins
        trunk += f"\n    NEW met1 ( {root_x[0]} {root_x[1]} ) ( {root_x[0] + 10000} * )"
    nets.append(trunk + " ;")

    # Second clock: port, one buffer and a flop
    fe_root = (site_x(150), row_y(0))
    fe_flop = (site_x(150), row_y(2))
    place("clock_fe_root", "sky130_fd_sc_hd__clkbuf_4", fe_root[0], 0)
    place("flop_fe", "sky130_fd_sc_hd__sdfxtp_1", fe_flop[0], 2)
    fe_a = (fe_root[0] + BUFFER_A[0], fe_root[1] + BUFFER_A[1])
    fe_x = (fe_root[0] + BUFFER_X[0], fe_root[1] + BUFFER_X[1])
    fe_clk = (fe_flop[0] + FLOP_CLK[0], fe_flop[1] + FLOP_CLK[1])
    nets.append(
        "- clk_fe ( PIN clk_fe ) ( clock_fe_root A ) + USE CLOCK\n"
        "  + ROUTED met2 ( 80000 500 ) ( 80000 1500 ) M2M3_PR\n"
        f"    NEW met3 ( 80000 1500 ) ( {fe_a[0]} 1500 )\n"
        f"    NEW met3 ( {fe_a[0]} 1500 ) ( * {fe_a[1]} ) M2M3_PR\n"
        f"    NEW met2 ( {fe_a[0]} {fe_a[1]} ) M1M2_PR\n"
        f"    NEW met1 ( {fe_a[0]} {fe_a[1]} ) L1M1_PR ;")
    nets.append(
        "- clock_fe_leaf ( clock_fe_root X ) ( flop_fe CLK ) + USE CLOCK\n"
        f"  + ROUTED met1 ( {fe_x[0]} {fe_x[1]} ) ( {fe_clk[0]} * ) L1M1_PR\n"
        f"    NEW met1 ( {fe_clk[0]} {fe_x[1]} ) ( * {fe_clk[1]} ) L1M1_PR ;")

    # Leaf net to the flop, all on met1, which the rule allows. The bad layout hangs a clock gate
    # on it too, which makes it a mixed net, a trunk whose met1 wires break the rule.
    gate_pin = ""
    if bad:
        place("gate", "sky130_fd_sc_hd__sdlclkp_4", site_x(130), 4)
        gate_pin = " ( gate CLK )"
    nets.append(
        f"- clock_leaf_net ( clock_leaf X ) ( flop CLK ){gate_pin} + USE CLOCK\n"
        f"  + ROUTED met1 ( {leaf_x[0]} {leaf_x[1]} ) ( {flop_clk[0]} * ) L1M1_PR\n"
        f"    NEW met1 ( {flop_clk[0]} {leaf_x[1]} ) ( * {flop_clk[1]} ) L1M1_PR ;")

    # met4 shapes against the reserved tracks at x = 0.46 + 2.76 i um
    nets.append(
        "- between_tracks\n"
        "  + ROUTED met4 ( 57040 60000 ) ( 57040 80000 ) ;")
    nets.append(
        "- inside_sram\n"
        "  + ROUTED met4 ( 414460 200000 ) ( 414460 210000 ) ;")
    nets.append(
        "- sram_pin_access\n"
        "  + ROUTED met4 ( 276460 148300 ) ( 276460 150500 ) ;")
    if bad:
        nets.append(
            "- on_track\n"
            "  + ROUTED met4 ( 55660 60000 ) ( 55660 80000 ) ;")
        nets.append(
            "- beside_sram_corner\n"
            "  + ROUTED met4 ( 160540 148300 ) ( 160540 149500 ) ;")
        nets.append(
            "- via_on_track\n"
            "  + ROUTED met3 ( 59000 90000 ) ( 61180 90000 ) M3M4_PR ;")

    # Straps between the tracks, and one on a track
    strap = "- VPWR + USE POWER\n  + ROUTED met4 1600 + SHAPE STRIPE ( 84640 5000 ) ( 84640 140000 )"
    if bad:
        strap += "\n    NEW met4 1600 + SHAPE STRIPE ( 28060 5000 ) ( 28060 140000 )"
    special.append(strap + " ;")

    # Padding in row 1: one free site, a fill or tap in that site, and an abutting neighbour
    place("padded_free", "sky130_fd_sc_hd__mux4_1", site_x(10), 1)
    place("free_left", "sky130_fd_sc_hd__nand2_1", site_x(6), 1)
    place("free_right", "sky130_fd_sc_hd__nand2_1", site_x(32), 1)
    place("padded_fill", "sky130_fd_sc_hd__mux4_1", site_x(45), 1)
    place("fill_left", "sky130_fd_sc_hd__fill_1", site_x(44), 1)
    place("fill_left_nand", "sky130_fd_sc_hd__nand2_1", site_x(41), 1)
    place("tap_right", "sky130_fd_sc_hd__tapvpwrvgnd_1", site_x(66), 1)
    place("tap_right_nand", "sky130_fd_sc_hd__nand2_1", site_x(67), 1)
    place("padded_last", "sky130_fd_sc_hd__mux4_1", site_x(80), 1)
    place("last_left", "sky130_fd_sc_hd__nand2_1", site_x(77 if bad else 76), 1)
    place("last_right", "sky130_fd_sc_hd__nand2_1", site_x(102), 1)

    rows = "\n".join(f"ROW ROW_{row} unithd {ROW_X} {row_y(row)} {'N' if row % 2 == 0 else 'FS'} DO 300 BY 1 STEP {SITE} 0 ;"
                     for row in range(5))
    return f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 600000 ) ;
{rows}
COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER met2 ( -140 -500 ) ( 140 500 )
    + PLACED ( 50000 500 ) N ;
- clk_fe + NET clk_fe + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER met2 ( -140 -500 ) ( 140 500 )
    + PLACED ( 80000 500 ) N ;
END PINS
SPECIALNETS {len(special)} ;
{chr(10).join(special)}
END SPECIALNETS
NETS {len(nets)} ;
{chr(10).join(nets)}
END NETS
END DESIGN
"""


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="add one fault of each kind")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.out, "w") as out:
        out.write(layout(args.bad))
