# ECO settings, four-lane grade

# A scene whose worst setup or hold slack on the routed wires lies below its margin, or any slew,
# load or fanout miss, starts a round of repair. Setup aims at 1.15 ns in the flow: with the
# logic kept as built, the four-lane grade signed off at +1.226 ns from a routed flow figure of
# +1.033 ns, 0.11 ns below release 1.4's +1.336, and one round on the routed wires took its RLS
# multiplier paths to +1.170 ns in the flow for 119 um2 (run record of the spare cells).
set eco_setup_margin 1.15
set eco_hold_margin 0.0
