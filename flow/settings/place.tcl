# Placement settings

# Target density of the standard-cell area outside the macros
set place_density 0.60

# Padding rules, written from the cell library by the padding rule table
set padding_rules build/flow/global/padding.tcl

# Largest move of legalization, in um
set max_displacement 200
