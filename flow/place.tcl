# Timing-driven placement

source flow/setup.tcl
source flow/settings/place.tcl
source $padding_rules

# Place again from the stitched places, timed by the functional constraints
global_placement -timing_driven -skip_initial_place -density $place_density

# Repair slew, load and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

# Timing at the slow corner
estimate_parasitics -placement
source flow/timing_reports.tcl

write_verilog $stage_dir/$top.v
save_stage
