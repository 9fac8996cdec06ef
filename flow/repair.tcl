# Timing repair on the clock tree

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/repair.tcl
source $padding_rules

# Time the tree with the port budgets moved to the registers' mean arrival
estimate_parasitics -placement
read_tree_constraints

# Repair slew and load, then setup and hold
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# Legalize the new cells
detailed_placement -max_displacement $max_displacement
check_placement -verbose

estimate_parasitics -placement
report_corners

write_verilog $stage_dir/$top.v
save_stage
