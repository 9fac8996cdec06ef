# Repair settings after the tree, compact block

# Setup is repaired at the slow corner, hold at both. Estimates use one wire model for both
# corners, and the fast corner's minimum RC gives shorter data paths than that model, so hold
# keeps a margin until the routed wires are extracted. Setup keeps 0.6 ns in hand, twice the
# frozen outline's: with the spare clusters fixed in its 38% smaller band, the first layout
# signed off 0.35 ns below release 1.4, on analysis-bank products whose capture registers now
# drive 80 fF of wire (run record of the spare cells).
set repair_setup_margin 0.60
set repair_hold_margin 0.10
