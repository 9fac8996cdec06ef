# Routing settings, four-lane grade

# Share of each layer's global routing capacity kept back for detailed routing. The RLS
# engine's buses crowd met2 in the central band, and met3 and met4 have their reserved tracks
# and straps blocked already, so they keep nothing back.
set route_adjustments {met1 0.20 met2 0.10 met3 0.0 met4 0.0}

# Repair on global routes: setup at the slow corner, hold at both with a smaller margin than
# on the placement, since the routes are known
# Setup keeps 0.5 ns in hand and repair keeps the logic as built. With the spare clusters the
# design of record's 0.6 ns took the four-lane grade to 49.8% routed, over the floorplan check's
# 49.5%: repair on the global routes rebuilt the cones of two endpoints into 5,109 cells and
# sized 4,663 up. Sign-off had read 1.578 ns of setup there, 0.29 ns above the flow's routed
# figure (run record of the spare cells).
set route_setup_margin 0.5
set route_keep_logic 1
set route_hold_margin 0.05

# Slew and load kept in hand by repair on global routes, because the routed wires come out
# longer than their global routes. Slew keeps 35%: at 20% sign-off found the four-lane grade's
# 154-pin select net from a clkinv_16 at 1.519 ns on 29 pins, over the 1.5 ns limit.
set route_slew_margin 35
set route_cap_margin 10

# Antenna repair after global routing, with the margin that cleared the SRAM inputs
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
