# Detailed routing

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

# Give the router the padding rules, since it places the diodes of its antenna cure itself
source $padding_rules

# Route on the global routes of the stage before, within met1 to met4, with the clock trunks
# on their own layers
keep_net_layers [trunk_nets] $trunk_low_layer $trunk_high_layer
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Time the routed wires at each corner
extract_corners
read_tree_constraints
report_corners

save_stage
