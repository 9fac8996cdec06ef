# Metal-only ECO settings of the four-lane grade

# Farthest a new cell may land from where its nets want it, Manhattan: about two cluster
# pitches, since a cluster holds one or two spares of each function
set eco_search_distance 400.0

# The same for a register. A cluster holds one flop of each kind, on a grid of about 155 by
# 147 um, so the 15 registers of a change at the band's west end need as many clusters, which
# lie up to about 590 um away; the base layouts keep every cell within 620 um of each kind.
set eco_search_distance_flop 620.0

# Passes that move each new cell to the spare nearest the median of its drivers and loads
set eco_refine_rounds 3

# Rounds of spare diodes on nets that still break the antenna ratio after routing
set eco_antenna_rounds 3

# Rounds of spare buffers on nets of record that the change loaded, where a path through them
# misses this setup margin
set eco_mend_rounds 2
set eco_mend_margin 0.1

# Setup that the change may cost the paths of record, in ns, as its sign-off targets allow; a
# loaded net of record on a path below the record's worst slack less this is mended as well
set eco_mend_loss 0.1

# Rounds of spare delay cells in front of data pins whose hold slack at the fast corner lies
# below this margin. ECO_HOLD_MARGIN in the environment stands in for it, for a test run.
set eco_hold_rounds 2
set eco_hold_margin 0.0
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# Load that a change may put on a driver: wire at this capacitance per um of Manhattan length
# of its loads' box, times the detour, and this load on each pin, within this share of the
# driver's Liberty load limit at the slow corner; beyond it the change takes spare buffers
set eco_wire_ff_per_um 0.20
set eco_wire_detour 1.15
set eco_pin_ff 2.5
# The four-lane grade's change loads its nets within 0.6 of the limit: at 0.7, its first
# revision signed off with a spare buffer at 203.6 fF against 198.7 fF and 1.56 ns of slew
# against 1.5 ns; at 0.5, 113 repeaters cost 3.1 ns of setup
set eco_load_share 0.6

# Clock of the spare flops, which stand ahead of every clock gate
set eco_spare_clock clk_core

# Rounds of routing again, alone, a clock trunk net that the router took off the trunk layers
set eco_trunk_rounds 3

# Rounds of spare buffers on nets whose driver the stage's own report finds over its slew or
# load limit after routing
set eco_electrical_rounds 3

# Distance in um from a pin that the change wires within which a routed net's met1 or lower
# shapes leave that net free to move while the change routes; every other routed net is held
# (a met1 via pad's enclosure and spacing on both sides, about 0.3 um)
set eco_access_margin 0.3
