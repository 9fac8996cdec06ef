# Metal-only ECO settings

# Farthest a new cell may land from where its nets want it, Manhattan: about two cluster
# pitches, since a cluster holds one or two spares of each function
set eco_search_distance 400.0

# Rounds of spare diodes on nets that still break the antenna ratio after routing
set eco_antenna_rounds 3

# Rounds of spare buffers on nets of record that the change loaded, where a path through them
# misses this setup margin
set eco_mend_rounds 2
set eco_mend_margin 0.1

# Load that a change may put on a driver: wire at this capacitance per um of Manhattan length
# of its loads' box, times the detour, and this load on each pin, within this share of the
# driver's Liberty load limit at the slow corner; beyond it the change takes spare buffers
set eco_wire_ff_per_um 0.20
set eco_wire_detour 1.15
set eco_pin_ff 2.5
set eco_load_share 0.7
