First synthesis and placement
=============================

The first full synthesis of the RTL at ``LANES`` = 4 gave 49,888 standard
cells (49,234 without buffers and ties), 37% over the planned 36,000. The
registers alone are 9,891. The larger units against the plan's estimates are
the coefficient store (about 7,600 cells flattened, against 3,500, because
four read ports of 128 words need four 128-to-1 multiplexers of 16 bits) and
the RLS engine (about 10,000, against 7,500). Nothing was padded or cut.

``LANES`` = 2 is not built. Halving the lanes removes one lane pair in each
bank and two of the four coefficient read ports, which is roughly 6,000 cells
by the unit counts, so two lanes would also be well above 36,000. Four lanes
are kept, and the planned size is corrected to 50,000 cells in the
specification. The locked ceiling of 72,000 cells is not affected.

The outline was recomputed from the synthesized cells:

==================================  ===================
quantity                            value
==================================  ===================
cells after scan swap and drivers   0.5680 mm2
SRAMs                               1.5257 mm2
tap cells                           0.0482 mm2
core at 48% and aspect 1.6          2,672.14 x 1,670.08 um
die                                 2,683.18 x 1,680.96 um
utilization after the scan swap     48.0%
==================================  ===================

Placement met every floorplan and scan target of the project's check, and
the worst paths on ``clk_core`` are single-stage arithmetic with slack left:

========  ======================================================  ========
run       worst path                                              slack ns
========  ======================================================  ========
1         ``u_synthesis.u_value`` to ``product_real``, 16 x 16     +0.676
1         analysis FFT twiddle product                             +0.71
1         reciprocal step into the RLS multiplier operand          +0.76
2         analysis lane product ``u_analysis.product_imag``        +0.262
========  ======================================================  ========

Both runs are within the target for placement (worst slack at least -0.67 ns
on ``clk_core``, ``clk_fe`` met), so no RTL change for timing followed. The
difference between the runs comes from the RTL changes between the commits
(assertions held outside reset and the frame clocks opened in reset), which
moved the placement. ``clk_fe`` has +12.1 ns of slack in both.

Equivalence of the synthesized and the placed netlists to the RTL passed.
The early sign-off run on the placed DEF passed every check it runs (lock,
sdc, constrained, exceptions, placement taps).

Not run: the clock tree, routing, hold repair, extraction and the shift
mode's timing in the flow.
