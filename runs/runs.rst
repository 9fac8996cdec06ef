Runs
====

Every run of the flow is a row here. Timing is ``func`` mode at the slow corner
(ss, 1.60 V, 100 C) with 5% derates, the SRAM's 10% derate and the setup
uncertainty, with ideal clocks before the clock tree. Area is the core area.
A run that decided something has a record in this folder.

===  =======  ==============  ======  ======  ======  ========  =====  ========  ======  ==========================
run  commit   stage reached   WNS ns  TNS ns  hold    overflow  DRC    core mm2  cells   record
===  =======  ==============  ======  ======  ======  ========  =====  ========  ======  ==========================
1    (tree)   placement       +0.676  0.000   n/a     n/a       n/a    4.462     49,888  first_placement.rst
2    3f73fed  placement       +0.262  0.000   n/a     n/a       n/a    4.462     49,801  first_placement.rst
3    (tree)   global route    n/a     n/a     n/a     422       n/a    4.462     n/a     first_routing.rst
4    (tree)   final           +0.963  0.000   +0.078  14        0      4.462     n/a     first_routing.rst
5    (tree)   final           +1.140  0.000   +0.100  0         0      4.462     n/a     first_routing.rst
6    (tree)   final           +0.808  0.000   +0.077  0         0      4.462     n/a     first_routing.rst
7    (tree)   final           +1.105  0.000   +0.085  2         0      4.462     n/a     clock_trunk_layers.rst
8    (tree)   final           +0.161  0.000   +0.080  0         0      4.462     n/a     channel_mouths.rst
9    (tree)   sign-off        +0.999  0.000   +0.082  0         0      4.462     62,859  first_signoff.rst
10   (tree)   ECO, sign-off   +0.999  0.000   +0.102  0         0      4.462     62,865  first_signoff.rst
11   (tree)   ECO, sign-off   +0.897  0.000   +0.102  0         0      4.462     62,866  first_signoff.rst
12   1c953b9  whole sign-off  +1.070  0.000   +0.099  0         0      4.462     62,866  whole_signoff.rst
13   9385f7d  SIGNOFF PASS    +1.070  0.000   +0.099  0         0      4.462     62,866  whole_signoff.rst
14   (tree)   IR drop         n/a     n/a     n/a     n/a       n/a    4.462     62,866  ir_feed_points.rst
15   f32e039  SIGNOFF PASS    +1.070  0.000   +0.099  0         0      4.462     62,866  clean_signoff.rst
16   7bc1004  SIGNOFF PASS    +1.070  0.000   +0.099  0         0      4.462     62,866  clean_signoff.rst
17   7b9df5e  SIGNOFF PASS    +1.070  0.000   +0.099  0         0      4.462     62,866  clean_signoff.rst
18   (tree)   final           +0.482  0.000   +0.096  0         0      4.462     n/a     upstream_fixes.rst
19   (tree)   ECO             +0.482  0.000   +0.096  0         0      4.462     62,808  upstream_fixes.rst
20   2e869ef  ECO, sign-off   +0.482  0.000   +0.096  0         0      4.462     62,808  upstream_fixes.rst
21   (tree)   ECO trial       +0.482  0.000   +0.149  n/a       0      4.462     63,413  upstream_fixes.rst
22   c3f5acd  synthesis       n/a     n/a     n/a     n/a       n/a    n/a       50,203  lane_count.rst
23   c3f5acd  synthesis       n/a     n/a     n/a     n/a       n/a    n/a       49,520  lane_count.rst
24   (tree)   ECO             +0.923  0.000   +0.104  0         0      4.462     60,316  cell_growth.rst
25   (tree)   route           +0.819  0.000   +0.096  0         0      4.462     55,352  cell_growth.rst
26   (tree)   route           +0.437  0.000   +0.081  1         0      4.462     52,966  cell_growth.rst
27   (tree)   placement       n/a     n/a     n/a     n/a       n/a    4.462     n/a     cell_growth.rst
28   (tree)   ECO             +1.216  0.000   +0.084  0         0      4.402     n/a     lane_count.rst
29   (tree)   final           +1.075  0.000   +0.089  0         0      4.402     n/a     lane_count.rst
30   (tree)   ECO             +0.611  0.000   +0.097  0         0      4.402     53,851  lane_count.rst
31   f824811  SIGNOFF PASS    +1.172  0.000   +0.084  0         0      4.402     53,444  two_lane_signoff.rst
32   24acddb  SIGNOFF PASS    +1.172  0.000   +0.084  0         0      4.402     53,444  release.rst
33   (tree)   ECO, PASS       +0.501  0.000   +0.084  0         0      4.402     54,344  readback_eco.rst
34   02a1853  ECO, FAIL       +0.501  0.000   +0.084  0         0      4.402     54,344  readback_eco.rst
35   c0c32c4  SIGNOFF PASS    +0.501  0.000   +0.084  0         0      4.402     54,344  readback_eco.rst
36   (tree)   clock tree      -0.302  -1.561  +0.021  n/a       n/a    4.402     47,770  clock_gating.rst
37   (tree)   global route    +0.720  0.000   +0.097  1         n/a    4.402     40,185  clock_gating.rst
38   (tree)   tree repair     +1.066  0.000   +0.101  n/a       n/a    4.402     44,911  clock_gating.rst
39   b8323d5  slack, views    +1.219  0.000   +0.386  1         0      4.402     n/a     handoff_parasitics.rst
40   829002f  tree power      n/a     n/a     n/a     n/a       n/a    4.402     n/a     power_estimate.rst
41   bc79c9f  power, IR       n/a     n/a     n/a     n/a       n/a    4.402     54,352  power.rst
42   0edca2b  FAIL record     +0.370  0.000   +0.099  0         0      4.402     n/a     power_recovery.rst
43   (tree)   ECO             +0.143  0.000   +0.099  2         0      4.402     n/a     power_recovery.rst
44   (tree)   ECO             +0.878  0.000   +0.102  1         0      4.402     n/a     power_recovery.rst
45   (tree)   tree trials     n/a     n/a     n/a     n/a       n/a    4.402     n/a     power_recovery.rst
46   (tree)   ECO             +1.085  0.000   +0.093  1         0      4.402     n/a     power_recovery.rst
47   d2e0ac7  FAIL clocks     +1.219  0.000   +0.090  1         0      4.402     n/a     power_recovery.rst
48   05214cc  SIGNOFF PASS    +1.234  0.000   +0.088  1         0      4.402     46,012  power_recovery.rst
49   8edbd1a  SIGNOFF PASS    +1.234  0.000   +0.088  1         0      4.402     46,012  power_recovery.rst
50   d906531  ECO, 4 lanes    +1.080  0.000   +0.080  0         n/a    4.402     n/a     four_lane.rst
51   d906531  SIGNOFF PASS    +1.336  0.000   +0.077  0         0      4.402     47,897  four_lane.rst
52   d906531  GDS, 2 lanes    n/a     n/a     n/a     n/a       n/a    4.402     n/a     four_lane.rst
53   b378dbc  SIGNOFF PASS    +1.234  0.000   +0.088  1         0      4.402     46,012  four_lane.rst
53   b378dbc  PASS, 4 lanes   +1.336  0.000   +0.077  0         0      4.402     47,897  four_lane.rst
54   d2aaa3b  global route    +1.036  0.000   +0.095  7         n/a    3.249     n/a     compact.rst
55   d2aaa3b  global route    +1.172  0.000   +0.101  0         n/a    3.249     n/a     compact.rst
56   d2aaa3b  global route    +1.241  0.000   +0.103  2         n/a    3.335     n/a     compact.rst
57   d2aaa3b  global route    +1.183  0.000   +0.088  2         n/a    3.249     n/a     compact.rst
58   dce17fc  ECO, compact    +1.081  0.000   +0.088  0         0      3.249     n/a     compact.rst
59   dce17fc  SIGNOFF PASS    +1.293  0.000   +0.086  0         0      3.249     46,265  compact.rst
60   3351eef  out of memory   n/a     n/a     n/a     n/a       n/a    n/a       n/a     compact.rst
61   c26f69f  SIGNOFF PASS    +1.234  0.000   +0.088  1         0      4.402     46,012  compact.rst
61   c26f69f  PASS, 4 lanes   +1.336  0.000   +0.077  0         0      4.402     47,897  compact.rst
61   c26f69f  PASS, compact   +1.293  0.000   +0.086  0         0      3.249     46,265  compact.rst
62   39ba461  final           +1.103  0.000   +0.077  1         0      4.402     48,315  spares.rst
62   39ba461  final, 4 lanes  +1.286  0.000   +0.066  1         0      4.402     n/a     spares.rst
62   39ba461  final, compact  +0.610  0.000   +0.088  1         0      3.249     n/a     spares.rst
63   (tree)   sign-off        +1.228  0.000   +0.095  1         0      4.402     48,315  spares.rst
64   (tree)   sign-off, cmp   +0.947  0.000   +0.083  1         0      3.249     n/a     spares.rst
65   (tree)   global route    +1.254  0.000   +0.090  6         n/a    3.249     n/a     spares.rst
66   (tree)   rule check      +1.239  0.000   +0.093  5         n/a    3.249     n/a     spares.rst
67   (tree)   final, compact  +1.138  0.000   +0.087  3         0      3.249     49,105  spares.rst
68   (tree)   sign-off, 4 ln  +1.578  0.000   +0.077  1         0      4.402     n/a     spares.rst
69   (tree)   final, 4 lanes  +0.950  0.000   +0.087  0         0      4.402     n/a     spares.rst
70   (tree)   final, 4 lanes  +0.184  0.000   +0.089  0         0      4.402     n/a     spares.rst
71   (tree)   final, 4 lanes  +1.005  0.000   +0.090  1         0      4.402     n/a     spares.rst
72   (tree)   final, 4 lanes  +1.033  0.000   +0.085  0         0      4.402     n/a     spares.rst
73   (tree)   final, 4 lanes  +1.028  0.000   +0.087  0         0      4.402     n/a     spares.rst
74   c275eb0  PASS, compact   +1.414  0.000   +0.088  3         0      3.249     49,105  spares.rst
75   0efb06f  PASS, 4 lanes   +1.226  0.000   +0.085  0         0      4.402     n/a     spares.rst
76   (tree)   final, 4 lanes  +1.170  0.000   +0.091  0         0      4.402     50,695  spares.rst
77   (tree)   rehearsal       +1.228  0.000   +0.095  1         0      4.402     n/a     spares.rst
78   0efb06f  SIGNOFF PASS    +1.228  0.000   +0.095  1         0      4.402     48,315  spares.rst
80   c15260c  PASS, 4 lanes   +1.374  0.000   +0.085  0         0      4.402     50,695  spares.rst
81   bdea9c8  PASS rehearsal  +1.227  0.000   +0.095  1         0      4.402     48,315  spares.rst
82   44fbf47  PASS, release   +1.228  0.000   +0.095  1         0      4.402     48,315  spares.rst
82   44fbf47  PASS, 4 lanes   +1.374  0.000   +0.085  0         0      4.402     50,695  spares.rst
82   44fbf47  PASS, compact   +1.414  0.000   +0.088  3         0      3.249     49,105  spares.rst
83   44fbf47  PASS, release   +1.228  0.000   +0.095  1         0      4.402     48,315  spares.rst
83   44fbf47  PASS, 4 lanes   +1.374  0.000   +0.085  0         0      4.402     50,695  spares.rst
83   44fbf47  PASS, compact   +1.414  0.000   +0.088  3         0      3.249     49,105  spares.rst
84   7b9e861  spares, 4 ln    n/a     n/a     n/a     n/a       n/a    4.402     n/a     spare_clock_power.rst
85   7b9e861  final, 4 lanes  +1.150  0.000   +0.085  0         0      4.402     50,036  spare_clock_power.rst
86   3bc1547  metal, form 1   +1.103  0.000   n/a     n/a       n/a    4.402     48,315  channel_hold.rst
87   3bc1547  metal, form 2   -6.369  -14.87  n/a     n/a       n/a    4.402     48,315  channel_hold.rst
88   81d9730  metal, form 3   +1.102  0.000   n/a     n/a       n/a    4.402     48,315  channel_hold.rst
89   81d9730  stage stop      n/a     n/a     n/a     n/a       n/a    4.402     48,315  channel_hold.rst
90   81d9730  stage stop      n/a     n/a     n/a     n/a       n/a    4.402     48,315  channel_hold.rst
91   81d9730  metal, form 5   +1.101  0.000   n/a     n/a       n/a    4.402     48,315  channel_hold.rst
92   9ae095f  metal, form 5   +1.101  0.000   n/a     n/a       n/a    4.402     48,315  channel_hold.rst
93   84bd56a  metal, record   +1.103  0.000   +0.086  n/a       n/a    4.402     48,315  channel_hold.rst
93   84bd56a  metal, 4 lanes  +1.164  0.000   +0.091  n/a       n/a    4.402     50,695  channel_hold.rst
93   84bd56a  metal, compact  +1.137  0.000   +0.100  n/a       n/a    3.249     49,105  channel_hold.rst
94   f36c7f5  metal, 4 lanes  +1.164  0.000   +0.091  n/a       n/a    4.402     50,695  channel_hold.rst
95   1fa65fd  metal, record   +1.103  0.000   +0.086  n/a       n/a    4.402     48,315  channel_hold.rst
96   b7811ff  metal, record   +1.103  0.000   +0.086  n/a       n/a    4.402     48,315  channel_hold.rst
96   b7811ff  metal, 4 lanes  +1.164  0.000   +0.091  n/a       n/a    4.402     50,695  channel_hold.rst
96   b7811ff  metal, compact  +1.137  0.000   +0.100  n/a       n/a    3.249     49,105  channel_hold.rst
97   b7811ff  FAIL, record    +1.224  0.000   +0.095  n/a       0      4.402     48,315  channel_hold.rst
98   b7811ff  FAIL, 4 lanes   +1.374  0.000   +0.085  n/a       0      4.402     50,695  channel_hold.rst
99   b7811ff  FAIL, compact   +1.397  0.000   +0.097  n/a       0      3.249     49,105  channel_hold.rst
100  (tree)   metal, record   +1.101  0.000   +0.086  n/a       n/a    4.402     48,315  channel_hold.rst
100  (tree)   stage stop      n/a     n/a     n/a     n/a       n/a    4.402     50,695  channel_hold.rst
100  (tree)   stage stop      n/a     n/a     n/a     n/a       n/a    3.249     49,105  channel_hold.rst
101  d7722ee  metal, record   +1.101  0.000   +0.086  n/a       n/a    4.402     48,315  channel_hold.rst
101  d7722ee  metal, 4 lanes  +1.167  0.000   +0.091  n/a       n/a    4.402     50,695  channel_hold.rst
101  d7722ee  metal, compact  +1.130  0.000   +0.100  n/a       n/a    3.249     49,105  channel_hold.rst
102  02348de  part, record    +1.221  0.000   +0.095  n/a       0      4.402     48,315  channel_hold.rst
102  02348de  part, 4 lanes   +1.374  0.000   +0.085  n/a       0      4.402     50,695  channel_hold.rst
102  02348de  part, compact   +1.393  0.000   +0.097  n/a       0      3.249     49,105  channel_hold.rst
103  84c5fa0  cut off         n/a     n/a     n/a     n/a       n/a    n/a       n/a     channel_hold.rst
104  05e6b3b  PASS, release   +1.228  0.000   +0.095  1         0      4.402     48,315  channel_hold.rst
104  05e6b3b  PASS, 4 lanes   +1.374  0.000   +0.085  0         0      4.402     50,695  channel_hold.rst
104  05e6b3b  PASS, compact   +1.414  0.000   +0.088  3         0      3.249     49,105  channel_hold.rst
104  05e6b3b  PASS, record    +1.221  0.000   +0.095  n/a       0      4.402     48,315  channel_hold.rst
104  05e6b3b  PASS, 4 lanes   +1.374  0.000   +0.085  n/a       0      4.402     50,695  channel_hold.rst
104  05e6b3b  PASS, compact   +1.393  0.000   +0.097  n/a       0      3.249     49,105  channel_hold.rst
105  05e6b3b  PASS, record    +1.221  0.000   +0.095  n/a       0      4.402     48,315  channel_hold.rst
105  05e6b3b  PASS, 4 lanes   +1.374  0.000   +0.085  n/a       0      4.402     50,695  channel_hold.rst
105  05e6b3b  PASS, compact   +1.393  0.000   +0.097  n/a       0      3.249     49,105  channel_hold.rst
106  (tree)   metal, record   -7.169  n/a     n/a     n/a       n/a    4.402     48,315  stall_readback.rst
106  (tree)   metal, 4 lanes  -3.780  n/a     n/a     n/a       n/a    4.402     50,695  stall_readback.rst
106  (tree)   metal, compact  -4.970  n/a     n/a     n/a       n/a    3.249     49,105  stall_readback.rst
107  (tree)   metal, record   +1.102  0.000   n/a     n/a       n/a    4.402     48,315  stall_readback.rst
107  (tree)   metal, 4 lanes  +1.163  0.000   n/a     n/a       n/a    4.402     50,695  stall_readback.rst
107  (tree)   metal, compact  +1.131  0.000   n/a     n/a       n/a    3.249     49,105  stall_readback.rst
108  (tree)   metal, record   +1.109  0.000   +0.090  n/a       n/a    4.402     48,315  stall_readback.rst
108  (tree)   metal, 4 lanes  +1.168  0.000   +0.099  n/a       n/a    4.402     50,695  stall_readback.rst
108  (tree)   metal, compact  +1.154  0.000   +0.102  n/a       n/a    3.249     49,105  stall_readback.rst
109  (tree)   FAIL, record    +1.216  0.000   +0.095  n/a       0      4.402     48,315  stall_readback.rst
109  (tree)   FAIL, 4 lanes   +1.373  0.000   +0.085  n/a       0      4.402     50,695  stall_readback.rst
110  (tree)   PASS, record    +1.216  0.000   +0.095  n/a       0      4.402     48,315  stall_readback.rst
110  (tree)   PASS, 4 lanes   +1.373  0.000   +0.085  n/a       0      4.402     50,695  stall_readback.rst
110  (tree)   PASS, compact   +1.400  0.000   +0.097  n/a       0      3.249     49,105  stall_readback.rst
111  2a620ec  PASS, record    +1.216  0.000   +0.095  n/a       0      4.402     48,315  stall_readback.rst
111  2a620ec  PASS, 4 lanes   +1.373  0.000   +0.085  n/a       0      4.402     50,695  stall_readback.rst
111  2a620ec  PASS, compact   +1.400  0.000   +0.097  n/a       0      3.249     49,105  stall_readback.rst
===  =======  ==============  ======  ======  ======  ========  =====  ========  ======  ==========================

Hold, overflow and DRC count are not applicable before the clock tree and
routing. From run 4 on, WNS and TNS are the worst and total setup slack in
``func`` at the slow corner, and hold the worst hold slack in ``func`` at the
fast corner (ff, 1.95 V, -40 C), both from the final stage's extraction (the ECO
stage's from run 10 on) with the kit's maximum and minimum RC rules and
propagated clocks. Overflow counts
the gcell edges over their adjusted capacity on the last global routes, and
DRC the detailed router's markers at the end of routing. From run 9 the cell
count is that of the routed layout, without filler and tap cells; earlier
routed runs did not record it.

Run 1 ran on RTL that was not yet committed, in the state just before the
commit of the control units; run 2 is the committed design. Runs 3 to 10 ran on
the RTL of commit 9f232e7 and run 11 on that of a687ad7, whose RTL differs only
in assertions, all with layout scripts that were not yet committed. Run 12 is a
whole sign-off run on run 11's layout, which ``make gds`` rebuilds exactly from
the scripts of commit 1c953b9; its WNS and hold are sign-off's own figures.
Run 14 took power and IR drop on the same layout, with the supply fed at the
block's edges as the sign-off configuration has done since. Runs 15 to 17
are ``make signoff`` from a clean checkout of the commit given, which rebuilds
that layout exactly.

Runs 18 to 20 fix the four violation classes in the stages that make them.
Run 18 stopped before the ECO stage on one padding miss, and run 19 differs from run 20
only in the names of the port buffers. Run 20 is rebuilt exactly by ``make gds``
at its commit, and its sign-off run covered the layout and timing groups
only. The WNS and hold of these rows are the ECO stage's own figures. Run 21 ran the ECO stage alone on run 20's final database with a hold margin of
0.12 ns, to exercise its repair round, and its database is not used.

Runs 22 and 23 synthesized four and two lanes with the settings of record for
the size rule, and their rows give the synthesized count. Runs 24 to 27 were
trials at four lanes on the cell growth (24 placement without its trial
buffers, 25 the slew limit at 1.5 ns, 26 both, 27 placement alone at several
slew limits). Runs 28 to 30 were the first two-lane layouts at the new outline:
28 with the flow of run 17, 29 with the violation classes fixed upstream,
which stopped before the ECO stage on five ``and2_0`` pairs that the
legalizer had left abutting, and 30 with ``and2_0`` kept out of repair and the
growth fixes. Their core is 4.402 mm2.
Run 31 is the whole sign-off of the two-lane layout of record, rebuilt by
``make gds`` at commit f824811, with its WNS and hold from sign-off.
Run 32 is the release run of release 1.0, ``make signoff`` with the release
bars from a clean checkout of commit 24acddb, which rebuilt run 31's layout
exactly.
Run 33 is the whole sign-off of the readback ECO's layout with the release
bench, which recorded its figures. Run 34 is release 1.1's release run from a
clean checkout of commit 02a1853 with the stall runs in the bench. It failed
only the record check, on the stall runs' two figures, which were not yet
recorded.
Run 35 is release 1.1's release run from a clean checkout of commit c0c32c4.
Its sign-off gave SIGNOFF PASS with the release bars. Its checks and views ran
on the same build after commit 23125e1 mended the IR check's run folder.

Run 40 is the power estimate at the tree stage, first on release 1.1's RTL
(106.7 mW against sign-off's 108.0 mW) and then on the gated tree of commit
829002f (74.6 mW against 75.59 mW routed). Run 41 rebuilt release 1.1 from
commit bc79c9f and ran only sign-off's power and IR groups on it (108.02 mW).
Runs 42 to 48 are the release 1.2 layouts. Run 42 is the first gated layout,
whose whole sign-off run failed only ``record``, with sign-off's slack. Runs
43 and 44 tried setup margins, run 45 trial trees at the tree stage, and run
46 sink clusters of 64 routed (73.44 mW). Run 47 is the whole sign-off of
those clusters at commit d2e0ac7, which failed ``clocks`` on the clock-pin
slew, with sign-off's slack. Run 48 is the whole sign-off of the layout of
record, with the slew bounded, which recorded its figures; its cell count is
sign-off's placed count. The WNS of runs 43,
44 and 46 are the flow's own, after the ECO stage.
Run 49 is the release run of release 1.2, ``make signoff`` with the release
bars from a clean checkout of commit 8edbd1a, which rebuilt run 48's layout
exactly.

Runs 36 to 38 are trials of clock gates inferred by synthesis on release 1.1's
RTL, stopped before routing. Their figures are the stage's own, with ideal
clocks at no stage and parasitics estimated from the placement or from the
global routes, and their cell count is the synthesized one. Run 36 is the
flow without inferred gates, run 37 the setting of record and run 38 the
trial without gates behind the units' own gates.

Run 39 is the trial layout of commit b8323d5, rebuilt from the tree stage by
``make handoff``, with WNS and hold from ``signoff run --only slack`` and the
hand-off views compared with it. Its overflow is the congested gcell edges of
the first global routes.

Runs 50 to 52 are the four-lane speed grade's first layout and sign-off, and
the design of record rebuilt with the lane define. Run 50 is ``make gds
BLOCK=subband_equalizer_four_lane``, whose WNS and hold are the flow's own
after the ECO stage and whose overflow is the congested gcell edges of the
first global routes. Run 51 is ``signoff run
signoff/subband_equalizer_four_lane.toml --record`` on that layout, with
sign-off's placed cell count. Run 52 rebuilt the two-lane block, whose
synthesized netlist and routed DEF are byte-identical to release 1.2's, so
its figures are those of run 48.
Run 53 is the release run of release 1.3, ``make -j 2 signoff`` with the
release bars from a clean checkout of commit b378dbc, with a row for each
block. It rebuilt run 48's routed DEF and run 51's figures.

Runs 54 to 59 are the compact block's. Runs 54 to 57 are trial layouts from
the floorplan to the global route, with the stage's own WNS and hold after
repair at the global route and the congested gcell edges of the first global
routes: run 54 with the design of record's settings, run 55 with every
column channel blocked for placement, run 56 with 100 um column channels and
run 57 with a placement density of 0.70. Run 58 is ``make gds
BLOCK=subband_equalizer_compact`` with run 55's settings, whose figures are
the flow's own after the ECO stage, and run 59 is its sign-off with
``--record``, the project's checks and the hand-off views.
Run 60 was the first release run of the three blocks, from a clean checkout of
commit 3351eef, in which the out-of-memory killer ended the four-lane
sign-off; the other two passed. Run 61 is the release run of release 1.4,
``make -j 3 signoff`` with the release bars from a clean checkout of commit
c26f69f, with a row for each block. It rebuilt the three routed DEFs of runs
48, 51 and 58 and their figures.

Runs 62 to 82 are release 1.5's, with spare cells (spares.rst). Run 62 laid
out all three blocks with the spare stage and release 1.4's settings; its
rows give the flow's own figures after the ECO stage. Runs 63, 64 and 68 are
their sign-offs: the design of record passed but for its record, the compact
block lost 0.35 ns of setup, and the four-lane grade failed on slew and its
floorplan check. Run 65 is the compact block with 50 um channel-mouth
blockages, to the global route, for its insertion delay. Runs 66 and 67 are
compact trials of the repair margins (run 66 stopped at the rule check),
runs 69 to 73 four-lane trials of the routing settings, and run 76 the
four-lane grade with the ECO stage's setup aim; their rows are the flow's own.
Run 74 is the compact layout with run 67's settings and its sign-off with
``--record``, run 75 the four-lane layout with run 72's settings and its
sign-off, and run 80 the four-lane layout with run 76's ECO setting and its
sign-off with ``--record``. Run 78 is the design of record's sign-off with
``--record`` on run 62's layout, which the later settings left unchanged.
Run 77 is the first rehearsal of the metal-only stage, which failed sign-off's
electrical checks, and run 81 the rehearsal of record. From run 62 on, a
row's overflow is the congested gcell edges of the final global routes, and
its cells count the spares. Run 79 was not used. Runs 82 and 83 are release
1.5's release runs from a clean checkout of commit 44fbf47, with a row for
each block; run 82 ran out of disk space during two blocks' hand-off views,
and run 83 repeated it.

Runs 84 and 85 are four-lane trials of the clock tree without spare clock
sinks (spare_clock_power.rst). Run 84 left the spare flops out of the
clusters and stopped in the spare stage. Run 85 tied the spare flops' clock
pins low before the tree and went on to the ECO stage; its row gives the
flow's own figures.

Runs 86 to 99 are the channel hold of release 1.6, the first change made in
metal alone (channel_hold.rst). Runs 86 to 96 are the metal-only stage on
the three routed databases of record with successive forms of the patch and
stage fixes; their rows give the stage's own figures on the design of record,
and on all three blocks for runs 93 and 96. Runs 89 and 90 stopped in the
stage's spare mapping on the design of record. Runs 97 to 99 are the three
revisions' sign-offs with ``--record`` on run 96's layouts; the first run of
97 was ended by the kernel's out-of-memory killer with three sign-offs side by
side and was made again. A revision's cell count is its base's: the change
adds no cell.

Runs 100 to 102 are the stage with the nets of record held while the change
routes (channel_hold.rst): run 100 held every routed net and stopped on the
four-lane and compact databases for want of pin access at wired spares; run
101 is the stage of record on all three databases; run 102 is sign-off's
layout and timing checks alone on run 101's layouts, a partial run whose rows
(marked part) give sign-off's setup and hold.

Run 103 was release 1.6's first release run, from a clean checkout of commit
84c5fa0; it was cut off when the build machine was shut down, before any
sign-off ended. Run 104 is release 1.6's release run, ``make -j 3 signoff``
with the release bars from a clean checkout of commit 05e6b3b: its first
three rows are the bases (release 1.5's layouts rebuilt exactly), its last
three the channel hold revisions, all six with SIGNOFF PASS. Run 105 is
the three revisions' sign-off with ``--record`` on run 104's build, which
wrote their figures to signoff.csv in place of runs 97 to 99's.

Runs 106 to 110 are the metal revision of release 1.7, the channel hold and
the stall readback mend together (stall_readback.rst). Runs 106 to 108 are
the metal-only stage on the three routed databases of record with two fixes
of its spare mapping; their rows give the stage's own figures. Run 109 is the
sign-off of the design of record's and the four-lane grade's revisions on
run 108's layouts before any record of the revisions' names existed, which
failed only ``record``. Run 110 is the three revisions' sign-off with
``--record`` on the same layouts, which wrote their figures to signoff.csv.
Run 111 is release 1.7's release run, ``make -j 3 signoff`` with the release
bars from a clean checkout of commit 2a620ec: the bases rebuilt exactly and
the three revisions signed off, with SIGNOFF PASS.
