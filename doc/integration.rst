Subband channel equalizer integration notes
===========================================

The equalizer is delivered as a hard block of 2,663.86 x 1,670.08 um on
sky130hd, built with two multiply-accumulate lanes per filter bank. It takes
one sample set every 64 ``clk_core`` cycles, 1.17 MS/s per channel at 75 MHz,
and returns every channel 161 sample sets later. Its signals use met1 to met4,
and its supply grid ends in horizontal met5 straps that your grid joins at the
block's west and east edges. One met4 track in three stays open across the
block for your own wires. This note gives what you need to place the block,
feed it, time it, configure it and test it. The ports, packets and resets are
specified in the Subband channel equalizer interface, and the floorplan and
grid in the Subband channel equalizer specification, section Floorplan.
The sections up to What is left to the chip were written for release 1.0 and
give its figures. Sections Release 1.1 and Release 1.2 at the end give what
each release changes, and where a figure is given twice, the later release's
figure holds for it.

Views
-----

``make handoff`` writes the views from the routed database into
``build/handoff/`` and checks them: every view exists, the abstract and the
netlists carry exactly the netlist's ports, the scan description matches the
netlist, every constraint file loads alone and agrees with the block's own
constraints, and every checksum matches the manifest. ``make signoff`` builds
them as its last step.

=============================================  ================================================
file                                           contents
=============================================  ================================================
``subband_equalizer.def``                      routed layout, the one to read into your flow
``subband_equalizer.odb``                      routed database in the router's own format,
                                               which OpenROAD cannot read
``subband_equalizer.gds``                      layout, with the cells and SRAMs merged in
``subband_equalizer.lef``                      abstract: signal pins, ``VDD`` and ``VSS`` pins
                                               on met5, obstructions on met1 to met4 with the
                                               reserved met4 tracks open
``subband_equalizer.v``                        netlist
``subband_equalizer.pwr.v``                    netlist with supply pins, for your LVS
``subband_equalizer.MODE.CORNER.sdc``          constraints of ``func`` and ``shift`` at each
                                               corner
``subband_equalizer.CORNER.lib``               timing view at each corner
``subband_equalizer.CORNER.spef``              parasitics at each corner
``subband_equalizer.rules.txt``                product rule check of the routed database, with
                                               its counts and the rule table it applied
``subband_equalizer.scan.txt``                 scan chains: order, lengths, pins and clocks
``subband_equalizer.manifest.txt``             size and checksum of every view, the commit and
                                               the run that built them
=============================================  ================================================

The corners are ``ss_100C_1v60`` with the kit's maximum RC rules,
``tt_025C_1v80`` with its nominal rules and ``ff_n40C_1v95`` with its minimum
rules. Each timing view is written in a session that loads only its own
corner, with propagated clocks on the built trees and that corner's
functional constraints. Note these points before you use them:

- The SRAM has only a typical timing model, so every figure of a timing view
  that involves an SRAM is an estimate.
- The views hold the 5% derates and the SRAM's 10% derate of the block's
  constraints. Don't derate the block's arcs again.
- The views are written without the ports' driving cell, so your own drivers
  count once.
- The model leaves out exceptions that the constraints give with
  ``-through`` or ``-to``, so it can be tighter than the block's own timing.
- The constraint files source nothing. Each port delay is written as a number
  that already holds that corner's clock arrival at a reference register and
  the clock reconvergence credit of that port's worst path, as the comment at
  the head of each file lists. Ports of one group whose registers get
  different credits have lines of their own. A file therefore holds at its own
  corner only, and you must time each corner with its own file.

Timing of the views against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parasitics views are extracted in the same way as sign-off's own: by
OpenROAD from the routed DEF, with the corner's RC rules and the kit's
resistance for one cut of each via layer (mcon 9.3, via 4.5, via2 3.41, via3
3.41 and via4 0.38 ohm). The timing views are then written on those
parasitics. Each view's session prints the block's worst slack under that
corner's ``func`` constraints, which you can hold against the sign-off report.
On release 1.2's layout (run 48) they read as follows (ns):

================  =============  =============  =============  =============
corner            view setup     sign-off       view hold      sign-off
                                 setup                         hold
================  =============  =============  =============  =============
``ss_100C_1v60``  1.234          1.234          0.369          0.389
``tt_025C_1v80``  4.791          4.804          0.183          0.183
``ff_n40C_1v95``  5.609          5.618          0.088          0.088
================  =============  =============  =============  =============

On the trial layout of commit b8323d5, where the cause of the earlier gap was
found, they agreed within 2 ps at the slow and typical corners (setup 1.218
against 1.219 ns at the slow corner). There, at the slow corner both ended on the same register of the analysis
FFT, and at the fast corner on a read of the covariance SRAM, which read 9 ps
lower in the view. That difference was not traced further. The trial
layout's hold differences at the typical and fast corners lay on the input
stream's paths, which sign-off times behind the ``buf_4`` driver of the
block's constraints and the views without it, because your own drivers take
its place. On release 1.2's layout setup agrees within 13 ps at every corner,
and the 20 ps of hold at the slow corner was not traced.

Release 1.1's views took their parasitics from the router's own extraction.
From the same rules it reads more wire capacitance than sign-off (553 pF
against 509 pF on the trial layout, and about 20% more on the median net), and
its vias kept the platform's estimates (0.38 ohm on via3 and 0.006 ohm on
via4). Made that way, the trial layout's views read 0.938 ns of setup slack at
the slow corner against sign-off's 1.219 ns, nearly all of it from the
capacitance, while the vias moved the worst path by about 1 ps. Release 1.1's
views read 0.304 ns against sign-off's 0.501 ns, a gap of the same sign and a
similar size, which was not rebuilt to confirm its cause. The extra capacitance is not
a safe margin for you, since it also delays the block's outputs and makes hold
at your registers look better than it is. The flow's own routed reports still
use the router's extraction and read slower than sign-off by about the same
amount. Take the block's slack from the sign-off report, and the views for
the boundary.

Outline and pins
----------------

=====================  =====================================================
item                   value
=====================  =====================================================
die                    2,663.86 x 1,670.08 um, origin at the lower left
core                   2,652.82 x 1,659.20 um, 5.52 um in from the west and
                       east edges and 5.44 um from the south and north edges
SRAMs                  eight, in two rows of four inside the block
west edge, met3        ``s_axis_*`` (input stream)
east edge, met3        ``m_axis_*`` (output stream)
south edge, met2       clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``,
                       ``scan_out``
north edge             no pins
=====================  =====================================================

The stream pins lie between the two SRAM rows. The ``clk_fe`` pins of the
south edge (``clk_fe``, ``rst_fe_n``, chain 0) lie west of the first SRAM
column and the ``clk_core`` pins between the second and third columns. The
abstract gives every pin's exact place.

Routing over the block
----------------------

Over the block you may route on met4 along the reserved tracks only. They
lie every 2.76 um at x = 0.46 + 2.76 i um from the die's west edge, and the
abstract leaves a slot 0.90 um wide along each, so a wire of 0.30 um keeps the
met4 spacing on both sides. The slots are shut over the eight SRAMs and 2 um
beyond their long edges, where the macros' own met4 stands on the tracks. Met5
carries the block's supply straps and is not free for your signals. The
product rule check of the routed database found no shape of the block on a
reserved track (``subband_equalizer.rules.txt``).

Supply
------

The block's supply pins are 61 ``VDD`` and 61 ``VSS`` straps on met5, 1.6 um
wide and 27.2 um apart for each net, running the whole width of the core. Join
every strap at both ends, at the west and east edges. Sign-off fed the grid at
exactly those 244 points. With the testbench workload's 107 mW (63 mW
of it the SRAM estimate of 5 mW each, at the typical corner), the static drop
inside the block is 0.32% (5.8 mV) on each net, which leaves the rest of
the 3% limit to your grid. A grid that joins fewer straps, or only one end of
each, gives a larger drop and larger via currents inside the block.

The current of each grid segment in that run stays within the kit's average
current limits (the technology LEF's DCCURRENTDENSITY, at 90 C), as the
project's current check reads them. The worst is a single-cut via4 between a
met4 and a met5 strap near the east edge, at 0.74 of its limit of 2.49 mA per
via, as the kit states it. Read per square micron of cut, as the LEF format
defines a cut layer's limit, that via would be at 1.16 of its limit. Feed
every strap at both ends, as sign-off assumed, so that no via carries more.

Clocks
------

``clk_core`` runs at 75 MHz (13.333 ns) and ``clk_fe`` at 37.5 MHz
(26.667 ns) in the functional mode. The two are asynchronous, and every
crossing between them is synchronized inside the block. In scan shift both
run at 25 MHz. Each clock has its own tree from its south pin. Insertion
delay from the pin to the registers and SRAM clock pins of ``clk_core``, from
the project's clock check on the routed database of run 31, and for
``clk_fe`` the arrival at the reference register of the delivered
constraints without its derate:

=========  ====================  ====================  ====================
clock      slow                  typical               fast
=========  ====================  ====================  ====================
clk_core   3.765 to 4.089 ns     2.061 to 2.225 ns     1.352 to 1.462 ns
clk_fe     about 1.45 ns          about 0.82 ns         about 0.56 ns
=========  ====================  ====================  ====================

The port budgets below count from the clock's arrival at the block's
registers, so your registers at the other end of each stream must be
balanced against these delays.

Port budgets
------------

==============  ======  ==========  ================================  ================================
ports           mode    clock       input delay, min and max          output delay, min and max
==============  ======  ==========  ================================  ================================
``s_axis_*``    func    clk_fe      0.0 and 12.0 ns                   0.0 and 12.0 ns
``m_axis_*``    func    clk_core    0.0 and 5.3 ns                    0.0 and 5.3 ns
``scan_*``      shift   its chain   0.0 and 10.0 ns                   0.0 and 10.0 ns
==============  ======  ==========  ================================  ================================

Every port was timed with a ``buf_4`` driver and a 20 fF load.
``m_axis_tready`` meets only the output queue's registers. In ``shift`` the
stream ports are idle and held by the tester.

Resets
------

Both resets are active low and asynchronous at the pins. Hold each low for
at least 5 ns, and assert ``rst_core_n`` at power-up. After ``rst_core_n``
rises, the block sweeps every SRAM word for 512 ``clk_core`` cycles, and
``s_axis_tready`` rises again 515 ``clk_core`` edges and then 3 ``clk_fe``
edges after the release. After ``rst_fe_n`` alone it rises again 5 ``clk_fe``
edges after the release, once the input FIFO has room for the reset marker.
Each figure takes one edge more in each domain when the pin rises close to a
clock edge. The interface specification, section Resets, gives what each reset
clears.

Throughput, latency and configuration
-------------------------------------

The block processes one sample set (one beat of each channel) per frame of
64 ``clk_core`` cycles, so it sustains 1.17 MS/s per channel. That rate holds
for sample beats alone. Control packets delay the frames behind them, so leave
room for configuration in your input rate (interface specification, section
Throughput and latency). A slow input or a stalled output stretches the time
between frames without changing any output value. Every output sample leaves
exactly 161 sample sets after its input on all four channels, which your phase
calibration can rely on. The last 161 sets of a stream stay inside the block
until more sets follow, so send 161 sets of zeros to flush them.

Configuration (prototype coefficients, forgetting factor, reference channel,
adaptation hold and restart) arrives as control packets on the input stream,
and each setting takes effect at a fixed place in the sample sequence
(interface specification, Configuration packets). A weight readback request
returns the weights of one channel as a packet of 33 beats on the output
stream, between two sample sets. Only one request is served at a time, and a
request that arrives while another is pending is ignored.

Test
----

Scan uses ``scan_en`` and ``test_mode``, both low in the functional mode.
With ``test_mode`` high the reset synchronizers pass the reset pins straight
through, and with ``scan_en`` high the frame clock gates stay open. There are
eight chains, each from ``scan_in[i]`` to ``scan_out[i]``, shifting on the
rising edge of its clock at 40 ns:

=========  ========  ===========
chain      clock     flops
=========  ========  ===========
0          clk_fe    649
1 to 7     clk_core  1,286 or 1,287
=========  ========  ===========

``subband_equalizer.scan.txt`` lists every chain in order. The SRAMs have no
scan access and are not tested by the chains.

Known limits
------------

- In release 1.0 a weight readback request is answered only while sample sets
  keep arriving, because the weights are read only in frames. Keep sending
  sample sets after a request until its packet has arrived (interface
  specification, Weight readback). Release 1.1 lifts this limit, as described
  below.
- Adaptation converges slowly for subband powers below about 0.0025, because
  the covariance is bounded at its initial value (specification, Reference
  model).

What is left to the chip
------------------------

- Metal fill and density. The block is delivered without fill, and the kit's
  density rules were not run on it. Your fill must keep the kit's spacing to
  every shape of the block, must stay out of the SRAM footprints, whose
  layout is the kit's own, and must go in after your routing on the reserved
  met4 tracks, so that it doesn't take them.
- DRC and LVS of the SRAMs. Sign-off treats the eight macros as black boxes,
  so their own layout is checked only by the kit's release.
- SRAM timing. The SRAM has a typical timing model only, so the slack of
  every path into or out of an SRAM is an estimate.

Release 1.1
-----------

Release 1.1 is an ECO of release 1.0 that answers a weight readback request
while the input is stalled. Its layout is release 1.0's routed database with
the change made in place, at the same outline, pins, supply straps, SRAM
places and reserved tracks, so you can swap it into your floorplan without
other changes. What the block does while sample sets keep arriving is exactly
what release 1.0 does: every output sample, the latency of 161 sets on every
output, the throughput and every readback packet stay the same.

Behaviour
~~~~~~~~~

When you stop sending samples while a readback request is unanswered (pending,
or with its packet being built), the block counts starved ``clk_core`` cycles.
After 1,024 of them it reads the weights of the oldest unanswered request's
channel and sends a stall packet of 33 beats on the output, with the ``tuser``
and ``tlast`` of a normal packet. Bit 23 of the header marks it, and bits
20:18 give how many frames of the last data block had run. The packet leaves
within a bound that the interface specification gives. A request that arrives
while another is pending is ignored and gets no packet, also during a stall.
A request that is not ignored is answered exactly once, by a normal packet or
by a stall packet, and such requests in the same stall are answered one after
the other without a new wait. A set that reaches the block within a few cycles
of the stall starting can get either one. The interface specification,
section Readback during an input stall, gives the rules that your software
needs: the starved cycle, the order of unanswered requests, the header fields
and the weights that a stall packet carries.

Note these points for your software:

- A stopped output never starts a stall, so backpressure on ``m_axis_tready``
  gives the same packets as in release 1.0.
- A stall packet can carry, for one subband, a new ``w0`` with the old
  ``w1``, when the stall fell inside that pair's update. Read the frames field
  before you use the weights of a stall packet as a consistent set.
- While the stall packet is read out of the weights memory, no frame starts,
  so a set that arrives then waits a few cycles more than usual. The output
  values and their latency in sets do not change.

Cells and clocks
~~~~~~~~~~~~~~~~

The weights memory's read port (``clk1`` of ``u_equalizer.u_mem_weights``) and
its capture registers get a clock gate of their own, so that the stall read
can run while the frame clock gate holds the rest of the datapath. The new
gate is a branch of the ``clk_core`` tree, balanced with the other sinks, and
the project's clock check reports that branch at each corner. The stall
counter and the stall reader add the cells in the table below.

===========================================  ==============  ==============
figure                                       release 1.0     release 1.1
===========================================  ==============  ==============
standard cells, placed                       53,444          54,344
flops on the scan chains                     9,655           9,715
``clk_core`` clock gates on the tree         8               9
===========================================  ==============  ==============

The release 1.1 figures come from its release run, run 35: the sign-off run
and the project's checks on the same layout.

Timing and supply
~~~~~~~~~~~~~~~~~

The port budgets, clocks, resets, scan ports and supply feed are those of
release 1.0. The figures that move with the ECO are these:

===========================================  ==============  ==============
figure                                       release 1.0     release 1.1
===========================================  ==============  ==============
setup slack, ``func``, slow corner           1.172 ns        0.501 ns
hold slack, worst corner                     0.084 ns        0.084 ns
``clk_core`` skew, slow, typical and fast    0.324, 0.165,   0.350, 0.181,
                                             0.110 ns        0.110 ns
``clk_core`` insertion, slow corner          3.765 to        3.818 to
                                             4.089 ns        4.168 ns
static IR drop, worst rail                   0.32%           0.32%
worst via current against its limit          0.74            0.75
===========================================  ==============  ==============

Views
~~~~~

In release 1.1's commits, ``make eco-handoff`` writes the same set of views as release 1.0 from the ECO
layout into ``build/readback/handoff/`` and checks them in the same way. The
manifest names the commit and the run, as for release 1.0, and also the
layout (``readback ECO of release 1.1``), so you can tell the two sets
apart. The ECO's new flops join some of the ``clk_core`` chains, so the chain
lengths of release 1.1 differ from those given under Test. Take them from
release 1.1's own scan description, which lists the chains as they stand in
the ECO layout and which the project's scan shift check runs through.
There, ``make signoff`` builds release 1.0's views and then release 1.1's.

Release 1.2
-----------

Release 1.2 is a new full layout of release 1.1's function at the same
outline, with the same pins, supply straps, feed points, SRAM places and
reserved tracks. Every output sample, readback packet and stall packet, the
latency and the throughput are those of release 1.1. What changes is the
clocking inside the block, and with it the power, the clock arrival and the
scan chains.

Power and clock gates
~~~~~~~~~~~~~~~~~~~~~

On the testbench workload the block draws 75.4 mW at the typical corner,
against 108.0 mW for release 1.1, and 40 mW of it is the 5 mW assumed for
each SRAM. The static drop inside the block falls to 0.23% (4.2 mV) on each
net with the same feed. Each SRAM port's clock pin now pulses only in the
cycles that select the port, and 372 clock gates (``sdlclkp``) hold the
register banks that do not load. Every gate's test pin is on ``scan_en``, so
in ``shift`` mode every gate is open and every flop shifts. A workload that
keeps more banks busy, such as readback requests in every block, draws more
than this figure.

Clock arrival
~~~~~~~~~~~~~

The gated branches sit one or two gate delays deeper than the free ones, and
the tree balances them, so the arrival at the registers is later than in
release 1.1. Balance your registers at the other end of each stream against
these figures (project's clock check on the routed database of run 48, with
the flow's extraction):

===========================================  ==============  ==============
figure                                       release 1.1     release 1.2
===========================================  ==============  ==============
``clk_core`` insertion, slow corner          3.818 to        4.036 to
                                             4.168 ns        4.485 ns
``clk_core`` insertion, fast corner          not measured    1.452 to
                                                             1.619 ns
``clk_core`` skew, slow, typical and fast    0.350, 0.181,   0.449, 0.256,
                                             0.110 ns        0.167 ns
setup slack, ``func``, slow corner           0.501 ns        1.234 ns
hold slack, worst corner                     0.084 ns        0.088 ns
standard cells, placed                       54,344          46,012
===========================================  ==============  ==============

The port budgets still count from the mean arrival at the
block's registers, and the stream port registers and every register that
follows ``m_axis_tready`` stay on the free clock, so the budgets of the
Port budgets table hold unchanged.

Scan
~~~~

The eight chains hold 9,714 flops: chain 0 (``clk_fe``) 649 and chains 1 to 7
1,295 each. Take the order from release 1.2's ``subband_equalizer.scan.txt``.

Timing views
~~~~~~~~~~~~

The views' parasitics are now extracted as sign-off extracts them (section
Timing of the views against sign-off), and their slack agrees with
sign-off's: at the slow corner the views read +1.234 ns of setup slack, as
sign-off does, where release 1.1's read +0.304 ns against sign-off's
+0.501 ns.


Four-lane speed grade
---------------------

The four-lane speed grade is a second block with the same function, ports,
outline, pins, supply straps, feed points, SRAM places and reserved tracks
as the design of record. It processes a sample set every 32 ``clk_core``
cycles, 2.34 MS/s per channel at 75 MHz, twice the rate of the design of
record, with the same latency of 161 sample sets. Instantiate the cell that
matches the rate your array needs. Its hand-off views name the cell
``subband_equalizer_four_lane`` in every view (GDS, LEF, Liberty, netlists,
DEF and parasitics), so a library can hold both grades. Use the four-lane
block's own views, since its timing, power and scan chains differ.

========================================  ==================  ======================
figure                                    design of record    four-lane grade
========================================  ==================  ======================
sample set every                          64 cycles           32 cycles
power, testbench workload, typical        75.4 mW             91.7 mW
static drop, worst rail                   0.23%               0.27%
``clk_core`` insertion, slow, mean        4.29 ns             4.24 ns
``clk_core`` insertion, slow corner       4.036 to 4.485 ns   4.082 to 4.437 ns
``clk_core`` insertion, fast corner       1.452 to 1.619 ns   1.461 to 1.590 ns
``clk_core`` skew, slow, typical, fast    0.449, 0.256,       0.354, 0.195,
                                          0.167 ns            0.129 ns
setup slack, ``func``, slow corner        1.234 ns            1.336 ns
hold slack, worst corner                  0.088 ns            0.077 ns
scan flops                                9,714               9,951
========================================  ==================  ======================

The four-lane figures come from its sign-off run 51 and the project's clock
check on the same routed database. The power is the block's own on the
testbench workload, and a heavier readback load draws more. The scan chains
hold 649 flops on ``clk_fe`` (chain 0) and 1,328 or 1,329 on ``clk_core``
(chains 1 to 7); take their order from the four-lane block's
``subband_equalizer_four_lane.scan.txt``. The port budgets of the Port
budgets table hold for both grades.

Compact outline
---------------

The compact block is the design of record in a smaller outline, for a tile
whose area matters more than a shared footprint. Its function, ports, clocks,
modes, timing budgets, throughput, latency, SRAMs and netlist are the design
of record's. Its hand-off views name the cell ``subband_equalizer_compact`` in
every view, so a library can hold it beside the other two blocks. Take its
own views, since its outline, pin places, supply straps, chains and timing
differ.

========================================  ==================  ======================
figure                                    design of record    compact block
========================================  ==================  ======================
die                                       2,663.86 x          2,290.34 x
                                          1,670.08 um         1,436.16 um
die area                                  4,448,859 um2       3,289,295 um2
core, inset from the die edges            5.52 and 5.44 um    5.52 and 5.44 um
``s_axis_*`` and ``m_axis_*`` pins, y     463.10 to           449.30 to
                                          1,217.90 um         990.20 um
``clk_core`` pin group, south edge, x     1,280.47 to         1,103.83 to
                                          1,405.13 um         1,184.33 um
``clk_fe`` pin group, south edge, x       5.52 to 193.49 um   5.52 to 66.53 um
met5 supply straps, each net              61                  52
feed points, each net                     122                 104
static drop, worst rail                   0.23%               0.20%
worst grid current, via4                  0.56 of the limit   0.67 of the limit
power, testbench workload, typical        75.4 mW             75.0 mW
``clk_core`` insertion, slow corner       4.036 to 4.485 ns   4.121 to 4.594 ns
``clk_core`` insertion, fast corner       1.452 to 1.619 ns   1.476 to 1.634 ns
``clk_core`` skew, slow, typical, fast    0.449, 0.256,       0.472, 0.253,
                                          0.167 ns            0.158 ns
setup slack, ``func``, slow corner        1.234 ns            1.293 ns
hold slack, worst corner                  0.088 ns            0.086 ns
scan chains                               8, 9,714 flops      8, 9,714 flops
========================================  ==================  ======================

The compact figures come from its sign-off run 59 and the project's clock
and current checks on the same routed database. Join every met5 strap at
both ends, as sign-off assumed. The feed points lie 1 um in from each
strap's ends, at x = 6.52 um and at x = 2,284.16 um (``VDD``) or 2,283.82 um
(``VSS``), with the ``VSS`` straps from y = 19.04 um and the ``VDD`` straps
from y = 32.64 um, 27.2 um apart for each net; the abstract gives each one. The reserved met4 tracks and the rules for routing over the block are
those of the design of record, counted from the compact die's west edge.

The chains hold 649 flops on ``clk_fe`` (chain 0) and 1,295 on each
``clk_core`` chain (chains 1 to 7). They are stitched by place, so their
members and order are the compact block's own: take them from
``subband_equalizer_compact.scan.txt``, not from the design of record's
chain file, and generate the block's test patterns from it. The port budgets
of the Port budgets table hold for it unchanged.

Spare cells and metal-only changes
----------------------------------

From release 1.5 every block holds spare cells in its base layers, so that a
fix or a late change to a block that the chip has taped out can be made on
new metal and via masks alone. The spares stand in clusters of 24 on a grid
over the central band: 90 clusters in the frozen outline and 60 in the
compact one (specification, section Spare cells). Each block's hand-off
views carry them like every other cell, and ``BLOCK.spares.txt`` lists each
spare with its function, cell, origin, orientation and state (``unused``,
``used`` or ``tie``). The spare flops are on the ``clk_core`` chains, so the
chain files already hold them, and they count in the chain lengths below.

=========  ==============================  ================
function   design of record, four-lane     compact
=========  ==============================  ================
inv        270                             180
nand       270                             180
nor        180                             120
aoi        180                             120
oai        180                             120
mux        180                             120
xor        180                             120
buf        180                             120
delay      90                              60
diode      180                             120
flop       90                              60
rflop      90                              60
=========  ==============================  ================

A register without a reset can take either kind of flop. Every logic cell of
the band lies within about 150 um of a spare of every function; the port
buffers and SRAM pin drivers at the edges lie up to about 606 um (frozen) or
569 um (compact) away.

To make a change, write it as a patch to the RTL sources and run the stage on
the block's routed database of record, in a build folder of its own:

    make metal-eco BLOCK=subband_equalizer ECO_PATCH=change.patch ECO_BUILD=build/change

The stage synthesizes the patched sources with the block's settings, builds
the operators that the patch leaves alone as the netlist of record built
them, and finds the functional difference against that netlist. Each new gate
goes onto the nearest unused spare of its function, or onto a few spares where
no spare has it. A new register takes a spare flop, which is clocked and on
its chain already, and an enable that synthesis gave a clock gate becomes a
spare multiplexer, so no clock net changes. Spare buffers carry far or heavy
loads within each driver's load limit. The touched nets are routed again with
every cell in place; antennas take metal bridges and the clusters' spare
diodes, and a setup miss that the change causes takes spare buffers. The
stage stops with a count when a function runs out within 400 um, and it stops
if any instance, the outline, a pin or the grid changes. It writes the patched
DEF, GDS and netlist under ``ECO_BUILD/metal/``.

Sign the result off with a configuration of its own, as
``signoff/subband_equalizer_rehearsal.toml`` does for the rehearsal: the
patched design file, the patched synthesis as ``files.synth``, and a
``[frozen]`` table that keeps ``base_layers``, ``placement``, ``pins``,
``pin_order`` and ``outline`` against the routed DEF of record. Then run the
project's checks on the patched layout (``make rehearsal-signoff`` shows the
calls). The rehearsal of release 1.5 is recorded in the spare cells' run
record.

Release 1.5 keeps each block's netlist, outline, pins, SRAM places, feed
points and port budgets. These figures change with the spares and the repair
settings, from its release run (run 82) and the project's checks on the same
routed databases:

========================================  ==============  ==============  ==============
figure                                    design of       four-lane       compact
                                          record          grade           block
========================================  ==============  ==============  ==============
spares                                    2,160 in 90     2,160 in 90     1,440 in 60
                                          clusters        clusters        clusters
cells placed, spares included             48,315          50,695          49,105
scan flops (chain 0 / each of 1 to 7)     649 / 1,320     649 / 1,354     649 / 1,312
                                          or 1,321        or 1,355        or 1,313
power, testbench workload, typical        77.24 mW        94.55 mW        76.55 mW
setup slack, ``func``, slow corner        1.228 ns        1.374 ns        1.414 ns
hold slack, worst corner                  0.095 ns        0.085 ns        0.088 ns
``clk_core`` insertion, slow corner       4.055 to        4.409 to        4.308 to
                                          4.566 ns        4.874 ns        4.652 ns
``clk_core`` skew, slow, typical, fast    0.510, 0.252,   0.465, 0.236,   0.344, 0.167,
                                          0.152 ns        0.149 ns        0.114 ns
static drop, worst rail                   0.23%           0.28%           0.20%
worst grid current, via4                  0.57 of the     0.68 of the     0.67 of the
                                          limit           limit           limit
========================================  ==============  ==============  ==============

Take the chain files and timing views of release 1.5, since the spare flops
lengthen the ``clk_core`` chains and the spares change the routed timing.

Channel hold, release 1.6
-------------------------

Release 1.6 adds the channel hold to all three blocks: a configuration packet
with opcode 0x08 and one hold bit for each channel in ``tdata[3:0]``, so that
you can calibrate one element of the tile while the other channels go on
adapting (interface specification, section Channel hold). Release 1.6 is a
metal revision of each block's release 1.5 base. Every base layer, cell
place, pin, the outline and the supply grid are release 1.5's, so a chip
that holds a release 1.5 block takes release 1.6 on new metal and via masks
alone. Only the masks below change, in all three blocks:

==========  ==========================================
layer       change
==========  ==========================================
mcon        new contacts to the pins of the used spares
met1        changed
via         changed
met2        changed
via2        changed
met3        changed
via3        changed
met4        changed
==========  ==========================================

li1, via4, met5 and every layer below li1 are release 1.5's. The
comparison that gives this table, layer by layer against the release 1.5
GDS, is in each block's hand-off views as ``BLOCK.masks.txt``.

=========================  =================  =================
block                      release 1.5        release 1.6
=========================  =================  =================
design of record           0x08 is ignored    channel hold
four-lane speed grade      0x08 is ignored    channel hold
compact outline            0x08 is ignored    channel hold
=========================  =================  =================

A release 1.5 block discards an 0x08 packet as an unknown opcode, so you can
send it to a block of either release, but only release 1.6 holds a channel.
With every bit at 0, release 1.6 behaves exactly as release 1.5. The
manifest of each block's hand-off views names the revision and the checksum
of the base DEF, and ``BLOCK.spares.txt`` marks the spares that the change
uses as ``used``.

Stall readback mend, release 1.7
--------------------------------

Release 1.7 mends two rules of the readback during an input stall in all
three blocks, on the same metal and via masks as the channel hold and with
every base layer of release 1.5 (interface specification, section Readback
during an input stall). A readback request that arrives while another is
pending is ignored and gets no packet, also during a stall, and a front-end
reset no longer ends starvation or a stall. While sets keep arriving, release
1.7 sends exactly the packets and samples of release 1.6.

=========================  ==================================  ==================================
block                      release 1.6                         release 1.7
=========================  ==================================  ==================================
design of record           channel hold; a second stall        channel hold and the mend
                           packet for an ignored request
four-lane speed grade      the same                            the same
compact outline            the same                            the same
=========================  ==================================  ==================================

If your software relied on a stall packet for a request sent while another
was pending, send the request again once the first packet has arrived. The
manifest of each block's hand-off views names the revision and the checksum
of the base DEF, and ``BLOCK.spares.txt`` marks the spares that the two
changes use as ``used``.

The two changes take 20 reset flops and 129 to 139 other spares of each
block, as delivered in release 1.7 (release run 111, from each revision's
routed DEF):

=========  ==============================  ==============================  ==============================
function   design of record, used / left   four-lane grade, used / left    compact block, used / left
=========  ==============================  ==============================  ==============================
inv        24 / 246                        26 / 244                        28 / 152
nand       16 / 254                        20 / 250                        16 / 164
nor        16 / 164                        16 / 164                        16 / 104
aoi        0 / 180                         0 / 180                         0 / 120
oai        2 / 178                         4 / 176                         2 / 118
mux        36 / 144                        29 / 151                        27 / 93
xor        0 / 180                         0 / 180                         0 / 120
buf        44 / 136                        44 / 136                        40 / 80
delay      0 / 90                          0 / 90                          0 / 60
diode      0 / 180                         0 / 180                         0 / 120
flop       0 / 90                          0 / 90                          0 / 60
rflop      20 / 70                         20 / 70                         20 / 40
tie        0 / 90                          0 / 90                          0 / 60
=========  ==============================  ==============================  ==============================

Each used spare leaves a hole in the grid, so the reach of a further change is
shorter. ``BLOCK.spares.txt`` gives the reach left of each function, which is
not held to the base layouts' limits.
