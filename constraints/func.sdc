# Functional mode

# Core clock
create_clock -name clk_core -period 13.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Front-end clock, asynchronous to clk_core
create_clock -name clk_fe -period 26.667 [get_ports clk_fe]
set_clock_uncertainty -setup 0.8 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

# Test controls
# Hold test_mode and scan_en low: the scan muxes pass functional data and the reset
# synchronizers are in circuit.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/stream.sdc

# Scan ports, idle in this mode
# The scan ports carry no data in functional mode, and the tester holds them. Bound their
# paths as asynchronous pins rather than give them a budget that this mode does not have.
set_max_delay $idle_bound -ignore_clock_latency -from $scan_inputs
# Held pins: no hold relation to either clock.
set_false_path -hold -from $scan_inputs
# scan_out follows the last flop of its chain and is not read in this mode.
set_max_delay $idle_bound -ignore_clock_latency -to $scan_outputs
# Not read in this mode: no hold relation to either clock.
set_false_path -hold -to $scan_outputs

source constraints/crossings.sdc
source constraints/macros.sdc
