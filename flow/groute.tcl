# Global routing and antenna repair

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source $padding_rules

# Count the gcell edges of a congestion report that exceed their capacity. The router writes
# no report when there are none.
proc congested_edges {file} {
    if {![file exists $file]} { return 0 }
    set report [open $file]
    set count [regexp -all {violation type} [read $report]]
    close $report
    return $count
}

# Read the constraints on the tree first: the router knows the clock nets from them, and
# keeps the trunks to their layers
estimate_parasitics -placement
read_tree_constraints

# Close the reserved tracks over the SRAM edge strips
block_reserved_macro_edges

# Keep the clock trunks on their layers; only the way into their pins may go lower
keep_net_layers [trunk_nets] $trunk_low_layer $trunk_high_layer

# Route globally with capacity kept back on each layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $stage_dir/congestion_first.rpt $stage_dir/congestion.rpt
global_route -congestion_report_file $stage_dir/congestion_first.rpt -verbose
puts "$stage: [congested_edges $stage_dir/congestion_first.rpt] congested gcell edges on the first routes"

# Time the global routes
estimate_parasitics -global_routing
report_corners

# Repair setup and hold on the global routes
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set setup_options {}
if {[info exists route_keep_logic] && $route_keep_logic} { lappend setup_options -skip_pin_swap }
repair_timing -setup -setup_margin $route_setup_margin {*}$setup_options
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_route -end_incremental

# Route again from scratch so that the guides carry no detour of the incremental passes
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
puts "$stage: [congested_edges $stage_dir/congestion.rpt] congested gcell edges on the final routes"

# Put diodes on nets whose global routes break the antenna ratio
repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only
check_placement -verbose
check_antennas -report_file $stage_dir/antenna.rpt

estimate_parasitics -global_routing
report_corners

save_stage
