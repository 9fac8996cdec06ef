# Subband equalizer compact outline sign-off limits

kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned 36,000 cells
cells = 72000

[limits]
ir_drop_pct = 3

# SRAM power assumed for IR drop
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Signals on met1 to met4, grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Longest bound on a clock-domain crossing or asynchronous input
[timing]
max_delay_ns = 13.333

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 26.667
uncertainty_ns = [0.05, 0.8]

# Scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_fe"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# Input stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Output stream to the beamformer, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# Scan ports, south edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads on every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput: 128 / LANES core cycles per sample of each channel
[[goal]]
figure = "sample_rate"
value = "bench_sample_cycles * bench_lanes"
max = 128

# Outline no larger than the design of record's frozen outline, about 1.6 times as wide as high
[[goal]]
figure = "die_area_um2"
max = 4448860

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
