# Final database and timing

source flow/corners.tcl

# Time the routed wires at each corner
extract_corners
read_tree_constraints
report_corners

# Check the antennas again on the routed wires
check_antennas -report_file $stage_dir/antenna.rpt

save_stage
