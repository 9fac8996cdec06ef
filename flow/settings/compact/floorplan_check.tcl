# Floorplan check settings of the compact block

# Utilization after the scan swap, and on the routed layout without its fill cells: 63.2% and
# 65.0% for the design of record's cells, taps and SRAMs in the compact core
set utilization_target 64.0
set utilization_tolerance 1.5

# Column channels within one macro origin step of the floorplan's width, outer channels at most
# this much narrower than planned
set column_channel_tolerance 2.76
set outer_channel_tolerance 5.0

# Height of the central band between the macro rows, at least
set band_floor 530.0
