# Clock tree settings

# Clock cells: the root and the tree's buffers
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Sink clusters from the gated sink counts: the 371 clock gates drive a median of 16 and a mean
# of 23 sinks, so clusters of up to 64 sinks within 200 um keep nearly every gated bank whole
# under its gate, with no buffer of its own. The builder's default clusters gave 1,008 buffers
# and inverters on the trial layout, these 593.
set tree_cluster_size 64
set tree_cluster_diameter 200

# Skew the builder may spend, well inside the 0.6 ns target, because routing and repair add to it
set tree_max_skew 0.3

# Nets that get the tree's wide-spacing rule. None: with twice the spacing on met4, where every
# third track is reserved, the router left the trunks for long runs on met2.
set trunk_rule_levels none
