Release 1.2 layout with clock gates
===================================

Release 1.2 lays out release 1.1's RTL in full at the frozen outline, with
clock gates on the 16 SRAM ports and on the register banks, to bring the
workload's power from 108.0 mW to at most 88 mW. The RTL places 28 gates, and
synthesis infers about 340 more on banks of eight or more flops. The power
split and the duties behind the choice of gates are in the run record Power
of release 1.1 and the duties behind clock gating. Runs 40 to 48 are the
layout runs, at the flow and RTL of the commits named in the run table.

First layout
------------

The first full layout (run 42) stopped in the global stage: the covariance
memory's capture register had gained a load enable, which put a multiplexer on
``dout1``, and the floorplan places each SRAM's capture register beside its
``dout1`` pin and wants that pin to drive the D pin alone. The capture was put
back on the frame clock, loading in every cycle.

The layout then routed, and its whole sign-off run failed only ``record``,
because every figure of release 1.0 that the record holds had moved:

::

   power_mw=75.25 setup_slack_ns=0.37027 hold_slack_ns=0.098579 synth_cells=40383
   SIGNOFF FAIL subband_equalizer (not signed off): 29 passed; failed: record

Power fell to 75.25 mW, 33 mW below release 1.1, so the target held with the
first tree. The flow's own routed timing read -0.152 ns of setup slack, which
its ECO round mended to +0.020 ns, on the analysis FFT engine's butterfly
sums.

Setup margins
-------------

The worst paths ran from ``u_analysis_fft.cycle[2]`` through the twiddle
select to ``u_analysis_fft.u_engine.first_result``, 27 stages and about
12.5 ns. Their slack fell by about 0.6 ns from the tree to the global routes,
and by another 0.6 ns from the global routes to the routed wires, spread over
every stage with 5 to 10% more load each:

==============================  ==========  ==========
stage (run 43)                  setup, ns   worst path
==============================  ==========  ==========
repair after the tree           +0.901      FFT engine
global routes, after repair     +0.376      FFT engine
routed, extracted               -0.232      FFT engine
==============================  ==========  ==========

The clock arrivals on these paths moved by less than 30 ps between the stages,
so the loss is in the data wires. Part of it is the router's own extraction,
which reads about 9% more wire capacitance than sign-off's (run record
Hand-off views against sign-off), so the flow's routed figures are about
0.28 ns below sign-off's. Repair now keeps 0.3 ns in hand after the tree,
0.6 ns on the global routes and 0.1 ns in the ECO stage. Run 44, with these
margins, routed at +0.878 ns with no ECO round.

Tree through the gates
----------------------

With the builder's default sink clusters the gated tree had 1,008 buffers and
inverters, against 587 in release 1.1, and 7.05 mW of the 75.25 mW was tree.
The gates drive a median of 16 and a mean of 23 sinks (8 to 2,048), so sink
clusters of up to 64 sinks within 200 um were tried, to keep each gated bank
whole under its gate. Trial trees, each built from the same placement (run
45, tree stage only, placement parasitics):

==========================  =======  ==========  ============  ===============
clusters                    buffers  skew, slow  insertion,    worst register
                                     ns          slow, ns      clock slew, ns
==========================  =======  ==========  ============  ===============
builder's default           968      0.255       4.12 to 4.38  0.196
16 sinks, 60 um             2,387    0.447       4.27 to 4.71  n/a
32 sinks, 120 um            1,495    0.465       3.91 to 4.38  n/a
64 sinks, 150 um            792      0.404       3.72 to 4.13  n/a
64 sinks, 200 um            593      0.376       3.28 to 3.66  0.390
64 sinks, 400 um            378      0.407       3.67 to 4.08  n/a
64 sinks, 200 um, 0.20 ns   935      0.375       3.71 to 4.08  0.160
64 sinks, 200 um, 0.17 ns   1,244    0.239       4.15 to 4.39  0.136
==========================  =======  ==========  ============  ===============

The last two rows bound the slew at the register clock pins in the builder.
The unbounded 64-sink clusters gave the fewest buffers and 73.44 mW routed
(run 46, whose buffer list also held ``clkbuf_2``), and they were taken into a
whole sign-off run (run 47) on the layout of commit d2e0ac7 (73.80 mW, setup
+1.219 ns). That run failed ``clocks``: 7,239 of 9,714 register clock pins
were over the 150 ps limit at the typical corner, worst 240 ps. With the slew bounded at 0.20 ns at the slow
corner the builder puts back nearly as many buffers as its default, so the
clusters save little power, but the mean insertion delay falls.

Layout of record
----------------

Run 48 built the layout of commit 05214cc's flow from an empty build folder
(``make gds``, four threads), and its whole sign-off run gave SIGNOFF PASS
with 28 checks and recorded its figures (``--record``)::

   power_mw=75.439 setup_slack_ns=1.2344 hold_slack_ns=0.087728 synth_cells=40383
   clock_skew_ns=0.43431 clock_slew_ps=110.778 port_skew_ns=0.25506 ir_drop_pct=0.23122
   SIGNOFF PASS subband_equalizer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run was made in a worktree without the locked files beside it, so
``lock`` was not applicable there. The release run checks it.

Power beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-split`` on each sign-off run's report. Release 1.1 is run 41,
release 1.2 run 48, both on the workload run (425,063 ns, typical corner,
``func``):

============================================================  ============  ============
part                                                          release 1.1   release 1.2
============================================================  ============  ============
SRAM macros, fixed power of the limits                        40.00         40.00
SRAM clock pins                                               22.64         6.75
flip-flops                                                    20.37         8.38
clock tree buffers and inverters                              11.75         6.64
clock gates                                                   0.05          0.56
combinational logic, with repair, hold and SRAM pin buffers   13.21         13.11
total, mW                                                     108.02        75.44
============================================================  ============  ============

The SRAM clock pins fall by 70%, because each port's clock now pulses only
when the port is selected, and the flops by 59%. The tree has 991 buffers
and inverters and 372 gates against 587 and 9, and still draws 44% less,
because most of it sits below gates. By unit, with the clock tree placed by
its sinks and other cells by what they drive:

======================  ============  ============
unit                    release 1.1   release 1.2
======================  ============  ============
``u_analysis``          20.88         16.15
``u_synthesis``         20.83         17.86
``u_equalizer.u_rls``   17.31         8.72
``u_equalizer``         12.02         9.10
``u_synthesis_fft``     11.76         8.49
``u_analysis_fft``      11.57         8.58
``u_output``            7.35          0.60
tree shared by units    2.52          3.47
``u_input_fifo``        1.53          0.54
``u_sequencer``         0.78          0.64
``u_config``            0.70          0.76
``u_stall_reader``      0.44          0.12
``u_coefficients``      0.24          0.26
other units and layout  0.10          0.13
total, mW               108.02        75.44
======================  ============  ============

Each unit with SRAMs keeps its 5 mW a macro. The output queue falls from
7.35 to 0.60 mW, because its sample entries and its readback buffer, which the
workload never loads, sit behind their own gates.

The power estimate at the tree stage (``make power-estimate
POWER_WINDOW=whole``, run record Power estimate at the tree stage) read
74.2 mW on this layout's tree, 1.2 mW below sign-off's routed figure, almost
all of it combinational logic that repair and routing add later.

Tree figures
~~~~~~~~~~~~

The power split counts the tree cells, ``scripts/check_clock_tree.py`` gives
the ``clk_core`` insertion and skew on the routed database with the flow's
extraction, and sign-off gives the slew:

==============================================  ===============  ===============
figure                                          release 1.1      release 1.2
==============================================  ===============  ===============
clock buffers and inverters, both clocks        587              991
clock gates, both clocks                        9                372
insertion delay, slow, mean                     4.00 ns          4.29 ns
insertion delay, slow, earliest to latest       3.82 to 4.17 ns  4.04 to 4.49 ns
``clk_core`` skew, slow, typical, fast          0.350, 0.181,    0.449, 0.256,
                                                0.110 ns         0.167 ns
clock-pin slew at the typical corner, sign-off  n/a              111 ps
==============================================  ===============  ===============

The insertion delay did not fall as the plan expected. The gated branches sit
one or two gate delays deeper than the free ones, and the builder pads the
free branches to match. Skew rose by 0.1 ns and stays 0.15 ns inside the
0.6 ns target. The builder's slew bound, which sign-off's clock-pin slew
limit needs, cost most of the buffers that the larger clusters had saved.

Release run
-----------

Run 49 is release 1.2's release run, from a clean clone of commit 8edbd1a with
an empty home folder::

   make signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.2

It rebuilt the layout of run 48 exactly (the routed DEF has the same
checksum) and gave::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS subband_equalizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks then passed on the same database::

   rules: reserved tracks 0, clock trunks 0, padding 0 violations in build/flow/eco/subband_equalizer.def
   rules: clock trunks: 0 mixed nets (a clock gate and register or SRAM clock pins), 0 of them off met3 and met4 away from pins
   clock: clk_core skew slow 0.449, typical 0.256, fast 0.167 ns against 0.6 ns
   scan: 8 of 8 chains of build/flow/eco/subband_equalizer.v shift in exactly their length (9714 flops, 78 s)
   four-state: 0 unknown control outputs in 2368 clk_core cycles after reset
   current: PASS worst ratio 0.563 on via4

The hand-off views were written with a manifest that names commit 8edbd1a and
the run ``release-1.2``, their check passed, and ``make handoff-test`` saw it
fail on all nine broken inputs. The views' own worst setup slack at the slow
corner read +1.234 ns, as sign-off's. The whole release run took 37 minutes.

