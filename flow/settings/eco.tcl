# ECO settings

# A scene whose worst setup or hold slack on the routed wires lies below its margin, or any slew,
# load or fanout miss, starts a round of repair. Setup keeps 0.1 ns in hand for the difference
# between the flow's timing and sign-off's.
set eco_setup_margin 0.10
set eco_hold_margin 0.0
