# Clock-domain crossings

# Each crossing below ends in the first stage of a two-flop synchronizer, or in the FIFO's
# read register behind the synchronized write pointer. Each is bounded by one clk_core
# period measured without clock latency, so the skew between bits stays below one sample of
# the receiving clock, and has its hold check cut, because the two clocks keep no phase.
set crossing_bound 13.333

# FIFO write pointer into clk_core
set write_gray [get_cells u_input_fifo.u_write.write_gray*]
set write_gray_sync [get_cells u_input_fifo.u_write_gray_sync.stage1*]
# Gray-coded pointer into a synchronizer: bound the skew between its bits.
set_max_delay $crossing_bound -ignore_clock_latency -from $write_gray -to $write_gray_sync
# Asynchronous capture: no hold relation between the clocks.
set_false_path -hold -from $write_gray -to $write_gray_sync

# FIFO read pointer into clk_fe
set read_gray [get_cells u_input_fifo.u_read.read_gray*]
set read_gray_sync [get_cells u_input_fifo.u_read_gray_sync.stage1*]
# Gray-coded pointer into a synchronizer: bound the skew between its bits.
set_max_delay $crossing_bound -ignore_clock_latency -from $read_gray -to $read_gray_sync
# Asynchronous capture: no hold relation between the clocks.
set_false_path -hold -from $read_gray -to $read_gray_sync

# FIFO words into clk_core
set fifo_words [get_cells u_input_fifo.*storage*]
set fifo_read [get_cells u_input_fifo.u_read.read_data*]
# The words are read only behind the synchronized write pointer, which arrives two clk_core
# edges after the word was written, so one period bounds them.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to $fifo_read
# Held words: no hold relation between the clocks.
set_false_path -hold -from $fifo_words -to $fifo_read

# Reset handshake, clear request into clk_fe
set clear_request [get_cells u_input_fifo.u_read.clear_request*]
set clear_request_sync [get_cells u_input_fifo.u_clear_request_sync.stage1*]
# Level held until acknowledged, into a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $clear_request -to $clear_request_sync
# Asynchronous capture: no hold relation between the clocks.
set_false_path -hold -from $clear_request -to $clear_request_sync

# Reset handshake, clear acknowledge into clk_core
set clear_ack [get_cells u_input_fifo.u_write.clear_ack*]
set clear_ack_sync [get_cells u_input_fifo.u_clear_ack_sync.stage1*]
# Level held until the request falls, into a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $clear_ack -to $clear_ack_sync
# Asynchronous capture: no hold relation between the clocks.
set_false_path -hold -from $clear_ack -to $clear_ack_sync

# Core ready status into clk_fe
set core_ready [get_cells u_sequencer.core_ready*]
set core_ready_sync [get_cells u_input_fifo.u_core_ready_sync.stage1*]
# Static status after the sweep, into a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_ready -to $core_ready_sync
# Asynchronous capture: no hold relation between the clocks.
set_false_path -hold -from $core_ready -to $core_ready_sync

# Reset pins
set reset_pins [get_ports {rst_core_n rst_fe_n}]
# Both resets are asynchronous to both clocks. They assert at once and release through reset
# synchronizers in each domain, so their wires are bounded like the other crossings.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
# No hold relation between an outside reset and either clock.
set_false_path -hold -from $reset_pins
