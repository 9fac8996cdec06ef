# Corner and mode settings

# Timing corners of the stages after placement: slow with maximum RC, fast with minimum RC
set corners {slow fast}
set corner_lib(slow) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Extraction rules of the routed stages, as sign-off extracts
set corner_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set corner_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Modes, each timed at every corner; the first one's scenes carry the corners' own names
set modes {func shift}
set mode_sdc(func) constraints/func.sdc
set mode_sdc(shift) constraints/shift.sdc

# Clocks whose sinks are counted for skew, and the clock layers for wire estimates
set skew_clocks {clk_core clk_fe}
set clock_wire_layers {met3 met4}

# Clock trunks: a clock net that feeds a clock buffer or inverter, or a clock gate's clock pin.
# The product rule check reads the same patterns.
set tree_cell_pattern {__(clkbuf|clkinv|clkinvlp|clkdlybuf\w*|buf|inv|bufinv|dlygate\w*|dlymetal\w*)_\d+$}
set clock_gate_pattern {__s?dlclkp_\d+$}
set clock_gate_pin CLK
set clock_sink_pins {CLK clk0 clk1}
set trunk_low_layer met3
set trunk_high_layer met4
