Channel hold in metal
=====================

Release 1.6 adds the channel hold (interface specification, section Channel
hold) to all three blocks in metal alone. The patch in ``eco/channel_hold``
goes through ``make metal-eco`` onto each block's release 1.5 routed database
of record, in ``build/channel_hold``, ``build/four_lane/channel_hold`` and
``build/compact/channel_hold``. The base layers, the synthesized netlists and
the routed DEFs of record stay release 1.5's, held by checksum.

Form of the change (runs 86 to 96)
----------------------------------

The first patch selected the started pair's hold bit in the RLS engine from
the start's slot and the reference, in the start cycle, and the stage left
each block with a different miss. Each later form moved the new gates off a
path of record, so that the change's own paths run from registers.

=====  ===================================================  ============  ============  ============
run    form of the change, or stage fix                     design of     four-lane     compact
                                                            record        grade         block
=====  ===================================================  ============  ============  ============
86     bit selected by the start's slot in the start cycle  +1.103        stop          -0.716
87     pair holds formed in the sequencer                   -6.369        -4.867        +1.126
88     pair holds registered in the RLS engine, selected    +1.102        -1.768        +1.110
       by the start's slot
89     commit flag cleared in the cycle after the start     stop          -1.664        stop
90     next start's hold registered from the settings       stop          -0.702        stop
91     next start's hold registered from the pair holds     +1.101        stop          +0.603
92     the same, with the stage fixes below                 +1.101        -3.540        +1.109
93     the hold setting registered with it, so the commit   +1.103        +1.164        +1.137
       logic of record only reads another net
94     four-lane grade's own load share of 0.6                              +1.164
95     a kept gate's moved pin found by its layout net      +1.103
96     electrical mending after routing                     +1.103        +1.164        +1.137
=====  ===================================================  ============  ============  ============

The figures are the flow's own worst setup slack at the slow corner after the
stage, against +1.103, +1.170 and +1.138 ns on the databases of record. A stop
is the stage's own stop before any edit.

* Run 86: the four-lane grade stopped because one of the 16 reset registers
  found no free reset flop within the stage's 400 um (the nearest lay 437 um
  away). A cluster holds one flop of each kind on a grid of about 155 by
  147 um, so 16 registers at the band's west end need clusters up to about
  600 um away. Registers now search up to 620 um, the base layouts' reach of
  every cell to a spare flop. The compact block missed on the start's slot
  through about 15 spare cells into the commit flag. On the design of record,
  a partial sign-off of this form failed its electrical check
  (``u_sequencer.eq_reference[1]`` loaded to 124.9 fF against 115.4 fF), the
  rule check found one clock trunk segment on met1 (a 2.3 um trunk between
  two abutting tree buffers that the router had ripped up and put back on
  met1), and the change's testbench failed 8 of 9 cases on its patched
  netlist. That last failure was not diagnosed before the form was dropped;
  the netlists of run 92 pass every case.
* Run 87 moved the pair holds into the sequencer. The reads of the
  reference there ran to the RLS engine's band on repeater chains of 13
  spare buffers that turned back on themselves where the spares ahead were
  taken.
* Runs 88 to 90 registered the holds in the RLS engine. The start logic
  (run 88) and the update's energy check (run 89) then still reached the
  commit flag through the new gates. Run 90 put a register with the whole
  selection in front of the commit flag, whose input path took 21 spare
  cells. The stage stopped in runs 89 and 90 on the design of record and
  the compact block where a gate of record was retired: the gate that took
  over its net found no place, since the net's loads were not counted.
* Run 91 registered ``pair_hold`` for each slot and ``start_hold`` for the
  next start's slot, and cleared the commit flag on the hold setting OR
  ``start_hold``. The four-lane grade stopped on a loop of new cells whose
  first cell had no placed load.
* Run 92 is run 91 with the stage fixes below. In the four-lane grade,
  synthesis folded the OR into an ``o31ai`` that replaced the commit flags'
  ``o21ai`` gates of record, and the stage left the flags' D pins on
  undriven nets (+1.166 ns in the flow; sign-off's structure check found the
  two undriven pins). With that fixed, the new gate stood on the energy check's
  path, 3.54 ns short.
* Run 93 is the form of record of the patch. ``start_hold`` takes the hold setting too,
  and the commit flag reads it where it read the hold setting, so in every
  block the difference moves only the two gates' hold inputs (four pins in the
  four-lane grade), no gate of record goes, and the change's own paths run
  from registers.

Stage fixes (runs 92 and 93)
----------------------------

* A clock gate of record that keeps its own name in the patched netlist is
  paired by containment too. The change's four RLS engine registers run on
  the engine's frame clock behind ``u_equalizer.u_frame_gate``, which now
  clocks 299 registers of record and 3 or 4 added ones, so they take spare
  flops with a spare multiplexer on that gate's enable. This is the case of
  the review's finding H1 that the real change raised.
* A repeater chain takes, where no spare buffer lies within its driver's
  reach, the nearest one that lies closer to the target, not the nearest to
  the driver, and a driver's reach is shared among the repeaters that it
  drives: two repeaters on either side of one spare buffer had put 1.37 mm of
  wire (269 fF against 199 fF) on it.
* A gate that takes over a retired gate's net stands by that net's loads,
  and drives it under its own name, where an alias had left the net of record
  undriven; a cell that opens a loop of new cells stands by its new drivers.
* Three passes move each new cell to the free spare nearest the median of
  the pins that it meets, drivers and loads. Without them the compact block's
  opcode decode crossed five cluster columns twice (+0.603 ns).
* Clock trunk nets that the router takes off met3 and met4 away from their
  pins are routed again alone, up to three rounds, and the stage stops if one
  stays off. No trunk needed it in runs 92 and 93.
* Loaded nets of record on paths more than 0.1 ns below the record's worst
  slack take a spare buffer for the change's loads, as the change's setup
  target allows 0.1 ns. In the compact block ``block_start``'s buffer
  ``net17084`` and ``_06053_`` took one each, and the slack went from +0.955
  to +1.109 ns.

Sign-off findings after the flow (runs 93 to 96)
------------------------------------------------

Run 93's layouts met setup in the flow but not yet sign-off:

* Design of record: equivalence failed on ``commit_flag[0]`` and
  ``commit_flag[1]``, and the change's testbench failed 8 of its 9 cases on
  the patched netlist. Repair had swapped the like pins A1 and A2 of the
  commit flags' ``o21ai`` gates in the layout, so the stage moved the pin
  that read the other input. The stage now finds a kept gate's pin by the net
  that it reads in the layout, traced back through repair buffers (run 95).
  Run 86's failure of the change's testbench on its netlist had the same
  pattern and was most likely the same cause.
* Four-lane grade: a spare buffer drove six spare multiplexers' selects on
  894 um of wire, 203.6 fF against its 198.7 fF limit, and a spare ``o21ai``
  50.9 fF against 47.6 fF, with slews up to 1.59 ns against 1.5 ns. The
  stage estimates a net's wire from the box of its pins, half of this net's
  route. A load share of 0.5 cost 3.1 ns of setup in repeaters, 0.6 (run 94)
  left the same two nets, and estimates of 1.4 and 2.0 times the box cost
  1.69 ns of setup or ran out of spare buffers.
* Compact block: ``u_sequencer.eq_reference[1]`` at 120.6 fF against
  115.4 fF.

The router's own report after the stage listed the same drivers, so the stage
now mends them after routing (run 96): the change's loads on a net of record
move behind the unused spare buffer nearest its driver, and where that is not
enough, or on a new net, the far half of the loads behind the spare buffer
nearest them, for up to three rounds. The four-lane grade took three buffers
in one round, the compact block two in two rounds, the design of record none;
setup stayed as before.

Sign-off of the revisions (runs 97 to 99)
-----------------------------------------

Each revision's configuration held the locked limits, the frozen base layers,
placement, pins, pin order and outline against the release 1.5 DEF of record,
the change's goals, the change's testbench as an extra bench, and four
mutants of the patch as faults, which run only with the release bars.

======================================  ==============  ==============  ==============
figure                                  design of       four-lane       compact
                                        record (97)     grade (98)      block (99)
======================================  ==============  ==============  ==============
setup, ``func``, slow                   +1.224 ns       +1.374 ns       +1.397 ns
release 1.5                             +1.228 ns       +1.374 ns       +1.414 ns
hold                                    +0.095 ns       +0.085 ns       +0.097 ns
power, workload                         77.27 mW        94.59 mW        76.58 mW
cells added, removed, resized, moved    0, 0, 0, 0      0, 0, 0, 0      0, 0, 0, 0
nets rerouted, sign-off                 579             702             772
nets routed again, stage                204             210             201
verdict                                 nets rerouted   nets rerouted   nets rerouted
======================================  ==============  ==============  ==============

Every other check passed: equivalence with the resynthesized changed sources
and with the RTL, the bench with the extra bench, crossings, structure,
placement, antennas, the grid and IR drop, DRC and LVS, parasitics, the
corners, slack, clocks and electrical limits. The goal on rerouted nets was
set before the runs at twice the stage's own count and is missed in every
block. A comparison of the routed DEFs gives the same picture: in the design
of record 481 nets of record changed their routing and 108 nets are new,
while the stage destroyed and routed 204 nets again. The other nets of record
differ in a via or a short segment at a pin, where the router chose another
access point (``_00762_`` moved one via by 0.34 um). Three settings of the
detailed router on the design of record changed nothing: its repair ended at
three iterations (488 nets), its pin access analysis left out (481), and
routing around the routed nets (481). A database of record written again
without a change gives its DEF of record exactly, so the moves come with the
stage's routing of the new nets. They are local: half of those 385 nets
have a pin within 25 um of a spare that the change connects, and all within
110 um, so the router moves the pin access of neighbours in and around the
clusters that it wires. The three items stood in signoff/pending until the
stage held those nets' wires (Held routing, runs 100 to 102).

The project's checks on the patched databases and netlists passed (runs 97 to
99, logs of ``make revision-checks``): rules 0, 0 and 0 in every block; skew
at the slow, typical and fast corners 0.522, 0.263 and 0.159 ns (design of
record), 0.473, 0.240 and 0.151 ns (four-lane) and 0.334, 0.168 and 0.120 ns
(compact); scan shift through all eight chains (9,894, 10,131 and 9,834
flops); the floorplan check; the four-state run on each patched netlist with
no unknown control output; the change's testbench, 9 of 9 cases on each
patched netlist; and grid current at 0.567, 0.684 and 0.673 of the
limit on via4. The spare reach was reported, not judged: the band's
farthest cell from an unused reset flop is now 433, 585 and 518 um.
The masks that change are mcon, met1 to met4 and via to via3 in every block;
li1, via4, met5 and every base layer are unchanged (``make gds-masks``).

Which parts of the stage acted in the revisions of record (run 96): spare
multiplexers on the frame gate's enable for the engine's four registers (H1),
kept pins found under their swapped names (design of record), spare buffers
for electrical limits (four-lane three, compact two), and repeaters. No gate
was retired, no spare diode was needed, no setup miss was left to mend, and
no hold miss occurred, so no spare delay cell was used; hold mending acted in
its test (``make metal-eco-hold-test``: 3 misses mended on the rehearsal
change at a 0.095 ns margin).

Held routing (runs 100 to 102)
------------------------------

Since the router reads a special net's shapes as fixed and routes no special
net, the stage now holds every net that has its wire whenever it calls the
detailed router: the net becomes special for that route, with each shape of
its wire (segments with their extensions, patches and vias) as a special wire
of the same extent, and afterwards the special wires are destroyed and the
net is a signal net again. Its own wire, which the router does not read for a
special net, stays as it was. Only the nets without a wire, those that the
change destroyed or created, are routed. This is the method of sign-off's
notes on ECOs, made inside the stage's session on the database rather than
in a scratch session from the DEF, since the router never writes a held net.

Run 100 held every routed net. On the design of record the routed DEF then
differed from the DEF of record in 203 nets: the 95 nets of record that the
change touched and the 108 new ones, none other. On the four-lane and compact
databases the router stopped (DRT-0073): the output pins of spare buffers and
multiplexers that the change wires had no access point, since held met1 wires
of neighbouring nets run over them. Those spares' pins were left unconnected
in the base, so the router of record was free to pass over them.

Run 101 therefore leaves free each net of record whose met1 or li1 shapes, or
vias with a met1 pad, come within 0.3 um of a pin that the change wires and
that waits for its wire (a via pad's enclosure and the met1 spacing, setting
``eco_access_margin``). The router may move a free net, and the stage counts it
as routed again when its wire changed. The stage ran on all three databases of
record at four threads:

==========================================  ==============  ==============  ==============
figure                                      design of       four-lane       compact
                                            record          grade           block
==========================================  ==============  ==============  ==============
nets held in the first route                47,743          50,661          49,169
nets left free near the change's pins       126             126             163
free nets that the router changed           28              44 + 5          78 + 2
routes (first, then electrical rounds)      1               3               3
nets routed again, stage                    231             255             282
nets whose routing differs from the DEF     123 + 108 new   139 + 116 new   175 + 107 new
of record (own comparison)
router markers on routed nets               0               0               0
setup, ``func``, slow, flow                 +1.101 ns       +1.167 ns       +1.130 ns
hold, ``func``, fast, flow                  +0.086 ns       +0.091 ns       +0.100 ns
==========================================  ==============  ==============  ==============

The stage's count equals the DEF comparison in every block. The router's last
check, after its antenna bridges, lists each via of the held nets as a cut
short on its own net (452,341 on the design of record, where the signal nets
of record hold 459,701 vias); those markers lie between held shapes alone, which are the wiring
of record, and the stage reports them apart from the markers on routed nets.
Hold mending still acts in its test on the design of record (``make
metal-eco-hold-test``: 3 mended, each route with the nets held).

The goals on rerouted nets stay where run 96 set them (408, 420 and 402):
twice run 101's counts would allow more.

Run 102 judged run 101's three layouts with sign-off's layout and timing
checks alone (``--only frozen,routing,antenna,drc,lvs,parasitics,slack,clocks,electrical,power,ir,goals``,
each in its own folder): every one of those checks passed in every block, and
the goals that those checks measure were met. The goals on figures of the
checks left out (the bench's sample rate and the outline) could not be judged,
so the verdict of such a run is no sign-off.

======================================  ==============  ==============  ==============
figure (run 102)                        design of       four-lane       compact
                                        record          grade           block
======================================  ==============  ==============  ==============
nets rerouted, sign-off                 231             254             282
goal                                    at most 408     at most 420     at most 402
setup, ``func``, slow                   +1.221 ns       +1.374 ns       +1.393 ns
hold                                    +0.095 ns       +0.085 ns       +0.097 ns
power, workload                         77.29 mW        94.61 mW        76.61 mW
DRC, LVS, antennas                      clean           clean           clean
======================================  ==============  ==============  ==============

The four-lane count is one below the stage's own (255); which net the two
counts part on was not looked up. A whole
``make revision-signoff`` of the compact block, begun beside the first
release run (run 103) to try the revision's checks and hand-off views first,
was ended by the kernel's out-of-memory killer when the release run's two
sign-offs started beside it; the release run lost nothing.

Release run (runs 103 and 104)
------------------------------

Run 103, ``make -j 3 signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.6``
from a clean checkout of commit 84c5fa0, was cut off when the build machine
was shut down, about an hour in. By then the three synthesized netlists and
routed DEFs had equalled their checksums of record, and the design of
record's revision DEF was byte for byte the one of run 101 (SHA-256
67f25c0d...); no sign-off had ended. Nothing of it is used below.

Run 104 is the same command from a clean checkout of commit 05e6b3b (the
commits after 84c5fa0 change only the run record) on a new build machine,
with an empty build folder, started at 12:12 and ended at 14:09 UTC with exit
status 0 (117 minutes). Nothing ran beside it. Every step passed within the
run, none was made again: each block's synthesized netlist equal to release
1.4's and its routed DEF equal to release 1.5's DEF of record, each base's
sign-off, project checks and hand-off views with their failing tests, then
each revision's stage with its failing tests (the stop on an added cell, the
gate test and, on the design of record, hold mending), its sign-off with the
release bars, the project's checks on the patched database and netlist, the
change's testbench on the patched netlist, and the revision's hand-off views
with their check, failing tests and the masks' failing test. The disk in use
rose from 13 GB to 46 GB at most; the run's build folder reached 33 GB.

All six sign-off runs gave **SIGNOFF PASS** with ``--release``: the bases 30
checks each (frozen, rebuilt, levels and faults with nothing to judge), the
revisions 32 checks each (rebuilt and levels with nothing to judge), among
them frozen (5 of 5 items), equivalence against the resynthesized changed
sources, the extra bench, the four faults of the patch (4 of 4 each, with the
change's test as command) and the goals. The bases' figures are release
1.5's to the last digit (runs 82 and 83).

======================================  ==============  ==============  ==============
figure (run 104)                        design of       four-lane       compact
                                        record          grade           block
======================================  ==============  ==============  ==============
verdict, ``--release``                  PASS, 32        PASS, 32        PASS, 32
setup, ``func``, slow                   +1.221 ns       +1.374 ns       +1.393 ns
release 1.5                             +1.228 ns       +1.374 ns       +1.414 ns
setup, ``shift``, slow                  +5.403 ns       +4.573 ns       +6.144 ns
release 1.5                             +6.742 ns       +5.390 ns       +6.151 ns
hold, every corner                      +0.095 ns       +0.085 ns       +0.097 ns
power, workload                         77.29 mW        94.61 mW        76.61 mW
release 1.5                             77.24 mW        94.55 mW        76.55 mW
nets rerouted, sign-off                 231             254             282
goal (twice run 96's stage count)       at most 408     at most 420     at most 402
nets routed again, stage                231             255             282
cells added, removed, resized, moved    0, 0, 0, 0      0, 0, 0, 0      0, 0, 0, 0
IR drop                                 0.23%           0.28%           0.20%
DRC, LVS, antennas, router markers      clean           clean           clean
coverage, lines and branches            98.8%, 97.2%    99.4%, 98.4%    98.8%, 97.2%
mutants, all and control                28 of 30,       28 of 30,       28 of 30,
                                        17 of 20        17 of 20        17 of 20
routed DEF, SHA-256                     67f25c0d...     85fee044...     7a5ccd4c...
======================================  ==============  ==============  ==============

The design of record's revision DEF is the one of runs 101 and 103. The shift
mode's setup slack fell by 1.34 and 0.82 ns in the design of record and the
four-lane grade; no limit applies beyond the slack being met. Sign-off's
setup reports of the shift mode at the slow corner give the cause. In the
design of record the worst path is one of the change: the max-delay path
from ``rst_core_n`` through the reset synchronizer's scan multiplexer and the
reset tree to the select of a used spare multiplexer ahead of
``spare_x11y02_rflop_0`` (+5.403 ns). In the four-lane grade it is the base's
worst path, from ``rst_core_n`` to the write gate of ``u_mem_analysis_1``, now
0.82 ns slower because the port buffer of ``rst_core_n`` drives 185 fF where it
drove 10 fF. The stage's edits show why: the patched synthesis gave the input
FIFO's reset gate ``_59745_`` (an and2 of the two reset inputs) its inputs in
the other order, the router's netlist difference reported the two inputs as
moved (``changed _59745_ A rst_core_n rst_fe_n``), and the stage joined them to
the port buffers' nets rather than to the buffered nets of record. The logic
is the same, but the edit is needless and routes four nets of record again;
the stage does not yet recognise swapped inputs of a symmetric gate. The
design of record and the compact block have no such edit (their two moved
inputs are the change's own ``start_hold``). The project's checks on the
patched databases and netlists:

======================================  ==============  ==============  ==============
check (run 104)                         design of       four-lane       compact
                                        record          grade           block
======================================  ==============  ==============  ==============
rules: tracks, trunks, padding          0, 0, 0         0, 0, 0         0, 0, 0
``clk_core`` skew, slow, typical, fast  0.529, 0.261,   0.487, 0.249,   0.332, 0.170,
                                        0.156 ns        0.156 ns        0.125 ns
insertion delay, slow, mean             4.371 ns        4.642 ns        4.504 ns
scan shift, patched netlist             8 of 8, 9,894   8 of 8, 10,131  8 of 8, 9,834
four-state run, patched netlist         0 unknown in    0 unknown in    0 unknown in
                                        2,368 cycles    1,364 cycles    2,368 cycles
grid current, worst (via4)              0.567           0.684           0.673
change's testbench, patched netlist     9 of 9          9 of 9          9 of 9
spares used                             128             136             127
band's farthest cell from an unused     433.1 um        585.0 um        518.0 um
reset flop (unjudged)
======================================  ==============  ==============  ==============

Spares used by the change in run 104, of each function against the capacity
(from each revision's spare list), and the farthest used, the Manhattan
distance from a used spare to the median of the pins that its cell meets
(the stage's map report). The stage's repeaters and the electrical rounds'
buffers are not measured that way (-):

========  ===================  ===================  ===================
function  design of record     four-lane grade      compact block
========  ===================  ===================  ===================
inv       19 of 270, 151.4 um  19 of 270, 301.3 um  19 of 180, 151.6 um
nand      14 of 270, 148.6 um  18 of 270, 140.6 um  14 of 180, 142.4 um
nor       9 of 180, 150.4 um   10 of 180, 141.4 um  9 of 120, 131.5 um
oai       1 of 180, 69.0 um    3 of 180, 13.3 um    1 of 120, 123.9 um
mux       28 of 180, 343.9 um  26 of 180, 71.2 um   26 of 120, 255.4 um
buf       37 of 180, -         40 of 180, -         38 of 120, -
rflop     20 of 90, 186.4 um   20 of 90, 166.0 um   20 of 60, 159.5 um
others    0                    0                    0
total     128                  136                  127
========  ===================  ===================  ===================

The other functions (aoi, xor, delay, diode, flop, tie) were not used.

In every block the masks that change are mcon, met1 to met4 and via to via3,
8 of the 53 layers compared (``make gds-masks``). The spares used match run 96's but for buffers of the electrical rounds: the
four-lane grade used 40 (run 96: 39) and the compact block 38 (36). Which
parts of the stage acted in run 104, from its logs: in every block the
pairing of the engine's four registers with the frame gate (H1), no gate
retired, no setup mend (0 loaded nets of record below the margin), no hold
miss at the fast corner, so no spare delay cell, and no antenna ratio
broken, so no spare diode; electrical mending after routing took three
rounds in the four-lane grade (3, then 1 net over a limit) and in the compact
block (2, then 2), and one round with none in the design of record. The
revisions' routed DEFs are now the revision DEFs of record (``make
revision-def-check``), and each revision's hand-off views are release 1.6's:
the manifest names the revision and its base DEF, the spare list marks the
used spares, and ``BLOCK.masks.txt`` gives the masks that change.

Run 105 signed off the three revisions once more, with ``--record`` and
without the release bars, on run 104's build of commit 05e6b3b, each in a
folder of its own: SIGNOFF PASS for all three (30 checks; faults and record
not applicable), with the figures of run 104. Their figures in
``runs/signoff.csv`` are now run 105's, in place of runs 97 to 99's; only
power, setup slack and wire length moved, each by less than 0.3%.
