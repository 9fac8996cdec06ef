# Clock tree settings

# Clock cells: the root and the tree's buffers
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Skew the builder may spend, well inside the 0.6 ns target, because routing and repair add to it
set tree_max_skew 0.3

# Nets that get the tree's wide-spacing rule. None: with twice the spacing on met4, where every
# third track is reserved, the router left the trunks for long runs on met2.
set trunk_rule_levels none
