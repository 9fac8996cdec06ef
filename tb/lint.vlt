`verilator_config
// The clock-gate model is a latch by design.
lint_off -rule LATCH -file "*sky130_fd_sc_hd__sdlclkp_4.v"
// Assertion blocks test the asynchronous reset as a plain condition.
lint_off -rule SYNCASYNCNET
