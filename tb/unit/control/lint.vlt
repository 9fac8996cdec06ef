`verilator_config
lint_off -rule WIDTHTRUNC -file "*/tb/unit/control/*"
lint_off -rule WIDTHEXPAND -file "*/tb/unit/control/*"
lint_off -rule ZERODLY -file "*/tb/unit/control/*"
lint_off -rule LATCH -file "*sky130_fd_sc_hd__sdlclkp_4.v"
// Assertion blocks test the asynchronous reset as a plain condition.
lint_off -rule SYNCASYNCNET
