# Stream port budgets

# Input stream on clk_fe, west edge
set fe_stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$fe_outside -max 12.0 $fe_stream_inputs
set_input_delay {*}$fe_outside -min 0.0 $fe_stream_inputs
set_output_delay {*}$fe_outside -max 12.0 [get_ports s_axis_tready]
set_output_delay {*}$fe_outside -min 0.0 [get_ports s_axis_tready]

# Output stream on clk_core, east edge
set core_stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 5.3 $core_stream_outputs
set_output_delay {*}$core_outside -min 0.0 $core_stream_outputs
set_input_delay {*}$core_outside -max 5.3 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
