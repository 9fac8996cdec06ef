# Scan shift mode

# Shift clocks, 25 MHz on both clock pins
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fe -period 40.0 [get_ports clk_fe]
set_clock_uncertainty -setup 0.8 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

# Test controls
# Hold test_mode high: the reset synchronizers pass the reset pins through. scan_en stays
# a timed input, so its tree into every scan mux and clock gate is checked.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/scan.sdc

# Stream ports, idle in this mode
# The streams carry nothing while the chains shift, and the tester holds their pins. Bound
# their paths as asynchronous pins rather than give them a budget that this mode does not have.
set_max_delay $idle_bound -ignore_clock_latency -from $stream_inputs
# Held pins: no hold relation to either clock.
set_false_path -hold -from $stream_inputs
# The stream outputs follow flops that shift, and nothing reads them in this mode.
set_max_delay $idle_bound -ignore_clock_latency -to $stream_outputs
# Not read in this mode: no hold relation to either clock.
set_false_path -hold -to $stream_outputs

source constraints/crossings.sdc
source constraints/macros.sdc
