Spare flops on the clock tree
=============================

With the spare cells of release 1.5, the four-lane grade's mean ``clk_core``
insertion delay at the slow corner rose from 4.24 to 4.62 ns, its skew from
0.354 to 0.465 ns and its workload power from 91.68 to 94.55 mW. The plan of
the spares expected about 1 mW more in every block. The design of record rose
from 75.44 to 77.24 mW and the compact block from 75.00 to 76.55 mW.

Two causes were open for the four-lane grade. The 180 spare flops are
ungated sinks of ``clk_core`` spread over the whole band, so the tree has to
reach every cluster. The grade also got routing settings of its own in
release 1.5 (logic kept in the repair on the global routes, 35% slew in hand,
an ECO setup aim of 1.15 ns). Those settings act only from the global route
on, so a clock tree built without the spare flops' clock pins tells the two
apart.

Tree without spare sinks (runs 84 and 85)
-----------------------------------------

Run 84 built the four-lane grade with a spare settings file that leaves both
flops out of every cluster. The spare stage stopped in its first cluster.
Without the reset flop, a cluster's high tie net holds only the tie cell's
pin, so the stage deletes the net, and the database refuses to disconnect a
pin of the dont_touch tie cell. Nothing else was changed, and the run was
dropped.

Run 85 keeps every spare in its place and on its chain, flops included, and
moves the spare flops' clock pins from ``clk_core`` to their cluster's low
tie net just before the tree is built. Its settings folder held the four-lane
grade's own files and the shared tree settings with that step added:

.. code-block:: text

   tree trial: 180 spare flop clock pins tied low

Synthesis was not run again. The four-lane netlist of the release 1.5 build
(release 1.4's, ``a77b7ce2...``) was copied into the run's folder with its
stamps, and the stages from the floorplan to placement ran anew. The spare,
stitch, channel and placement DEFs came out byte for byte equal to those of
release 1.5's build, so the two trees start from the same placement and
differ only in the 180 clock pins.

The tree stage at the slow corner, by the flow's own report and by ``make
check-clock-tree`` on the tree database (parasitics estimated from the
placement):

=====================================  ==================  ==================  ==================
figure                                 release 1.4         release 1.5         run 85, spare
                                       (run 61)            (run 83)            flops unclocked
=====================================  ==================  ==================  ==================
``clk_core`` sinks                     9,318               9,498               9,318
latency, flow                          3.759 to 4.006 ns   4.082 to 4.347 ns   3.845 to 4.192 ns
skew, flow                             0.247 ns            0.265 ns            0.347 ns
insertion delay, check                 not kept            4.286 to 4.565 ns   4.038 to 4.402 ns
mean insertion delay, check            not kept            4.384 ns            4.173 ns
skew, check                            not kept            0.278 ns            0.364 ns
buffers and inverters on ``clk_core``  not kept            1,296               1,152
leaf buffers                           not kept            1,006               905
buffer levels, root to sink            not kept            12 to 15            11 to 12
tree wire, tree builder's figure       not kept            209.6 mm            188.7 mm
tree wire capacitance, check           not kept            35.36 pF            31.87 pF
=====================================  ==================  ==================  ==================

Release 1.4's log (its release run, run 61) kept only the flow's lines of
the tree stage. Release 1.5's column is the tree database of the build of
record, checked in run 85's folder.

The 180 spare clock pins cost the tree 144 buffers and inverters, 101 of them
leaf buffers, up to three more levels, 20.9 mm of wire, 3.5 pF and 0.21 ns of
mean insertion delay. The builder balances every sink against the latest one,
so the far spare leaves lengthen the other branches as well. They do not
raise the skew at this stage, which is 0.08 ns lower with them.

The power estimate of both tree databases (``make power-estimate`` steps,
typical corner, the workload's steady window, parasitics from the placement)
puts the cost in the same place:

==========================  ==================  ==================
group                       release 1.5 tree    run 85 tree
==========================  ==================  ==================
sequential                  12.57 mW            11.98 mW
clock tree                  9.78 mW             8.05 mW
clock gates                 0.70 mW             0.70 mW
combinational               19.31 mW            19.31 mW
SRAMs, Liberty and fixed    53.61 mW            53.61 mW
total                       96.0 mW             93.7 mW
==========================  ==================  ==================

The project's estimate does not work on this block as it stands. Its
activity trace stops three levels below the testbench top, which reaches the
cell pins under the locked testbench but only the ports of ``dut`` under the
four-lane grade's testbench top, one level deeper. Both estimates then
stopped as they must:

.. code-block:: text

   power tree steady: 0 of 196832 pins annotated (0.00%)
   power: FAIL only 0.00% of pins have the workload's activity, below 95.0%

The figures above come from the same steps with the trace taken four levels
deep, which annotated 196,832 of 196,832 pins in run 85 and 197,080 of
197,080 in release 1.5's tree.

After routing
-------------

Run 85 then went on through repair, both routings, fill and the ECO stage
with the four-lane grade's own settings. It ended at +1.150 ns of setup and
+0.085 ns of hold in the flow, with no congested gcell edge on the final
global routes and no routing violation. Run 62 is the four-lane layout with
spares and release 1.4's routing settings. Its tree stage equals release
1.5's line for line (4.082 to 4.347 ns, 0.265 ns), as it must.

=====================================  ==================  ==================  ==================  ==================
figure, slow corner                    release 1.4         run 62, release     release 1.5         run 85, spare
                                       (run 61)            1.4's routing       (run 83)            flops unclocked
=====================================  ==================  ==================  ==================  ==================
latency, flow, routed                  3.887 to 4.225 ns   4.214 to 4.649 ns   4.199 to 4.641 ns   4.053 to 4.513 ns
skew, flow, routed                     0.338 ns            0.435 ns            0.443 ns            0.460 ns
insertion delay, check                 4.082 to 4.437 ns   not kept            4.409 to 4.874 ns   4.255 to 4.738 ns
mean insertion delay, check            4.242 ns            not kept            4.623 ns            4.473 ns
skew, check, slow / typical / fast     0.354 / 0.195 /     not kept            0.465 / 0.236 /     0.483 / 0.245 /
                                       0.129 ns                                0.149 ns            0.149 ns
buffers and inverters on ``clk_core``  1,054               not kept            1,296               1,152
tree wire capacitance, extracted       37.46 pF            not kept            41.97 pF            38.39 pF
cells, spares included                 47,897, no spares   not kept            50,695              50,036
power, workload, sign-off              91.68 mW            95.61 mW (run 68)   94.55 mW            not run
=====================================  ==================  ==================  ==================  ==================

Cause
-----

The grade's routing settings are not the cause. With release 1.4's settings
the same tree routed to the same latency and skew (0.435 against 0.443 ns by
the flow) and drew 1.06 mW more.

The spare flops' clock pins cause most of the power and part of the
insertion delay. They take 0.15 ns of the 0.38 ns rise of the routed mean,
144 of the 242 added buffers and 3.6 of the 4.5 pF of added tree wire, and
2.3 mW at the tree stage (0.59 mW in the spare flops, 1.73 mW in the tree).
They do not cause the skew: run 85 routes to 0.483 ns without them.

The rest (0.23 ns of mean insertion delay, 98 buffers and the skew) is
already present at run 85's tree stage, whose sinks are release 1.4's. Before
the tree, run 85 differs from release 1.4 only by the clusters in the band
and the chains stitched through the spare flops. The remainder therefore
comes from the placement around the clusters, or from how strongly the tree
builder answers small changes of placement. One run does not separate the
two. The builder's answer is large in the other blocks too: with the same
spares, the design of record's tree stage moved from 3.705 to 4.080 ns
(release 1.4) to 3.798 to 3.986 ns, and the compact block's from 3.689 to
4.037 ns to 3.909 to 4.142 ns.

Power by part
-------------

Release 1.5's split is ``make power-split`` on the sign-off reports of
release 1.5's release run (run 83, from a clean checkout of 44fbf47). No
sign-off power report of release 1.4 is left for any block. Its figures come
from the run records of the layouts that release 1.4 rebuilt with equal
routed DEFs: release 1.2's split for the design of record (run 48), release
1.3's for the four-lane grade (run 51) and run 59's for the compact block.
Their totals are release 1.4's recorded sign-off figures.

==================================  ======  ======  ======  ======  ======  ======
part, mW                            design of       four-lane       compact
                                    record          grade           block
----------------------------------  --------------  --------------  --------------
release                             1.4     1.5     1.4     1.5     1.4     1.5
==================================  ======  ======  ======  ======  ======  ======
SRAMs, fixed 5 mW each              40.00   40.00   40.00   40.00   40.00   40.00
SRAM clock pins                     6.75    6.75    13.10   13.10   6.75    6.75
flip-flops                          8.38    8.94    11.43   11.99   8.49    8.85
clock tree buffers and inverters    6.64    8.06    7.63    9.60    6.51    7.65
clock gates                         0.56    0.54    0.68    0.68    0.57    0.56
combinational logic, with repair,   13.11   12.95   18.83   19.18   12.68   12.74
hold and SRAM pin buffers
total                               75.44   77.24   91.68   94.55   75.00   76.55
==================================  ======  ======  ======  ======  ======  ======

The rise, part by part, from release 1.5's reports and netlists:

==========================================  ================  ================  ================
part of the rise, mW                        design of record  four-lane grade   compact block
==========================================  ================  ================  ================
spare flops (180, 180, 120)                 +0.59             +0.59             +0.39
other flops                                 -0.03             -0.03             -0.03
other spares, leakage and all (1,980,       +0.00             +0.00             +0.00
1,980, 1,320)
clock tree buffers and inverters            +1.42             +1.97             +1.14
buffers and inverters on ``clk_core``       935 to 1,184      1,054 to 1,296    1,043 to 1,268
power of tree cells with only spare         0.56 (44 cells)   0.69 (55 cells)   0.27 (20 cells)
flops below
power of leaf buffers that drive spare      0.53 (31 cells,   0.47 (33 cells,   0.62 (34 cells,
flops among other sinks                     60 of 193 loads)  53 of 160 loads)  62 of 240 loads)
clock gates                                 -0.02             0.00              -0.01
combinational, with repair buffers          -0.16             +0.35             +0.06
total                                       +1.80             +2.87             +1.55
==========================================  ================  ================  ================

The spare flops' data is tied low, so their power is the clock pin's energy
on every edge, 3.0 uW for an ``sdfxtp_1`` and 3.5 uW for an ``sdfrtp_1``. The
other spares have every input tied and draw nothing that the report shows.
Their leakage is 5 nW in all, since the typical Liberty's leakage is small
(0.076 mW for the whole of each block in release 1.5).

The tree carries the largest part of the rise in every block. Only part of
it lies in the branches that lead to spare flops alone. The rest is spread
over the shared tree, which grew by 225 to 249 buffers and inverters on
``clk_core`` for 120 to 180 more sinks and runs at full rate on the ungated
branch. The plan's 1 mW counted the spare flops and their own leaves, but not
that growth.

The combinational part, where the split keeps the repair buffers, moved by
-0.16 to +0.35 mW. In the four-lane grade it may also follow the spare
clocks. With the same placement and routing settings, release 1.5's routed
layout holds 659 cells more than run 85's, among them the tree's 144 and 549
inverters more that setup repair put in (419 ``inv_2``, 110 ``inv_4`` and 20
``inv_6``). Without the spare clocks, run 85 holds 47,876 cells besides its
spares, against release 1.4's 47,897. Run 85's routed power was not
measured, so the spare clocks' share of the +0.35 mW is not known. With
release 1.4's routing settings the same tree drew 95.61 mW in all, but run
68's report was not kept, so that layout cannot be split by part. Clock
gates and SRAM pins did not change.

Not checked
-----------

- Run 85 was not signed off, so its routed power rests on the tree-stage
  estimate alone.
- Release 1.4's tree stage kept only the flow's latency and skew. Its
  buffer counts and wire capacitance are known only on the routed layouts.
- The remainder of the insertion delay was not split between the clusters'
  place in the band and the builder's response to small placement changes.
- No fix was tried.
