# Scan settings

# Flop to scan flop, by master name
set scan_flop_pattern {^sky130_fd_sc_hd__df(xtp|rtp|stp|xbp|rbp|sbp|bbp|rtn|bbn)_(\d)$}
set scan_flop_replacement {sky130_fd_sc_hd__sdf\1_\2}

# Clock gate cells, whose test pin the scan enable drives
set gate_cell_pattern {^sky130_fd_sc_hd__sdlclkp_\d+$}
set clock_gate_test_pin SCE

# Scan ports
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Chains: chain 0 takes the clk_fe flops, the rest share the clk_core flops
set fe_clock_port clk_fe
set core_clock_port clk_core
set fe_chains {0}
set core_chains {1 2 3 4 5 6 7}
set chain_balance 0.10

# Stitching by place: bands of this height, walked up the west half of each chain's strip
# and down the east half, so every chain starts and ends near the south edge
set stitch_band 40.0

# Flops that may not end a chain: the first stage of a synchronizer
set first_stage_pattern {*.stage1*}
