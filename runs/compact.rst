Compact outline
===============

The compact block, ``subband_equalizer_compact``, is the design of record at
two lanes in a smaller outline: the same sources, design file content,
synthesized netlist, clocks, modes, ports, SRAMs and clock gates, with its own
floorplan settings (the settings folder ``compact``), feed points, placement,
tree, routing and scan chains. Its outline is derived in the specification,
section Compact outline: 4,955 sites by 524 rows, a die of 2,290.34 x
1,436.16 um and 3,289,295 um2, 26% below the frozen outline's 4,448,859 um2.

Settings per block (commit d2aaa3b)
-----------------------------------

Make's ``BLOCK`` now picks the floorplan settings and the feed points too.
The compact block's settings folder holds its own ``floorplan.tcl`` and
``channels.tcl``, and a stage of that block runs through a wrapper that
sources those files in place of the shared ones. The two blocks in the
frozen outline run their stage scripts as before, so their stamps did not
change: ``make gds`` redid no stage of either, and their routed DEFs equal
their DEFs of record.

Release 1.3's commit b378dbc was rebuilt from a clean clone on this machine.
Its two-lane DEF gave run 48's SHA-256 again (``2eb3ebe9...``), and its
four-lane DEF gave ``e36be48d...``, now the four-lane grade's checksum of
record. ``make record-def-test`` sees the DEF check fail on a DEF with one
line added and on the compact block, which has no DEF of record.

The floorplan check reads its targets from each block's settings. Judged
with the shared settings, the compact block's placed design fails:

.. code-block:: text

   check: FAIL outline: die 2290.34 x 1436.16 um, settings 2663.86 x 1670.08 um
   check: FAIL north_row channels: 77.74, 80.50, 80.50 um, planned 125.0 +- 2.76
   check: FAIL outer channels: south 46.4 um, north 276.9 um, planned 60.0, at least 55.0
   check: FAIL central band: 540.9 um between the macro rows, floor 600.0
   check: FAILED outline, north_row channels, south_row channels, outer channels, central band

Its utilization item passed there (48.0% against the old core), which is
why the check now compares the die with the settings' rows and sites.

The compact block's synthesized netlist equals the design of record's byte
for byte (40,383 cells), and ``signoff run
signoff/subband_equalizer_compact.toml --only lock,design,bench`` passed.

Trial placement (runs 54 to 57)
-------------------------------

Run 54 placed the compact outline with the flow and settings of release 1.2
and ran on to the global route. Its placed timing before repair was -0.761 ns
against the design of record's -0.071 ns, on a path through the analysis
FFT's first result with slews up to 1.09 ns that repair then mended. The
first global route found 7 gcell edges at capacity, and the layout picture
showed why: the placer had filled the south half of the middle column
channel, between the covariance and synthesis FFT SRAMs, with RLS multiplier
logic from the smaller band. Six of the seven edges lay there (x = 1,104 to
1,187 um, y = 248 to 380 um), in the channel that also carries the south pin
group and the clock trunk. The seventh stood at the band's edge above the
covariance SRAM.

Three changes were tried from the floorplan, each against run 54:

* run 55, a soft placement blockage over the full length of every column
  channel (a channel-mouth depth of 397.5 um, the SRAM height), which keeps
  logic out of the channels;
* run 56, column channels of 100 um (5,086 sites, 3,375,838 um2), the
  widening that the die area goal allows;
* run 57, a placement density of 0.70 and a channel-mouth depth of 36 um,
  the design of record's 50 um scaled with the band's height, to pack the
  band tighter.

====================================  ==========  ==========  ==========  ==========
global route figure                   run 54      run 55      run 56      run 57
====================================  ==========  ==========  ==========  ==========
congested gcell edges, first routes   7           0           2           2
congested gcell edges, final routes   2           1           3           5
slew and load misses, first routes    16          144         248         1,121
setup, func, slow, after repair, ns   +1.036      +1.172      +1.241      +1.183
``clk_core`` skew, slow, ns           0.313       0.477       0.415       0.439
``clk_core`` latency, slow, ns        3.90-4.21   3.98-4.46   3.54-3.95   3.79-4.22
die area, um2                         3,289,295   3,289,295   3,375,838   3,289,295
====================================  ==========  ==========  ==========  ==========

The figures are the global-route stage's own. The edges counted are those at
or over capacity, and none was more than one track over. The router rewrites
the first route's report during the incremental repair that follows, so only
the stage's counts of the first routes are kept. Run 55's one edge of the
final routes carries 18 wires on 17 tracks, in the band at (924.6, 979.8) um
just below the north SRAM row.

Run 55 removes the cause without area, and its timing at the global route is
better than run 54's. Run 56 spends 86,543 um2 and still has two edges at the
middle channel's mouth and in the band beside it. Run 57 crowds the band, and
its first routes miss 1,121 slew and load limits. The compact block takes run
55's blockages and keeps the design of record's density of 0.60, its channel
widths of 80 and 40 um, and its SRAM read registers beside their ``dout1``
pins (256 of 256 within 100 um). Neither widening was needed.

Run 55's tree is slower at its late end, 4.46 ns against run 54's 4.21 ns at
the slow corner. No run separated the cause, and the skew stays under the
limit.

FFT transpose multiplexers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The FFT buffers' 4 x 4 transpose registers (512 flops in each engine) are read
through and-or cells, mostly ``a22oi``, ``a221oi``, ``a22o`` and ``a221o``;
synthesis built no ``mux4`` there. ``scripts/transpose_muxes.py`` finds them
from the registers' outputs and reports where they stand and which congested
edges lie near them:

=================  ===========  ==========  ====================  ==================  ============  ==================
layout             engine       cells       padded (six pins)     centre, um          nearest SRAM  congested near
=================  ===========  ==========  ====================  ==================  ============  ==================
design of record   analysis     291         119                   1,313.6, 1,022.4    187.0 um      0 of 1
design of record   synthesis    264         97                    1,800.5, 627.0      163.9 um      0 of 1
compact (run 55)   analysis     277         88                    865.8, 874.3        115.9 um      0 of 1
compact (run 55)   synthesis    259         89                    1,643.1, 593.6      144.3 um      0 of 1
=================  ===========  ==========  ====================  ==================  ============  ==================

The multiplexers stand in the central band near their own FFT buffer SRAMs,
not in a channel. In the compact block the synthesis engine's cells come
within 21 um in x of the east column channel, at its south mouth, and none
of the final routes' congested edges lies within 20 um of either group. Their
padding is met (the product rules find no padding violation) and the reserved
tracks are clear. Run 57, with the band packed to 0.70, put one congested
edge beside the analysis multiplexers, which is the risk that the
requirements name.

Layout (run 58)
---------------

``make gds BLOCK=subband_equalizer_compact`` at commit dce17fc with run 55's
settings. The stages' own figures:

============================================  =====================
figure                                        run 58
============================================  =====================
congested gcell edges, first / final routes   0 / 1 (18 on 17 tracks)
setup, func, slow, after the ECO stage        +1.081 ns
hold, worst                                   +0.088 ns
router markers after detailed routing         0
utilization, after the scan swap / routed     63.2% / 65.0%
============================================  =====================

Sign-off (run 59)
-----------------

``make block-signoff BLOCK=subband_equalizer_compact SIGNOFF_OPTIONS=--record``
on run 58's layout:

.. code-block:: text

   figures: synth_cells=40383 die_area_um2=3.2893e+06 core_area_um2=3.2486e+06 cell_area_um2=5.5813e+05
   wire_length_um=2.7139e+06 power_mw=75.004 period_ns=13.333 setup_slack_ns=1.2927 hold_slack_ns=0.086163
   SIGNOFF PASS subband_equalizer_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================================  ====================  ====================
figure                                         design of record      compact block
=============================================  ====================  ====================
die area                                       4,448,859 um2         3,289,295 um2
utilization, routed                            48.4%                 65.0%
setup, func / shift, slow                      +1.234 / +7.225 ns    +1.293 / +7.342 ns
hold, worst corner                             +0.088 ns             +0.086 ns
``clk_core`` skew, slow, typical, fast         0.449, 0.256, 0.167   0.472, 0.253, 0.158
``clk_core`` insertion, slow                   4.036 to 4.485 ns     4.121 to 4.594 ns
``clk_core`` insertion, slow, mean             4.29 ns               4.34 ns
static IR drop, worst rail                     0.23%                 0.20%
wire length                                    2.695 m               2.714 m
power, workload                                75.44 mW              75.00 mW
scan                                           8 chains, 9,714       8 chains, 9,714
=============================================  ====================  ====================

The design of record's figures are release 1.2's (run 48). The project's
checks passed on the compact block's routed database: product rules 0, 0 and
0 with no mixed clock nets, skew at three corners, scan shift through all
eight chains of the placed and routed netlists (649 flops on ``clk_fe``,
1,295 on each of the seven ``clk_core`` chains, 0.0% apart), the four-state
run, the RLS update (31 cycles), the floorplan check with the compact
settings, placed and routed, and current density.

The plan expected less insertion delay over 26% less area. The mean rose
instead, by 0.05 ns, and the skew by 0.02 ns. The tree has 1,043 buffers and
inverters on ``clk_core`` against release 1.2's 935. It enters at the south
pins in the middle column channel, which is now blocked for placement over
its length, and run 54, without that blockage, had the lower latency. The
insertion delay is reported, not limited, and the skew is within 0.6 ns.

Power beside release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-split BLOCK=subband_equalizer_compact`` on run 59's report, on
the workload run at the typical corner:

============================================================  ============  ============
part                                                          release 1.2   compact
============================================================  ============  ============
SRAM macros, fixed power of the limits                        40.00         40.00
SRAM clock pins                                               6.75          6.75
flip-flops                                                    8.38          8.49
clock tree buffers and inverters                              6.64          6.51
clock gates                                                   0.56          0.57
combinational logic, with repair, hold and SRAM pin buffers   13.11         12.68
total, mW                                                     75.44         75.00
============================================================  ============  ============

Outside the SRAMs' fixed power, the compact block draws 20.31 mW of internal
and 14.62 mW of switching power, against release 1.2's 20.67 and 14.69 mW
(the same split of run 61's report). The switching part charges the wires
and pins, so the wires' share barely moves, as the wire length (2.714 m
against 2.695 m) suggests: the logic lies in a smaller band but is kept out
of the channels, and the clock tree spans less area with more buffers (1,082
on both clocks against 991), whose power falls from 6.64 to 6.51 mW. By
unit:

======================  ============  ============
unit                    release 1.2   compact
======================  ============  ============
``u_analysis``          16.15         15.84
``u_synthesis``         17.86         17.80
``u_equalizer.u_rls``   8.72          8.92
``u_equalizer``         9.10          9.05
``u_synthesis_fft``     8.49          8.48
``u_analysis_fft``      8.58          8.60
``u_output``            0.60          0.64
tree shared by units    3.47          3.20
``u_input_fifo``        0.54          0.53
``u_sequencer``         0.64          0.70
``u_config``            0.76          0.75
``u_stall_reader``      0.12          0.08
``u_coefficients``      0.26          0.26
other units and layout  0.13          0.14
total, mW               75.44         75.00
======================  ============  ============

Supply feed points
~~~~~~~~~~~~~~~~~~

The feed points are both ends of each of the 52 met5 straps of each net, 1 um
in from the strap's ends, at x = 6.52 um and at 2,284.16 um (``VDD``) or
2,283.82 um (``VSS``), in signoff/feed_points_compact.toml, which ``make
feed-points BLOCK=subband_equalizer_compact`` writes from the routed DEF. Sign-off's
static drop with them is 0.198% on ``VDD`` and 0.194% on ``VSS``, against
0.23% in the frozen outline, since an edge-fed strap's drop follows its
length. The worst grid current is 0.668 of the kit's average limit, on a
via4 near the east edge (0.56 in the frozen outline).

Release runs (runs 60 and 61)
-----------------------------

Run 60 was the first release run, ``make -j 3 signoff
SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.4`` from a clean checkout of
commit 3351eef. The three layouts rebuilt the DEFs of record (the design of
record's ``2eb3ebe9...``, the four-lane grade's ``e36be48d...``) and run 58's
compact DEF exactly. The design of record and the compact block gave SIGNOFF
PASS with the release bars, but the kernel's out-of-memory killer ended the
four-lane block's sign-off run:

.. code-block:: text

   Out of memory: Killed process 991 (python3) total-vm:14781864kB, anon-rss:9630444kB
   make[1]: *** [Makefile:218: block-signoff] Killed

Three sign-off runs side by side need more than the machine's 47 GB. Each
block's sign-off run now waits for one of two slots (``SIGNOFF_SLOTS``), and
the layouts, checks and hand-off views still run side by side.

Run 61 is release 1.4's release run, the same command from a clean checkout
of commit c26f69f, in 61 minutes. Its three layouts rebuilt the same three
DEFs, and each block gave SIGNOFF PASS with the release bars (30 checks, the
figures within 2% of the record):

.. code-block:: text

   SIGNOFF PASS subband_equalizer_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS subband_equalizer_four_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS subband_equalizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   record-def-check: build/flow/eco/subband_equalizer.def equals release 1.2's routed DEF
   record-def-check: build/four_lane/flow/eco/subband_equalizer.def equals release 1.3's routed DEF

The project's checks and the hand-off views with their check passed for all
three blocks, and ``record-def-test`` failed as it must on a changed DEF of
each earlier block. The shift-mode setup slack at the slow corner, which
release 1.3's table left out for the four-lane grade, is +7.225 ns for the
design of record, +7.655 ns for the four-lane grade and +7.342 ns for the
compact block.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of commit a16df31, with the
three blocks' level-specific steps side by side and nothing else running:
24 passed, 0 failed in 15 min 55 s. The compact block's sign-off step stopped
at lock and design after ``make design-same`` had passed, its floorplan check
with the shared settings failed as it must, and the two two-lane netlists
compared equal. An earlier run on commit 8adeaa6, beside a sign-off run of the
compact block, took 16 min 22 s.

