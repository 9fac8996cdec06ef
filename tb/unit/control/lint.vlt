`verilator_config
lint_off -rule WIDTHTRUNC -file "*/tb/unit/control/*"
lint_off -rule WIDTHEXPAND -file "*/tb/unit/control/*"
lint_off -rule ZERODLY -file "*/tb/unit/control/*"
