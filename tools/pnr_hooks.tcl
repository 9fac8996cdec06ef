# Router hooks for the layout flow

# Keep nets to a range of routing layers, apart from the way into their pins. laypnr's
# set_net_routing holds for global and detailed routing and for repairs, and buffers that
# repairs add take the range over.
proc keep_net_layers {nets low high} {
    set_net_routing -layers $low-$high [get_nets $nets]
    puts "hooks: [llength $nets] nets kept on $low to $high"
}
