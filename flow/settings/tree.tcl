# Clock tree settings

# Clock cells: the root and the tree's buffers
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Sink clusters from the gated sink counts: the 371 clock gates drive a median of 16 and a mean
# of 23 sinks, so clusters of up to 64 sinks within 200 um keep nearly every gated bank whole
# under its gate.
set tree_cluster_size 64
set tree_cluster_diameter 200

# Slew at the register clock pins, slow corner. Such clusters alone gave 0.39 ns there and
# 240 ps at the typical corner on the routed layout, over sign-off's 150 ps; 0.20 ns at the slow
# corner keeps the typical slew near 125 ps before routing.
set tree_sink_slew 0.20

# Skew the builder may spend, well inside the 0.6 ns target, because routing and repair add to it
set tree_max_skew 0.3

# Nets that get the tree's wide-spacing rule. None: with twice the spacing on met4, where every
# third track is reserved, the router left the trunks for long runs on met2.
set trunk_rule_levels none
