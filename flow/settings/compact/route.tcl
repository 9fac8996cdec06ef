# Routing settings, compact block

# Share of each layer's global routing capacity kept back for detailed routing. The RLS
# engine's buses crowd met2 in the central band, and met3 and met4 have their reserved tracks
# and straps blocked already, so they keep nothing back.
set route_adjustments {met1 0.20 met2 0.10 met3 0.0 met4 0.0}

# Repair on global routes: setup at the slow corner, hold at both with a smaller margin than
# on the placement, since the routes are known
# Setup keeps 1.0 ns in hand, 0.4 more than the frozen outline's 0.6, for the same reason as the
# repair after the tree: with it the compact block's routed setup came out at +1.14 ns in the
# flow against +0.61 (run record of the spare cells).
set route_setup_margin 1.0
set route_hold_margin 0.05

# Slew and load kept in hand by repair on global routes, because the routed wires come out
# longer than their global routes
set route_slew_margin 20
set route_cap_margin 10

# Antenna repair after global routing, with the margin that cleared the SRAM inputs
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
