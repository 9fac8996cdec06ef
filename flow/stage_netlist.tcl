# Stage netlist

read_db $::env(FLOW_INPUT_DB)
write_verilog $::env(STAGE_NETLIST)
puts "netlist: wrote $::env(STAGE_NETLIST) from $::env(FLOW_INPUT_DB)"
