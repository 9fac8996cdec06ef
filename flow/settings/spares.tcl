# Spare cell settings

# Cluster grid over the central band between the macro rows: a cluster about every 150 um in
# x and y (specification, section Spare cells)
set spare_columns 18
set spare_rows 5

# Rows that one cluster takes, and the empty sites kept at either side of every spare, which
# holds the tie cell and the padded flops clear of npc.2 without a padding rule
set spare_cluster_rows 4
set spare_gap_sites 1

# Spares that need a site clear at either side against npc.2, as the placement padding rules
# give them, kept off the ends of the cluster's rows where a placed cell could abut them
set spare_padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__sdfrtp_1}

# Cells of one cluster: function, master, count. The gate inputs are tied low, the reset flop's
# reset high, both through the cluster's tie cell; the diodes stay open.
set spare_cells {
    inv   sky130_fd_sc_hd__inv_2         3
    nand  sky130_fd_sc_hd__nand2_1       3
    nor   sky130_fd_sc_hd__nor2_1        2
    aoi   sky130_fd_sc_hd__a21oi_1       2
    oai   sky130_fd_sc_hd__o21ai_1       2
    mux   sky130_fd_sc_hd__mux2_1        2
    xor   sky130_fd_sc_hd__xor2_1        2
    buf   sky130_fd_sc_hd__buf_2         2
    delay sky130_fd_sc_hd__dlygate4sd3_1 1
    diode sky130_fd_sc_hd__diode_2       2
    tie   sky130_fd_sc_hd__conb_1        1
    flop  sky130_fd_sc_hd__sdfxtp_1      1
    rflop sky130_fd_sc_hd__sdfrtp_1      1
}
