# Synthesis constraints

# Functional mode
source constraints/func.sdc

# Reset and test pins, timed for synthesis alone
# Synthesis infers no clock gate behind a clear that an exception or an untimed pin reaches,
# and the test mux of each reset synchronizer joins every clear to its reset pin. Layout and
# sign-off keep the reset bound and the free test pins of the functional constraints.
unset_path_exceptions -from $reset_pins
set_input_delay 0 -clock clk_core [get_ports {rst_core_n scan_en test_mode}]
set_input_delay 0 -clock clk_fe [get_ports rst_fe_n]

# Clock groups
# With the reset pins timed, the combined reset of the input FIFO gives a path from one clock's
# pin to the other clock's flops. The clocks keep no phase, so synthesis must not build for it.
set_clock_groups -asynchronous -group clk_core -group clk_fe
