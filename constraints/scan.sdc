# Scan port budgets

# Chain 0 on clk_fe
set_input_delay {*}$fe_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fe_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$fe_outside -min 0.0 [get_ports {scan_out[0]}]

# Chains 1 to 7 on clk_core
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Scan enable on clk_core, the tighter clock, into every scan flop and clock gate
set_input_delay {*}$core_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
