Cell growth from synthesis to routing
=====================================

Run 17 synthesized 50,203 standard cells and placed 62,866, which is 25%
more. Both are sign-off's figures (``synth_cells`` and ``placed_cells``). The
placed figure counts every instance of the routed DEF except the SRAMs and
the fill, decap and tap cells, so antenna diodes count. In run 17 that is
62,388 cells and 478 diodes, with 38,523 tap cells and 303,391 fill cells
left out. The README's figure and every count below use this definition.

The counts were taken from the databases that every stage of run 17 wrote.
Each database was read in the router, and its instances were compared by name
with the synthesized netlist and with the stage before. The router names the
cells it inserts by a prefix (``rebuffer``, ``load_slew``, ``clkbuf``,
``hold``, ``ANTENNA``), the flow names its own (``sram_drive_``,
``scan_out_buffer_``, ``port_buffer_``), and every other cell keeps its
synthesis name.

Growth by stage
---------------

=========================  ======  =======  ======  ==============================================
stage                      added   removed  placed  cells added or removed
=========================  ======  =======  ======  ==============================================
synthesis                                   50,203
floorplan                  320              50,523  160 ``clkinv_8`` pairs at the SRAM address and
                                                    mask pins
scan swap                  0                50,523  9,890 flops swapped in place
global placement           0                50,523
scan stitch                8       8        50,523  scan-out buffers for the buffers that drove
                                                    ``scan_out`` from synthesis
placement                  11,832  772      61,583  11,428 placement buffers, 397 slew and load
                                                    buffers and 7 tie cells added, 765 synthesis
                                                    buffers and inverters and 7 scan-out buffers
                                                    removed
clock tree                 589              62,172  clock buffers
repair after the tree      77               62,249  30 slew and load buffers, 47 hold cells
global routing, antennas   562              62,811  23 slew and load buffers, 90 hold cells, 449
                                                    antenna diodes
detailed routing           49               62,860  29 antenna diodes, 20 buffers from its
                                                    antenna repair
fill, final                0                62,860
ECO                        6                62,866  port buffers
=========================  ======  =======  ======  ==============================================

Growth by kind
--------------

================================  ======  =================================  =======
kind                              cells   stages                             added
================================  ======  =================================  =======
placement buffers and inverters   11,428  placement                          85.0%
clock tree buffers                589     clock tree                         4.4%
antenna diodes                    478     global and detailed routing        3.6%
slew and load repair buffers      450     placement, repair, global routing  3.3%
SRAM pin drivers                  320     floorplan                          2.4%
hold buffers and delay cells      137     repair, global routing             1.0%
antenna repair buffers            20      detailed routing                   0.1%
scan-out buffers                  8       scan stitch                        0.1%
tie cells                         7       placement                          0.1%
port buffers                      6       ECO                                0.0%
added                             13,443
removed synthesis buffers         780     scan stitch, placement
growth                            12,663
================================  ======  =================================  =======

The hold cells are few, and none stands at an SRAM pin. The repair after the
tree put 33 of its 47 behind ``s_axis_tdata`` and ``scan_in``. Global routing
put 87 of its 90 in front of scan data pins (``SCD``), in shift mode at the
fast corner, where its repair pads endpoints that meet hold by less than its
0.05 ns margin. A chain order that follows the clock tree could save at most
these scan cells, under 1% of the growth, so the chain order stays as it is.

The placement buffers
---------------------

Timing-driven placement inserted 11,428 buffers and inverters (6,005
``buf``, 4,331 ``inv``, 717 ``clkbuf``, 323 ``clkinv`` and 52 others at the
placed stage) on 6,999 nets, and took out 765 buffers and inverters that
synthesis had placed. Its log gives the area of two passes::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 58163.283 um^2 (+10.41%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 7619.808 um^2 (+1.24%)
   [INFO GPL-1014] Final placement area: 624467.66 (+11.77%)

The nets lie in every datapath unit, and most are short:

=============================  ========  =====  ================
unit                           buffers   nets   median span, um
=============================  ========  =====  ================
RLS engine                     2,332     1,799  96
synthesis lanes                1,737     1,268  67
analysis lanes                 1,431     997    70
``scan_en``                    919       1      3,532
synthesis FFT engine           771       540    49
equalizer                      765       528    141
output queue                   759       458    168
analysis FFT engine            759       595    49
coefficient store              528       192    118
other units and ports          1,424     621
=============================  ========  =====  ================

The table covers 11,425 of the buffers, and the other three stand behind a
tie cell.

3,621 of the nets have a single load and took 3,991 buffers, and 2,011 of those
buffers stand behind an ``o221ai_1`` or ``a221oi_1`` of a multiplexer. The
``scan_en`` net takes 919 buffers over its 9,899 scan-enable pins. Only 35
buffers serve scan data alone, and 25 serve SRAM pins alone.

Cause
-----

The constraints hold every net to 0.75 ns of slew, because the SRAM address
and mask pins need an SDC limit and ``set_max_transition`` cannot name a pin.
At the slow corner that is half the library's own limit of 1.5 ns, and the
weak gates of the datapath's multiplexers reach it with little wire. With an
input slew of 80 ps, ``o221ai_1`` reaches 0.75 ns at about 18 fF and
``a221oi_1`` at about 11 fF. With one load, that is roughly 100 um and 60 um
of wire.

Timing-driven placement repairs slew, load and timing at two points of its
run, while the cells are still spread roughly, and by default it keeps what it
inserted. Those buffers bought no slack. The same placement without them
(run 24) ends at a worst slack of +0.372 ns on ``clk_core``, against +0.283 ns
with them.

Placement alone, on the netlist and places of run 17, was run again with other
slew limits (run 27), and without keeping its repairs:

============================  ==================  ===============  ===================
slew limit                    placement buffers   placement area   slew and load
                              kept                                 buffers after it
============================  ==================  ===============  ===================
0.75 ns (run 17)              11,428              +11.77%          397
1.0 ns                        6,784               +7.15%           220
1.25 ns                       4,989               +4.69%           115
1.5 ns                        3,847               +3.84%           88
0.75 ns, none kept (run 24)   0                   0                4,627
============================  ==================  ===============  ===================

Without kept repairs the slew limit still asks for buffers once the cells
are placed::

   [INFO RSZ-0034] Found 2330 slew violations.
   [INFO RSZ-0036] Found 561 capacitance violations.
   [INFO RSZ-0038] Inserted 4627 buffers in 3185 nets.

So two causes add up. The 0.75 ns limit accounts for about two thirds of the
placement buffers, and placement keeping its early repairs for the rest.

Fix
---

The fix consists of two changes, one in the constraints and one in the
placement stage. Neither is in this commit, and the layout of record is still
that of run 17.

* In the SRAM pin section of ``constraints/macros.sdc``, set the design's
  slew limit to the library's 1.5 ns in place of 0.75 ns. The SRAM address and
  mask pins are then held to 1.5 ns by sign-off's macro-pin entry. Their
  inverter pairs drive them at 76 ps at most at the slow corner (run 26), so
  the limit is far from binding there either way.
* In ``flow/place.tcl``, give the timing-driven ``global_placement`` the option
  ``-keep_resize_below_overflow 0``, so that it weights nets by timing but
  keeps no buffer from its passes. The ``repair_design`` that follows then
  buffers for the final places.

Both changes find their objects by query and hold at any lane count.

The repair after the tree was tried in two other forms on the placement of
run 24, where its setup repair inserts 4,740 buffers, removes 1,548 and
rebuilds about 1,000 cones of logic. This lifts the worst slack from +0.27 to
+1.27 ns, although no endpoint fails. Repairing only failing paths left 26
slew misses after the stage and 2 at the end of the flow. The setting that
gives slack back for area is kept in the database, so the repair on the global
routes gave slack away too, and setup ended at -0.088 ns. Both forms were
dropped. With the 1.5 ns limit (run 26) the stage inserts no buffer, so it
stays as it is.

Results
-------

Runs 24 to 26 ran the whole flow from the scripts of this commit with the
changes named, and 27 ran the placement stage alone. Sign-off ran
``--only slack,electrical -j 4`` on runs 24 to 26. Runs 25 and 26 were judged on the
routed DEF, because their ECO stage stopped (see below). The skew is the
flow's own figure at its last stage.

================================  ============  ============  ============  ============
figure                            run 17        run 24        run 25        run 26
================================  ============  ============  ============  ============
change                            none          placement     slew limit    both
synthesized cells                 50,203        50,203        49,497        49,497
placement buffers                 11,428        0             4,349         0
slew and load repair buffers      450           3,682         83            1,551
setup repair buffers              0             4,248         0             0
clock tree buffers                589           860           651           623
hold cells                        137           193           348           261
antenna diodes                    478           519           541           578
placed cells                      62,866        60,316        55,352 (1)    52,966 (1)
growth over synthesis             25.2%         20.1%         11.8%         7.0%
setup, func, slow (sign-off)      +1.070 ns     +1.154 ns     +1.093 ns     +0.688 ns
hold, fast (sign-off)             +0.099 ns     +0.105 ns     +0.089 ns     +0.073 ns
hold, func, slow (sign-off)       +0.367 ns     +0.378 ns     +0.366 ns     +0.314 ns
clk_core skew, slow (flow)        0.232 ns      0.344 ns      0.226 ns      0.235 ns
electrical (sign-off)             pass          pass          port buffers  port buffers
                                                              (6 ports)     (14 ports)
================================  ============  ============  ============  ============

(1) At the routing stage, before the ECO stage's port buffers (6 and 14).

In run 24, 1,743 synthesis cells were replaced by 1,986 cells of logic that the
repairs rebuilt, and the skew rose to 0.344 ns, inside the 0.6 ns target.
Run 26 met setup at the slow corner and hold at the slow and fast corners in both
modes. Its worst hold path runs from ``s_axis_tuser[0]`` into the framer, a
port that the ECO stage buffers in run 17. The slew of every pin, the SRAM
pins included, stays within its limit at every corner. Run 26 ended global routing with one gcell edge
over its capacity by one track, and detailed routing with no marker.

With both changes, run 26 places 52,966 cells at routing, and about 52,980 with its port buffers, which is 7%
over its 49,497 synthesized cells. The change of the slew limit also takes
706 cells off synthesis.

Count of record
---------------

Both changes went into the flow (commit f824811, with ``and2_0`` kept out
of repair, see Violation classes fixed where they arise), and the design of
record moved to two lanes. Its layout (run 31) synthesizes 48,847 cells and
places 53,444, 9.4% more. Runs 28 to 30 were the two-lane trials on the way.

=================================  ========  =============================
kind                               cells     stage
=================================  ========  =============================
synthesis cells kept               47,803    (1,044 removed or replaced)
slew, load and fanout buffers      1,337     placement, repair, routing
setup repair buffers               1,227     repair after the tree
setup repair, rebuilt logic        1,257     repair after the tree
antenna diodes                     604       global and detailed routing
clock tree buffers                 572       clock tree
SRAM pin drivers                   320       floorplan
hold cells                         141       repair, global routing
port buffers                       87        placement
antenna repair buffers             79        detailed routing
tie cells and scan-out buffers     17        synthesis names, scan stitch
placed                             53,444
=================================  ========  =============================

The largest group left is setup repair after the clock tree, which found
139 endpoints short at the slow corner (worst -0.560 ns), all in two places:
the operand select of the RLS multiplier (``u_rls.u_multiplier.a``) and the
butterfly sums of the analysis FFT (``first_result``, ``second_result``).
Synthesis had met the clock there with only 0.06 ns to spare before wires
and the tree, so the repair is real work and not a margin. Removing it would
take another pipeline stage in both, an RTL change after the freeze that no
sign-off miss calls for, so none was made.

Not checked
-----------

The ECO stage stopped in runs 25 and 26 at its placement check. In both, the
antenna repair of detailed routing had put a diode on the padding site of a
cell with six signal pins (``ANTENNA_537`` beside an ``a2111o_1`` in run 25,
``ANTENNA_566`` beside an ``o221ai_1`` in run 26). The fill stage checks the
placement without the padding rules, so the ECO stage was the first to see it.
The figures of runs 25 and 26 therefore come from the routing stage, and sign-off's
``port_buffers`` item fails on the ports that the ECO stage buffers. DRC, LVS,
antennas, IR drop, clock slew and the project's own checks were not run on runs 24
to 26. Every timing figure that involves an SRAM rests on its typical-only
view and is an estimate.
