Spare cells and metal-only ECO
==============================

Release 1.5 puts spare cells into the base layers of all three blocks and adds
a scripted metal-only ECO stage, rehearsed once on the design of record. The
synthesized netlists, outlines, pins, SRAM places and feed points stay as they
were. The spares are specified in the specification, section Spare cells.

Netlists of record
------------------

Spares are added in the layout, so each block's synthesized netlist must stay
release 1.4's. ``make netlist-check`` holds it to its SHA-256 of record
(``bff12984...`` for the design of record and the compact block, which share
one netlist, and ``a77b7ce2...`` for the four-lane grade), and ``make
netlist-test`` sees the check fail on a netlist with one line added. Both run
in ``make signoff`` and in CI.

Spare stage and first layouts (runs 62 to 64, 68)
-------------------------------------------------

The spare stage (``flow/spares.tcl``) runs after the first global placement.
It puts 24 spares on the four rows nearest the centre of each part of the
grid, with an empty site at either side of each, skipping taps and macros, so
the clusters are legal before detailed placement and stay put. The stitching
stage dropped every dangling buffer and tie cell, which would have taken the
spare buffers with it, so it now leaves dont_touch cells alone. The spare
flops joined the chains: chain 1 of the design of record now ends at
``spare_x04y00_flop_0``, and the core chains hold 1,320 or 1,321 flops.

Run 62 laid out all three blocks with the settings of release 1.4. The first
global routes had no congested gcell edge in any block and the final ones one
each. Sign-off then gave:

================================  ==============  ==============  ==============
figure                            design of       four-lane       compact
                                  record (63)     grade (68)      block (64)
================================  ==============  ==============  ==============
setup, ``func``, slow             +1.228 ns       +1.578 ns       +0.947 ns
release 1.4                       +1.234 ns       +1.336 ns       +1.293 ns
hold                              +0.095 ns       +0.077 ns       +0.083 ns
power, workload                   77.24 mW        95.61 mW        76.41 mW
utilization, routed               48.82%          49.83%          65.38%
verdict                           record only     electrical      record only
================================  ==============  ==============  ==============

The design of record stood: its record check failed only because cell area,
wire length and power moved by more than 2% with the spares. The other two
did not.

The compact block lost 0.35 ns of setup. Its worst path ran from an analysis
bank capture register (``sdfxtp_1``) through 80.8 fF of wire, at 1.18 ns
slew, into a 12 ns product path, where the clusters fixed in its 38% smaller
band had pushed the logic apart. Run 66 kept 1.0 ns of setup in hand on the
global routes and failed the rule check (three clock trunk shapes off their
layers). Run 67 also kept 0.6 ns after the tree and gave +1.138 ns in the
flow after the ECO stage against +0.610 ns, at 65.41% routed. Its settings
became the compact block's ``repair.tcl`` and ``route.tcl``.

The four-lane grade reached 49.83% routed, over its floorplan check's 49.5%,
and sign-off found 29 pins over the 1.5 ns slew limit (worst 1.519 ns) on one
154-pin select net from a ``clkinv_16``, which the flow had read under its
limit less 20%. Its repair on the global routes had rebuilt the cones of two
endpoints into 5,109 cells (the ``remap`` cells) and sized 4,663 cells up.

======  ===============================================  ==========  ==========  ============
run     four-lane routing settings                       routed      flow setup  area, um2
======  ===============================================  ==========  ==========  ============
62      release 1.4's (0.6 ns, slew 20%)                 49.83%      +1.286      2,193,480
69      0.4 ns, slew 35%                                 49.42%      +0.950      2,175,450
70      0.6 ns, then power recovery of all spare slack   n/a         +0.650 (1)  2,181,753 (1)
71      0.6 ns, logic kept, slew 35%                     49.50%      +1.005      2,178,971
72      0.5 ns, logic kept, slew 35%                     49.45%      +1.033      2,176,611
73      0.6 ns, logic kept, hold 0.03 ns, slew 35%       n/a         +1.028      2,178,977
======  ===============================================  ==========  ==========  ============

(1) at the global route, where the others read +1.140 to +1.433 ns.

Run 72's settings became the four-lane grade's own (``route_keep_logic``,
which gives the repair ``-skip_pin_swap``; in the router this also rebuilds
no cones). Its sign-off (run 75) passed, with setup +1.226 ns, 0.11 ns below
release 1.4's. Run 76 then let the ECO stage repair the routed wires until the
flow reads 1.15 ns: one round on 71 nets gave +1.170 ns for 119 um2, at
49.45% routed. That became the four-lane grade's ``eco.tcl``.

Compact insertion delay (run 65)
--------------------------------

The compact block's ``clk_core`` insertion delay was higher than the design
of record's in release 1.4, and the plan suspected the full-length soft
blockage over the middle column channel, where the trunk enters. Run 65 laid
the compact block out with the design of record's 50 um channel-mouth
blockages and compared the tree at each stage, slow corner:

======================  ======================  ======================  ======================
stage                   design of record (62)   compact, full (62)      compact, 50 um (65)
======================  ======================  ======================  ======================
tree                    3.798 to 3.986 ns       3.909 to 4.142 ns       3.984 to 4.261 ns
final global route      3.950 to 4.361 ns       4.143 to 4.438 ns       4.259 to 4.724 ns
skew there              0.411 ns                0.295 ns                0.465 ns
congested gcell edges   0 / 1                   0 / 1                   5 / 6
======================  ======================  ======================  ======================

With the channel open for placement the insertion delay rose by 0.08 to
0.29 ns and the congestion came back, so the blockage is not the cause. The
compact block's insertion delay already exceeds the design of record's by
0.11 to 0.16 ns at the tree stage, before any routing. That run kept the
full-length blockages.

Rehearsal (runs 77 and 81)
--------------------------

The rehearsal change (``eco/rehearsal``, not released) adds a frame stamp
under control opcode 0x0A, which no locked vector carries: a setting register
on the core reset, eight stamp registers without reset loaded at each frame
start while the stamp is on, and a select of eight bits of channel 0's queue
data. The stamp is the sequencer's ``eq_block[7:0]``. Its own testbench fails
on the unchanged sources (32 beats wrong) and passes on the patched ones, and
the locked testbench passes 12 of 12 runs on the patched sources
(``eco/rehearsal/run_test.sh``).

``make rehearsal-signoff SIGNOFF_OPTIONS=--record`` ran the stage on the
design of record's routed database of this release (the DEF of record
``da11e172...``) and signed the result off. Synthesis of the patched sources
with the operators of record built 66 of 72 operators as before, and 40,276
cells against 40,383. The router's netlist adoption then found the change:

.. code-block:: text

   [INFO ECO-0020] Of 21566 inputs of registers, blocks and output ports 150 get another signal. 15 gates of the new netlist come, 0 signals are mended by a few gates, 1 inputs of gates move. The solver proved 4388 nets equal and gave up on 0.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 10 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
   [INFO ECO-0023] Of 40391 cells 0 go and 29 come; 129 pins of cells that stay change nets; 60 nets have other pins.

The 29 cells are 9 registers, the stamp bank's inferred clock gate, a tie
cell and 18 gates. The 129 pins are the 128 data pins of channel 0's queue
entries (8 bits of 16 entries) and one gate input. Mapped onto spares:

=========  ====  ==========  ==========================================
function   used  capacity    farthest from where its nets want it, um
=========  ====  ==========  ==========================================
inv        11    270         147.6
nand       28    270         156.7
nor        6     180         147.2
oai        1     180         5.4
mux        8     180         18.3
buf        61    180         repeaters and drivers of heavy nets
flop       8     90 (+90)    25.2, four of them on reset flops
rflop      1     90          10.0
aoi, xor,  0     180, 180,
delay,           90, 180
diode
=========  ====  ==========  ==========================================

The clock gate became eight spare multiplexers that hold each stamp flop, so
no clock net changed. The stage moved 421 pins, created 115 nets and routed
196 nets again; sign-off's frozen check counted 239 rerouted nets, since the
router also moved neighbours. No antenna needed a spare diode and no setup
miss needed a spare buffer.

=========================================  ==================  ==================
figure                                     before (run 78)     after (run 81)
=========================================  ==================  ==================
setup, ``func``, slow, flow                +1.103 ns           +1.101 ns
setup, ``func``, slow, sign-off            +1.228 ns           +1.227 ns
hold, worst, sign-off                      +0.095 ns           +0.095 ns
power, workload                            77.24 mW            77.32 mW
``clk_core`` skew, slow, typical, fast     0.510, 0.252,       0.504, 0.249,
                                           0.152 ns (run 82)   0.151 ns
cells added, removed, resized, moved       n/a                 0, 0, 0, 0
=========================================  ==================  ==================

Sign-off gave **SIGNOFF PASS** (30 checks; rebuilt, levels, faults and record
had nothing to judge) with equivalence against the resynthesized patched
sources, ``rtl`` against the patched sources, and ``[frozen]`` keeping
``base_layers``, ``placement``, ``pins``, ``pin_order`` and ``outline``
against the DEF of record. The project's checks on the patched database
passed: product rules 0, 0 and 0 with no mixed clock net, ``clk_core`` skew
within 0.6 ns at every corner, all eight chains of the patched netlist
shifting in exactly their length (9,894 flops), and the floorplan check at
48.8% routed. ``make metal-eco-stop-test`` saw the stage's stop fire on the
patched database with one buffer added.

Miss: the change reads no net whose driver lies 300 um or more from the
nearest spare that it uses. The sequencer's ``eq_block`` registers lie 450 to
590 um from the stamp registers that take their bits, but the stage puts a
repeater within each register's load limit (about 340 um for an
``sdfrtp_1``), and the nearest used spare to any driver of a net that the
change reads is 157.9 um away (``make rehearsal-spares``). The first mapping
(run 77) read those registers and the input FIFO's registers directly, over
up to 1.8 mm of wire, and sign-off failed it on 110 pins over the slew limit
and 19 over the load limit, so the stage now buffers any read that would load
its driver beyond 70% of its limit. A net with a strong driver could be read
from farther; the rehearsal's reads all start at registers.

Run 77 also failed sign-off's record check, because the rehearsal had no
figures in runs/signoff.csv; run 81 recorded them.

Release (runs 82 and 83)
------------------------

Before the release run, ``make record-def-check`` took release 1.5's routed
DEFs as the DEFs of record of all three blocks (``da11e172...``,
``4ba6330d...`` and ``06594a9c...``), in place of release 1.2's and 1.3's,
and ``runs/signoff.csv`` took the figures of runs 74, 78, 80 and 81.

Run 82 was the first release run, ``make -j 3 signoff SIGNOFF_OPTIONS=--release
HANDOFF_RUN=release-1.5`` from a clean checkout of commit 44fbf47. Each
block's netlist check passed (release 1.4's netlists), the three layouts were
rebuilt, and sign-off gave SIGNOFF PASS with the release bars for all three
(30 checks each). The project's checks passed on all three routed databases,
and the compact block's hand-off views, their check and its DEF check passed.
Then the disk filled up: the design of record's hand-off check failed on a
constraints session that stopped early, and the four-lane grade's hand-off
database could not be written (``ODB-0172 ... No space left on device``).
After old build folders were removed, the hand-off views, their check and
tests and the DEF checks of those two blocks were made again in the same
build, one after the other, and passed.

Run 83 repeated the release run from a clean checkout of the same commit with
the disk clear, in 61 minutes. It gave the same results: netlist checks
passed, SIGNOFF PASS with the release bars for all three blocks (30 checks
each, figures within 2% of the record), the project's checks on all three,
and the compact and four-lane blocks' hand-off views with their check and
tests and their routed DEFs equal to their DEFs of record. The design of
record's hand-off check failed once more, on a constraints session "not read
to the end". Its failing tests run beside it under ``make -j 3`` and write the
same session logs, so a test's session had overwritten the check's; the same
race may have added to run 82's failure. Made again in run 83's build one
after the other, the design of record's views, their check and tests and its
DEF check passed. Commit 25e29e4 runs the check and its tests in order in
``make block-signoff``; no release run has been made with it.

The figures of the README's targets table are run 82's, which run 83
repeated: the routed DEFs are equal to the DEFs of record in both runs.

CI
--

``.ci/run`` with an empty HOME on a clean clone of fe67aff, beside the end of
run 83: 30 passed, 0 failed in 15 min 38 s. It now runs each block's netlist
check and test and spare reach test, and proves the placed netlists with
spares equal to the RTL.
