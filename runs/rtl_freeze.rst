RTL freeze and outline
======================

The RTL is frozen as it stands at commit 9b33e54, the last RTL change, which
held the synthesis FFT's assertions outside reset. No report of the layout
or sign-off runs since has called for an RTL change: run 13 gave SIGNOFF PASS
on this RTL, coverage is 99.8% of lines and 99.4% of branches, and the
project's own checks pass on the routed database.

The outline is the one that the floorplan has used since run 2. The
specification (section Outline) derives it from 48% utilization after the
scan swap at an aspect of 1.6, and the floorplan settings hold it as 5,809
sites by 614 rows.

=====================  ======================================  ==============
quantity               value                                   source
=====================  ======================================  ==============
core                   2,672.14 x 1,670.08 um, aspect 1.600    run 2
die                    2,683.18 x 1,680.96 um                  run 13
``die_area_um2``       4,510,318                               run 13
utilization            48.0% after the scan swap               run 2
utilization, routed    50.3%                                   run 13
=====================  ======================================  ==============

The sign-off configuration now holds the die's width and height within
0.01 um and its area at 4,510,319 um2 at most, as goals, so that any later
change of outline fails sign-off. From here on an RTL change needs a reason
from a report, a review finding or a failing test, and a record in this
folder.

Two known weaknesses are frozen with the RTL and stay listed in the README:
slow adaptation for subband powers below about 0.0025, and weight readback
that is answered only while sample sets keep arriving.

Second freeze at two lanes
--------------------------

The size rule was applied once both lane counts were built (run record Lane
count by the size rule). Two lanes came nearer 36,000 cells, so the design of
record moved to ``LANES`` = 2, and the RTL is frozen again at commit 03057c1,
which makes two lanes the default. The reason for the change is that record,
and the four-lane schedule is unchanged (its netlist is the same as before).

The outline was derived anew from the two-lane cells at 48% utilization after
the scan swap and an aspect of 1.6 (``make outline``, run 23):

=====================  ======================================  ==============
quantity               value                                   source
=====================  ======================================  ==============
core                   2,652.82 x 1,659.20 um, aspect 1.599    run 23
die                    2,663.86 x 1,670.08 um, aspect 1.595    run 23
``die_area_um2``       4,448,859                               run 23
=====================  ======================================  ==============

The floorplan settings hold it as 5,767 sites by 610 rows. The sign-off
configuration holds the die's width and height within 0.01 um and its area
at 4,448,860 um2 at most, inside the locked bounds (area at most 4,510,319 um2,
aspect 1.55 to 1.65). The floorplan of record is otherwise unchanged: the
macro rows, channels and pin sides are placed by query from the core's size.

Changes after the freeze
------------------------

Release 1.1's readback change entered the sources as its ECO patch, with the
reason given in its own run record (Readback ECO of release 1.1).

Release 1.2 changes the RTL again, for power, and the reason is sign-off's
power report of release 1.1 (run 41, 108.02 mW on the workload run). Split by
part, 22.64 mW of it was SRAM clock pins charged on every edge, selected or
not, 20.37 mW flops whose clock ran in 98% of the cycles, and 11.75 mW clock
tree. The duties of the same workload showed the SRAM ports selected in 5 to
50% of the cycles and most register banks loaded in under 10% (run record
Power of release 1.1 and the duties behind clock gating). The change adds the
16 SRAM port gates, the weights capture gate and three bank gates, writes the
RLS multiplier's product load as an enable, and adds assertions on the gates.
Function is unchanged: every testbench run passes bit for bit at both lane
counts. The outline stays frozen, and release 1.2's layout is held to the same
sign-off goals.
