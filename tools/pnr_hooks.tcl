# Router hooks for the layout flow

# Keep nets to a range of routing layers, apart from the way into their pins. laypnr's
# set_net_routing holds for global and detailed routing and for repairs, and buffers that
# repairs add take the range over.
proc keep_net_layers {nets low high} {
    set_net_routing -layers $low-$high [get_nets $nets]
    puts "hooks: [llength $nets] nets kept on $low to $high"
}

# Change the loaded netlist until its registers, macros and ports get the signals of a new
# netlist, keeping every cell that still serves; laypnr's update_netlist proves the kept nets
# equal. New cells come unplaced. Returns the number of nets with other pins.
proc adopt_netlist {netlist} {
    return [update_netlist $netlist]
}

# Detailed routing that adds no cell: laypnr's router cures antenna violations at the end of a
# route, by default also with diodes and repeaters, and -bridge_antennas holds it to metal bridges
proc route_metal_only {args} {
    detailed_route {*}$args -bridge_antennas
}
