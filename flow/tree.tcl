# Clock tree

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/tree.tcl
source $padding_rules

# Read the constraints with ideal clocks
read_ideal_constraints

# Build the trees of both clocks, gated branches and SRAM clock pins included
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -max_skew $tree_max_skew \
    -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
    -max_sink_slew $tree_sink_slew \
    -apply_ndr $trunk_rule_levels

# Legalize around the new buffers
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Time the tree with the port budgets moved to the registers' mean arrival
estimate_parasitics -placement
read_tree_constraints
report_corners

save_stage
