# ECO settings

# A scene whose worst setup or hold slack on the routed wires lies below its margin, or any slew,
# load or fanout miss, starts a round of repair
set eco_setup_margin 0.0
set eco_hold_margin 0.0
