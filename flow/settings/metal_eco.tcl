# Metal-only ECO settings

# Farthest a new cell may land from where its nets want it, Manhattan: about two cluster
# pitches, since a cluster holds one or two spares of each function
set eco_search_distance 400.0

# Rounds of spare diodes on nets that still break the antenna ratio after routing
set eco_antenna_rounds 3

# A net of record that the change reads more than this far from its driver gets a spare buffer
# beside the driver, and a new net whose loads spread wider or number more gets one amid them
set eco_buffer_distance 150.0
set eco_buffer_fanout 8

# Rounds of spare buffers on nets of record that the change loaded, where a path through them
# misses this setup margin
set eco_mend_rounds 2
set eco_mend_margin 0.1
