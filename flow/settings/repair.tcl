# Repair settings after the tree

# Setup is repaired at the slow corner, hold at both. Estimates use one wire model for both
# corners, and the fast corner's minimum RC gives shorter data paths than that model, so hold
# keeps a margin until the routed wires are extracted.
set repair_setup_margin 0.05
set repair_hold_margin 0.10
