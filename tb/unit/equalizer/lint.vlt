`verilator_config
lint_off -rule LATCH -file "*sky130_fd_sc_hd__sdlclkp_4.v"
