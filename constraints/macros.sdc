# Derates and SRAM pins

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the derate of the cells.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# SRAM address and mask pins
# The macro's Liberty limits these pins to 0.04 ns of slew, the edge of its tables, which no
# cell meets. The flow's copy of that view leaves the limit out so that repair does not stop,
# and a clkinv_8 pair beside each pin drives it to under 0.1 ns. An SDC limit cannot name a
# pin, so the design limit stays at the library's 1.5 ns: a tighter one buffers thousands of
# short nets that need no repair.
set_max_transition 1.5 [current_design]
