# Readback ECO settings

# Patch of changed cones, written from the two synthesized netlists
set eco_patch build/readback/cones/patch.tcl

# Registers whose cones are carried although their function is the same. Synthesis of the
# patched copy builds the synthesis FFT's twiddle product anew, even with release 1.0's operator
# choices, and sign-off's proof leaves 27 of its bits undecided against release 1.0's gates.
set eco_carry_registers {u_synthesis_fft.u_engine.product_first[*}

# Stitching report of the release chains
set eco_release_chains build/flow/stitch/chains.txt

# A new clock gate takes its clock from the net that clocks this release gate
set eco_gate_clock_source {u_equalizer.u_weights_read_gate.u_cell u_equalizer.u_frame_gate.u_cell}

# Branch balance: buffers between a new gate and its sinks until their mean latency at the slow
# corner comes within the tolerance of the latency that the same sinks had in release 1.0
set eco_balance_buffer sky130_fd_sc_hd__clkbuf_8

# The first balance buffer drives the branch's sinks, as strong as the tree's leaf buffers
set eco_branch_driver sky130_fd_sc_hd__clkbuf_16
set eco_balance_tolerance 0.05
set eco_balance_limit 8

# Rounds of net-by-net averaging that set the new cells' first places
set eco_place_rounds 40

# Largest move of the new cells in legalization, in um
set eco_max_displacement 100

# Repair on placement wires. The setup margin stands for the longer routed wires, which
# placement estimates do not see.
set eco_edit_setup_margin 0.3
set eco_edit_hold_margin 0.05
