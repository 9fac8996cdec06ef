# Placement settings

# Target density of the standard-cell area outside the macros
set place_density 0.60

# Padding rules, written from the cell library and layouts by the padding rule table
set padding_rules $flow_dir/global/padding.tcl

# Largest move of legalization, in um
set max_displacement 200

# Port buffers. Every port that switches meets a buffer or an inverter first; antenna diodes on
# the port's net do not count. The clock ports have their tree's root, and test_mode is held in
# both modes.
set port_buffer sky130_fd_sc_hd__buf_4
set port_buffer_patterns {*__buf_* *__clkbuf_* *__clkdlybuf* *__dlygate* *__inv_* *__clkinv_* *__diode_*}
set unbuffered_ports {clk_core clk_fe test_mode}
