# Repair settings after the tree

# Setup is repaired at the slow corner, hold at both. Estimates use one wire model for both
# corners, and the fast corner's minimum RC gives shorter data paths than that model, so hold
# keeps a margin until the routed wires are extracted. Setup keeps 0.3 ns in hand, because the
# worst paths (the FFT engines' butterfly sums) lost 0.6 ns from the tree to the global routes.
set repair_setup_margin 0.30
set repair_hold_margin 0.10
