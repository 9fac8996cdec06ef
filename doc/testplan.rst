Testbench test plan
===================

The top-level testbench ``subband_equalizer_tb`` in tb/subband_equalizer_tb.sv
instantiates the equalizer once, as ``dut``, and works through its ports.
It feeds the input stream from the vectors that the reference model writes
into tests/cases, and compares every output sample beat and every readback
packet with the model's output, beat for beat. It was written from the
Subband channel equalizer interface and specification, not from the RTL. One
monitor, the RLS start monitor, watches the pins of an SRAM inside the design
(RLS start monitor below).

Each run is chosen with a plusarg, and one build serves all of them. The
testbench reads its vectors relative to the current folder, so you run it from
the repository root.

Running the testbench
---------------------

``make bench`` builds the design with its simulation models, the testbench and
the RLS start probe, and runs every run of design.json in turn. It prints one
line for each run with its figures, keeps each run's log in
build/bench/lanes2, and fails if any run fails. To build and run by hand, and
to start one run at a time::

   verilator --binary --timing --timescale 1ns/1ps -Wno-ZERODLY -Wno-LATCH -j 4 \
       --top-module subband_equalizer_tb --Mdir build/bench/obj -o bench \
       --x-initial unique --x-assign unique -GLANES=2 -DSET_DESIGN_LANES \
       rtl/*.sv tb/models/*.v tb/subband_equalizer_tb.sv tb/rls_start_probe.sv
   build/bench/obj/bench +test=workload +period_ns=13.333

The two warnings that are switched off are expected: the testbench sets its
clock periods and reset times at run time, and the model of the clock-gate
cell holds a latch.

The sign-off command builds the testbench from design.json alone. That build
has neither the probe nor ``SET_DESIGN_LANES``, so the design keeps its
default ``LANES`` and the RLS start monitor stays idle. Its runs print ``RLS
starts: no probe in this build, not checked``.

``+period_ns`` sets the ``clk_core`` period and is added last by the sign-off
command. The plusargs of the runs are those of the bench entry in design.json.
The resets and first_outputs runs also take ``+verilator+rand+reset+2``, so
that every register and SRAM word starts at a random value and the design must
reach its initial state through the reset and the sweep alone. A second
first_outputs run takes ``+verilator+rand+reset+0`` and starts from zeros
(Coverage and mutants).

Lane count
~~~~~~~~~~

The testbench has a parameter ``LANES``, 2 by default as in the design of
record, from which it derives every length that depends on the lane count.
``make bench LANES=4`` builds and runs the testbench and the design at four
lanes, in build/bench/lanes4, and CI runs the bench at both values. The testbench hands ``LANES`` to the design
only where the build defines ``SET_DESIGN_LANES``, as ``make bench`` does,
because the gate-level and mutant netlists of the sign-off command have no
parameters. The vectors in tests/cases serve both values, because the
reference model does not depend on the lane count.

=======================================  ===============  ===============
quantity                                 ``LANES`` = 4    ``LANES`` = 2
=======================================  ===============  ===============
frame, ``clk_core`` cycles               32               64
block and initialization sweep           256              512
sample set period of the frame pacing    16 to 18         32 to 34
(``clk_fe`` cycles)
backpressure drop after every            32 cycles high   64 cycles high
long backpressure drop, cycles           300 to 1,800     600 to 3,600
core reset recovery, ``clk_core`` edges  259              515
watchdog, ``clk_core`` cycles            32,000           64,000
simulated time limit                     40 ms            80 ms
first covariance read of a block         cycle 9          cycle 15
RLS start separation                     21 (25 across    42 (50 across
                                         blocks)          blocks)
=======================================  ===============  ===============

The core reset recovery is the sweep plus three edges, as the interface
specification gives it (section Resets). The first covariance
read at two lanes, cycle 15, is the one of the specification's two-lane
schedule (section RLS update).

=====================  ========================================================
plusarg                effect
=====================  ========================================================
``+test=NAME``         selects the run (table below), default ``workload``
``+case=NAME``         replaces the run's case folder under tests/cases
``+period_ns=P``       ``clk_core`` period in ns, default 13.333
``+seed=N``            changes the input gaps and the output ready pattern
``+repetitions=N``     number of resets in the resets run, default 60
``+limit_ms=T``        simulated time after which the run fails, default 40
``+errors=N``          errors printed before the run stops, default 8
=====================  ========================================================

A run prints its case, its progress every 2,048 output sets, one line for
every reset and every readback packet, and a summary. Its last line is
``BENCH PASS`` only if every comparison passed, every expected sample beat and
readback beat was checked, and no protocol rule was broken. Otherwise it
prints each of the first mismatches with the file, the beat number, the set,
the channel, and the expected and received beat, and ends with ``BENCH FAIL``.
The run stops 64 sample beats after its first mismatch, or at the eighth
error.

Stimulus
--------

``clk_core`` runs at the ``+period_ns`` period. ``clk_fe`` runs at twice that
period plus 1 ps (26.667 ns at 13.333 ns), so that its phase against
``clk_core`` drifts through the run as for two unrelated clocks. The paced and
resets runs move the phase further by stretching single low phases of
``clk_fe``, the paced run by 0, one half or one ``clk_core`` cycle at every
set and the resets run once before each repetition. ``scan_en`` and
``scan_in`` stay at 0, and so does ``test_mode``, apart from one reset in the
resets run.

The input driver offers the beats of the case in order and holds each beat
until ``s_axis_tready`` takes it. It changes its outputs at the falling edge
of ``clk_fe``, so no beat races the sampling edge. Three pacings are used:

==========  ===================================================================
pacing      input offered
==========  ===================================================================
fast        a beat in every ``clk_fe`` cycle that the input accepts
frame       a sample set every frame or one or two ``clk_fe`` cycles later,
            mostly one (16 to 18 ``clk_fe`` cycles at four lanes), which is
            just slower than one frame, so frames wait for input at almost
            every boundary
random      gaps of 0 to 6 ``clk_fe`` cycles before a quarter of the beats
==========  ===================================================================

``m_axis_tready`` is either held high or follows the backpressure pattern. The
pattern drops it for 1 to 9 cycles after every frame's length of cycles high,
so that over the run the drops fall on every cycle offset of a frame and
throughout the readback packets, and every 40th drop lasts 300 to 1,800 cycles
at four lanes (twice that at two), which fills the output queue, stops the
frames and fills the input FIFO.

Every reset pin is held low for exactly the minimum length that the interface
specification gives (section Resets), 5 ns, alone and together. A pulse starts
only where none of its pin changes lies within 0.2 ns of a clock edge, so the
testbench never races the design, and a pulse of 5 ns often contains no edge
of either clock at all. Both resets together are asserted at the same time,
or ``rst_core_n`` 2 ns before ``rst_fe_n``, or ``rst_fe_n`` 2 ns before
``rst_core_n``, each pin again for 5 ns.

Checks in every run
-------------------

Sample beats and readback packets are compared as two separate sequences, as
the interface specification (section Output stream) requires.

* Every sample beat is compared in ``tdata``, ``tuser`` and ``tlast`` with
  the next beat of the expected output, from the first beat after reset.
* Every readback beat is compared with the next beat of the expected readback
  packets. A packet must have 33 beats with ``tlast`` on the last.
* Every beat is judged on the port when it first appears, whether or not
  ``m_axis_tready`` takes it. A sample beat must not appear between the first
  and the last beat of a readback packet, and a readback beat must not appear
  between channel 0 and channel 3 of a sample set.
* ``m_axis_tvalid`` never falls, and the output beat never changes, while
  ``m_axis_tvalid`` is high and ``m_axis_tready`` is low.
* ``m_axis_tvalid`` is never unknown after reset, and no output beat taken has
  unknown bits. ``m_axis_tvalid`` is low during the core reset.
* ``s_axis_tready`` falls within 0.1 ns of either reset pin, and
  ``m_axis_tvalid`` within 0.1 ns of ``rst_core_n``, before any clock edge.
  ``s_axis_tready`` is low at every ``clk_fe`` edge while a reset pin is
  asserted, is never unknown after reset, and stays low for the
  initialization sweep after the core reset is released. No input beat is
  taken during a reset.
* After each reset ``s_axis_tready`` rises no earlier than the interface
  specification allows: 5 ``clk_fe`` edges after ``rst_fe_n`` rises, and 259
  ``clk_core`` edges (515 at two lanes) and then 3 ``clk_fe`` edges after
  ``rst_core_n`` rises, the later of the two where both were asserted. It must
  also have risen one edge later in each domain (6 ``clk_fe`` edges, or 260
  and then 4). That
  bound is not checked for a ``clk_fe`` reset alone under fast input, because
  the FIFO may then be full and the reset marker waits for room.
* After the input has been sent, every expected beat must arrive and no
  further beat may follow.
* A watchdog fails the run when no beat enters or leaves for 1,000 frames
  (32,000 ``clk_core`` cycles at four lanes), and a time limit fails it at
  40 ms simulated (80 ms at two lanes).
* In the builds of ``make bench``, the RLS start monitor checks every RLS
  start and write-back (RLS start monitor below), and the bench script fails a
  run in which it judged no whole block.

The assertions in the RTL (same-address SRAM access, RLS resource conflicts,
the order of writes and reads in the RLS input queue, and the buffer region
checks) are active in every run, and any of them fails the run. Verilator
enables immediate assertions by default, so they also run in the sign-off
bench, whose build does not name ``--assert``.

RLS start monitor
~~~~~~~~~~~~~~~~~

The RLS engine's starts and write-backs leave no trace at the ports, because
an extra start that writes nothing changes no output. The monitor therefore
watches the pins of the covariance SRAM (``u_mem_covariance``) inside the
design. This is the one place where the testbench probes the design by
hierarchical name. The probe module in tb/rls_start_probe.sv is bound into the
SRAM wrapper, selects the instance whose path holds ``u_mem_covariance``, and
at every rising edge of the ungated clock with the frame hold open hands the
two port selects and addresses to the testbench. Each port's clock pulses
only when the port is selected, so the macro's own pins no longer mark the
active cycles, and the monitor runs on the RTL only. It reports through the testbench's own error path, so a fault ends the run with
``BENCH FAIL`` and not with an assertion.

The monitor restarts at every fall of ``rst_core_n``. It takes the sweep as
the run of covariance writes that follows, one per active cycle for a whole
block, and counts block T = 0 from the next active cycle. Against the
specification (section RLS update) it then checks:

* in every block exactly 12 starts, one P11 read each
* update ``i`` reads ``P11``, ``P22``, ``Re P12`` and ``Im P12`` of its pair in
  four consecutive active cycles from the first covariance read of the block
  plus ``i`` start separations, and no covariance read falls anywhere else
* update ``i`` of block T serves slot ``i mod 3`` and subband
  ``k = 4 (i div 3) + (T - 2) mod 4``, so ``k mod 4`` is the group of the
  data block ``m = T - 2``
* every covariance write-back belongs to the latest update of its pair and
  falls 27 to 30 cycles after its read of ``P11`` (the reservation table),
  so the update takes 31 cycles from its covariance read to its last
  write-back, within the 36 of the specification

Each run prints ``RLS starts:`` with the blocks and write-backs checked and
the longest update, and ``FIGURE rls_update_cycles 31`` where write-backs
occurred (none do in the tone and latency runs, which hold adaptation). The
monitor checks the slot, which holds the adapted channel
``(ref + 1 + s) mod 4``, and does not follow the reference select.

The sign-off design check fails a bench that reaches inside the design, so the
probe is not part of the sign-off bench, and the sign-off gate-level and
mutant runs do not carry the monitor. ``make bench-test`` shows the monitor
failing. It patches a copy of the RTL with the mutant "RLS last-quarter test
at 0" (a thirteenth start in each block), builds it without the RTL
assertions, as the sign-off mutant runs do, and requires the workload run to
fail with ``covariance read of slot 0 subband 3 part 0, where no update
reads`` in block 1 at both lane counts. Without the monitor the same
build passes every run. CI runs ``make bench-test``.

Runs
----

============================  ==============  =======  =======  =====================================================
run                           case            input    output   checks
============================  ==============  =======  =======  =====================================================
``workload``                  workload        fast     ready    whole case against the model, throughput figures
``paced``                     paced           frame    ready    whole case against the model with a hold at almost
                                                                every frame boundary
``resets``                    reset_fe,       frame    ready    a reset in test mode, then 60 resets of minimum
                              reset_core                        length in mid-traffic, every later beat compared
``adaptation``                adaptation      fast     ready    6,000 sets of adaptation and three readbacks
``tone``                      tone            fast     ready    model output, and every channel against its input
                                                                delayed by the latency
``latency``                   tone            fast     ready    pulses at every block position on all four channels
``first_outputs``             reset_partial,  fast     pattern  output after power-on with part of the prototype,
                              workload                          first 200 sets after three core resets in
                                                                mid-traffic, and part of the prototype after a
                                                                reset that follows a whole one
``first_outputs``, zeros      reset_partial,  fast     pattern  the same from zeros, with the core reset low from
                              workload                          the first instant
``backpressure``              workload        fast     pattern  whole case against the model under backpressure
``zeros``                     zeros,          fast     ready    2,400 zero sets between adapted data, then a
                              reset_fe                          ``clk_fe`` reset in mid-adaptation
``config``                    config          random   ready    every packet, malformed packets, out-of-order tags
                                                                and seven readbacks
``rls_range``                 rls_range       fast     pattern  RLS updates over a wide range of alpha and lambda,
                                                                133 readbacks under backpressure
============================  ==============  =======  =======  =====================================================

The table below names what each run covers in the interface specification
(Interface), the specification (Specification) and the design review.

=================  ============================================================
run                covers
=================  ============================================================
``workload``       Interface, Throughput and latency: one sample set per 32
                   cycles. It is also the workload for power.
``paced``          Design review: the frame hold that lost the SRAM read in
                   flight. Interface, Throughput and latency: a slow input
                   changes no output value.
``resets``         Interface, Resets, and the requirement to test each reset
                   alone and both together at its minimum length, from a
                   random start, in mid-traffic, in each cycle of a transfer
                   between the clocks, with an access in the first cycle
                   after the recovery. Design review: the FIFO pointer race
                   and ready lag, the ``clk_fe`` reset reaching the core
                   side, and a reset in the middle of a sample set.
``adaptation``     Specification, RLS update. Design review: the RLS
                   reservation table (with the RTL's conflict assertions),
                   the input queue at start separations 21 and 25 (with the
                   RTL's queue assertions, which every run checks at both
                   lane counts) and the reference change by slot.
``tone``           Specification, Synthesis bank. Design review: the synthesis
                   bank that did not invert the analysis bank.
``latency``        Interface, Throughput and latency: equal latency on all
                   four outputs.
``first_outputs``  Design review: the initialization sweep that left the FFT
                   buffers unwritten, and a reset in the middle of a sample
                   set. Interface, Configuration packets: the coefficients
                   are zero after a core reset, from a random start and after
                   a whole prototype. Interface, Resets: the core reset
                   alone at power-up. The run from zeros starts from a
                   state that the analysis FFT clears only if its clock
                   gate is open during reset.
``backpressure``   Design review: the output credit that ignored samples in
                   flight. Interface, Special cases: ``m_axis_tready`` low.
``zeros``          Design review: P growing without bound under zero input.
``config``         Interface, Configuration packets, Weight readback and
                   Special cases.
``rls_range``      Specification, RLS update: alpha from 0.81 to about 4,
                   the reciprocal's first quotient bit, and delta above
                   2^17. Interface, Special cases: ``m_axis_tready`` low
                   during a readback packet.
=================  ============================================================

Workload
~~~~~~~~

The workload run sends the workload case as fast as the input takes it with
the output always ready. Over the output sets from a quarter of the run to
its end it measures the ``clk_core`` cycles between successive channel 0
samples and prints them with the number of lanes built::

   FIGURE sample_cycles 32
   FIGURE lanes 4
   FIGURE steady_from_ns ...
   FIGURE steady_to_ns ...

At two lanes the first two lines read 64 and 2. The product of the first two
is the throughput figure that the sign-off goal bounds at 128. The last two
mark the steady window for a power estimate. The run fails unless every
output set in that window follows the one before by exactly one frame.

Paced
~~~~~

The paced run prints how far apart its output sets are, which shows the holds
between frames from the ports. About 93% of the boundaries are held, for 2 to
6 cycles. No hold of a single cycle has been seen at the output, so a hold of
one cycle is not shown to be covered. The run fails if fewer than
three quarters of the boundaries are held, because the case would then no
longer test the hold.

Tone
~~~~

Besides the comparison with the model, the tone run checks on every channel
that the output equals the input delayed by ``LATENCY`` (161) sets to better
than -55 dB (the model gives about -65 dB), and that the phase step between
successive outputs gives the frequency that case.txt names to within 1e-4
cycles per sample.

Latency
~~~~~~~

The latency run builds its own input: the prototype and the adaptation hold of
the tone case, then eight pulses of (20000, -12000) on all four channels, 41
sets apart so that they fall on every position of a block, and zeros after
them. With adaptation held and the weights at (1, 0), the four outputs must be
equal in every set, and each pulse must come out ``LATENCY`` sets later within
20 LSB of its value. The latency in sets does not depend on the lane count, so
the run checks the same 161 sets at two lanes. The model writes no vectors for
this run, so the checks are these properties and not a comparison with the
model.

Resets
~~~~~~

The run starts from random register and SRAM contents with a reset of both
domains at the minimum length. It then asserts both reset pins with
``test_mode`` at 1, where the synchronizers pass the pins through, and checks
that ``s_axis_tready`` and ``m_axis_tvalid`` are low 1 ns later. ``test_mode``
returns to 0 while the pins are still low, and an ordinary release follows.

Each repetition starts from a quiet reset of both domains and sends a case
until one chosen beat has been accepted. After a chosen time the reset is
asserted for its minimum length, and from the release on the first beat of
the continuation is offered, so it is taken in the first ``clk_fe`` cycle in
which ``s_axis_tready`` is high. The 60 repetitions take the three kinds in
turn:

==============  ==========  ==========================  ==========================
kind            case        input during the reset      output after the reset
==============  ==========  ==========================  ==========================
``clk_fe``      reset_fe    withdrawn, offered again    continuation for K sets
                            at the release              received, in
                                                        output_after_K<K>.hex
core            reset_core  offered throughout          output_after.hex from the
                                                        zero state
both            reset_core  withdrawn, offered again    output_after.hex from the
                            at the last release         zero state
==============  ==========  ==========================  ==========================

Both resets come together, with ``rst_core_n`` first, or with ``rst_fe_n``
first, in turn. The time from the acceptance of the chosen beat to the
assertion steps by half a ``clk_core`` cycle from 0.15 to 9.65 cycles, so each
kind meets the beat at every stage of its crossing, from the input register
through the FIFO and the pointer synchronizers to the set assembly. The
pulse may start up to a few tenths of a nanosecond later to keep its edges
clear of the clocks, and the run prints the time it actually used. The chosen
beat moves over the four channels of a set and over several sets, and the
phase of ``clk_fe`` changes between repetitions. Every repetition prints the
recovery of ``s_axis_tready`` that it saw, for example ``259 clk_core edges
and then 3 clk_fe edges``.

After a core reset every output beat is compared with the model from the zero
state, including the readback packet of the continuation. A ``clk_fe`` reset
alone keeps the core state, so the output continues from the number K of sets
that reached the core. Only the beats accepted at the last two ``clk_fe``
edges before the reset may be lost, so K is the number of whole sets accepted,
or one less. The testbench records the output after the reset and accepts it
only if it equals, beat for beat, the model's continuation for one of those
two values, readback included. It prints the K that matched.

A ``clk_fe`` reset loses a whole set only when the last beat of that set has
just been accepted. With the input paced as here, a set whose channel 3 beat
was accepted up to 42 ns (1.6 ``clk_fe`` cycles) before the assertion was lost,
and none accepted 55 ns or more before it. This agrees with the interface
specification, by which the beat of the last ``clk_fe`` edge before the fall,
or the beats of the last two edges, can be lost. Either way at most one whole
set is lost, which is what the testbench allows.

At power-on a register whose asynchronous reset input starts low is cleared in
simulation only at its first clock edge in reset, which comes after the
release of a 5 ns pulse. The port checks of a run therefore start two
``clk_fe`` edges after its first release, when the synchronizers have held
every register in reset for at least one edge.

First outputs
~~~~~~~~~~~~~

The store of prototype coefficients has no reset, and the sweep clears it. The
first_outputs run starts from random contents with ``rst_core_n`` alone at
the minimum length, as the interface specification allows at power-up, and
then sends the continuation of the reset_partial case. That stream loads only
the even taps 0 to 62 of the default prototype, one packet each, so the other
96 taps must be zero for the output to match the model. The run then checks the first 200 output sets
of the workload case after a quiet reset and after three resets in
mid-traffic (core, both, core). Last, it sends the reset_partial case itself,
which loads a prototype of full-scale taps and drives the input at full
scale, so that the first butterflies of the analysis FFT saturate, resets the
core after 100 sets and again loads only those 32 taps. A sweep that left
one of the other taps at its old value, or at a word of the input FIFO, shows
in the output.

RLS range
~~~~~~~~~

The rls_range run sends 3,240 sets of tones placed in the subbands, in five
segments with lambda at 0.99, 0.81, 0.9, 0.81 and 0.99. The reference tones
are weak or strong against those of the adapted channels, and the last three
segments start with a restart, so the updates see alpha from just above lambda
to about 4.3, P at its initial value and well below it, and at lambda = 0.81 a
delta above 2^17. Most updates have alpha at or below 1.0, where the
reciprocal's first quotient bit is set. A change of one in the reciprocal
changes the gain in only a small share of such updates, so the case has
about 4,000 of them and reads a channel back every third block (133 packets),
which shows the weights after every few updates.

The output follows the backpressure pattern, so readback packets are held on
the port at their header and inside. The readback requests are three blocks
apart, which leaves the packet of one request at least 16 frames to leave
before the next is due, so the model's rule that the buffer is empty when a
request is first eligible holds under the pattern. The run prints how many
packets met a low ``m_axis_tready``, and fails if fewer than 8 did or no
header did.

Run times
---------

The sign-off command runs the testbench many times, for the gate-level
netlists and the mutants, so the twelve runs are held to well under 40 s
together. The times below are the wall times that ``make bench`` printed at
``LANES`` = 4, with the RLS start monitor, and vary by up to a factor of two
with the load on the machine:

============================  ==========
run                           time
============================  ==========
``workload``                  0.1 s
``paced``                     below 0.1 s
``resets``                    2.9 s
``adaptation``                0.7 s
``tone``                      0.1 s
``latency``                   0.1 s
``first_outputs``             0.3 s
``first_outputs``, zeros      0.3 s
``backpressure``              0.1 s
``zeros``                     0.6 s
``config``                    0.1 s
``rls_range``                 0.5 s
total                         5.9 s
============================  ==========

At two lanes, the lane count of record, every run simulates about twice the
time, because a frame is twice as long, and the twelve runs took 10 s
together. The build takes about 20 s at either lane count.

Coverage and mutants
--------------------

Release 1.5's release run (run 82, commit 44fbf47) measured, as release
1.4's (run 61) did, 99.0% of the lines (1,178 of 1,190) and 97.7% of the
branches (549 of 562) for the design
of record and for the compact outline, whose design file holds the same
sources and bench, and 99.7% (1,188 of 1,192) and 98.9% (554 of 560) for the
four-lane speed grade, each with mutants 29 of 30 and 17 of 20. The spare
cells change no source. The rehearsal's sign-off (run 81) measured its patched
sources with the locked bench alone, which never sets the stamp; the stamp's
own testbench covers it (eco/rehearsal). In CI the
compact block's sign-off leaves bench, coverage and mutants to the design of
record's run, and does so only when ``make design-same`` has shown in the same
run that the two design files hold the same sources, defines and bench. The RLS
queue assertions added lines that the two-lane runs leave partly unreached,
as the reservation-table check below. The paragraphs that follow give the
earlier runs and the points left.

With all twelve runs the sign-off coverage check reaches 99.1% of the RTL's
lines (1,079 of 1,089) and 98.4% of its branches (496 of 504) at ``LANES`` =
2, the lane count of record, in the sign-off run of the lock, design, bench,
coverage and mutants groups on commit 2c0f375. The run from seed 53 that the
run from zeros replaced also reached the select of ``readback_waiting`` in the
sequencer, through its random start before the reset and not through any
input. Eight lines and
five branches of those left are the RLS engine's check of its reservation
table, which at two lanes never enters its loop, because the starts are 42
and 50 cycles apart and an update lasts 31. At four lanes the same run gave
99.8% of the lines and 99.4% of the branches at commit 499b4ea. No input can
reach the other points that are left:

==================================  ================================================
point                               why no input reaches it
==================================  ================================================
negative butterfly saturation       Each of the four terms is at least -32768, and
                                    a negated term at least -32767, so the rounded
                                    sum over 4 never falls below -32768. The
                                    positive side saturates in the first_outputs
                                    run.
sequencer decision without start    ``set_ready`` falls only at a frame start, and
                                    the frame credit only falls when a frame
                                    starts, so the start condition cannot drop
                                    between the cycle that raises
                                    ``frame_active`` and the decision.
sequencer ``readback_waiting``      A request is due 16 frames after the packet
                                    before it was complete. The packet leaves
                                    ahead of any sample beat once the current set
                                    is out, and frames stop when the output
                                    stalls, so the buffer is always empty when a
                                    request is due.
==================================  ================================================

Of the mutants that the sign-off check draws, 29 of 30 over all modules and
17 of 20 in control logic are caught (96.7% and 85%, against bars of 85% and
70%), in the same sign-off run at two lanes. The RLS start monitor, which
catches the last survivor below, is not part of the sign-off bench.

The analysis FFT's clock enable with its reset term stuck at 0 is caught by
the first_outputs run from zeros alone. The FFT counters have an asynchronous
reset, which a simulation applies only at a falling edge of the core reset or
at a clock edge while it is low. The mutant therefore shows only when the
core reset is low from the first instant and the FFT's clock gate passes no
edge before the release. Sign-off's mutant runs start every register at one
unless a run names another start. ``frame_run`` then starts at one, the gate
passes the first ``clk_core`` edge and the counters are cleared. No sequence
at the ports can avoid that, because whatever clears ``frame_run`` also clears
the counters. The run therefore starts from zeros. The reset synchronizer's
output, ``frame_run`` and the counters then start at 0, the FFT's region and
parity start away from their reset values (2 and odd), and the mutant's
output differs from the model within the first 100 output sets at every
seed. The run replaced a first_outputs run from a random start at seed 53,
which gave that state by chance.

``make bench-test`` shows the catch on a copy of the RTL with the mutant,
built without assertions as in sign-off's mutant runs. With every other run
starting from all ones, as sign-off starts them, the run from zeros fails at
seeds 1 to 5, and the design passes it at the same seeds. Both hold at both
lane counts. Of the other eleven runs, none caught the mutant from that
start at seed 1 at two lanes.

These survive:

==================================  ================================================
mutant                              reason
==================================  ================================================
equalizer read enable at 1          The extra read in step 3 of a pair fetches word
                                    3, which no step uses, and only the sweep
                                    writes word 3, so no read meets a write.
readback send flag at 0             While a packet is being sent, the readback
                                    buffer stays full and no sample beat can set
                                    ``mid_set``, so ``readback_full`` alone keeps
                                    the packet going.
RLS last-quarter test at 0          A thirteenth start, 21 cycles after the
                                    twelfth, falls in cycle 4 of the next block and
                                    is replaced by the first start in cycle 8
                                    before it writes anything. Its reads and
                                    operand load meet no resource of the update
                                    still running, so no port shows it. The RTL's
                                    own assertion on a start into a busy context
                                    catches it in every run, and the RLS start
                                    monitor of ``make bench`` in the workload,
                                    paced and adaptation runs, the ones tried.
                                    The sign-off check leaves assertions out, and
                                    its bench must not reach inside the design.
                                    ``make bench-test`` shows the monitor failing
                                    on it.
sweep condition of tap 87 at 0      It only lets a coefficient write win over the
                                    sweep's clear, and the decoder takes no control
                                    beat during the sweep.
==================================  ================================================

Readback during an input stall
------------------------------

Release 1.1 answers a weight readback while the input is stalled (interface
specification, section Readback during an input stall). In release 1.1 its
runs were the ECO's test patch, which make applied to a copy of the sources
together with the RTL patch; from release 1.2 on both patches stand in the
sources, and ``make bench`` runs the stall runs with the others, at two and at
four lanes in CI. In release 1.1's commits the test patch was also applied
alone to release 1.0's RTL, where every stall run failed with a readback
packet that differed from the model's, at both lane counts; that check needs
release 1.0's RTL and is not run on later commits.

Sign-off takes at most twelve runs from a design file. The eight stall runs
therefore follow the first_outputs run from zeros in the same simulation
(``+stalls``), after its own checks, and each of them can also be started
alone with ``+test=NAME``.

Stimulus
~~~~~~~~

Each stall run plays a stall case of tests/cases from a quiet reset, with the
input paced at the frame rate, so that no set waits when a pause begins. At
each pause of the case the input stops after the beat before it, and that
beat is offered again after a quiet time counted from the acceptance:

==========  =====================================  ==================  ==================
pause       quiet time, ``clk_core`` cycles        ``LANES`` = 2       ``LANES`` = 4
==========  =====================================  ==================  ==================
short       N - 16                                 1,008               1,008
long        N + frame + 16, plus the case's extra  1,104 (+ 160)       1,072 (+ 160)
resume      N + 16, plus the case's extra          1,040 to 1,068      1,040 to 1,068
==========  =====================================  ==================  ==================

N is the stall time of 1,024 cycles. The margin of 16 cycles covers the
crossing of a beat to the core, the two-step frame decision and the alignment
of the driver to ``clk_fe``, so every pause lies clear of the window in which
either answer is allowed. A long pause adds a frame, because a request sent
just after a set is decoded only when that set's frame has ended, and most
long pauses add 160 cycles more, so that the stall packets leave before the
input comes back. A resume pause suits only a request that was unanswered
before the last set, whose stall time starts with that set's frame. The long pauses
of the quiet case add nothing, so that they lie just beyond the stall time.

Runs
~~~~

======================  ==============  ======  ===============================================
run                     case            output  checks
======================  ==============  ======  ===============================================
``stall_boundary``      stall_boundary  ready   stalls at block boundaries with a request
                                                taken at the last block start and one taken a
                                                block earlier (``frames`` = 0), then a normal
                                                packet
``stall_split``         stall_split     ready   stalls inside the blocks that serve a request,
                                                after frame 1 (update 2 split at two lanes) and
                                                frame 6 (update 9 split at four lanes), with
                                                the traffic going on after each
``stall_done``          stall_done      ready   stalls at the boundary where a packet has just
                                                completed, with a second request decoded in
                                                that block: exactly one packet for each
``stall_pending``       stall_pending   ready   stalls inside blocks with a request just
                                                decoded, one taken at this block's start and
                                                one taken at the block start before
``stall_two``           stall_two       ready   a request for channel 3 that arrives while the
                                                one for channel 1 is pending and is ignored, a
                                                stall that answers channel 1, and a later
                                                stall with a second request that arrives
                                                during the stall read of the first
``stall_backpressure``  stall_pending   held    the stalls of stall_pending with
                                                ``m_axis_tready`` low from halfway through each
                                                pause until 300 cycles after the stall time,
                                                so that every stall packet waits at its header
``stall_resume``        stall_resume    ready   eight stalls of a request in service, the input
                                                back 4 cycles later at each, so that sets
                                                reach the core during the stall read and after
                                                it
``stall_quiet``         stall_quiet     ready   quiet times just short of the stall time (the
                                                normal packet follows) and just beyond it
======================  ==============  ======  ===============================================

Every stall run compares every sample beat before and after the stalls, and
every readback packet, with the model's output at the run's lane count, so
each request must give exactly one packet, of the right kind, and no packet
may come unrequested. Besides that, a run fails if a pause was not reached, if
the number of stall packets differs from the case's, or, in the
backpressure run, if a stall packet did not wait at its header. A collision
of the stall read with a resumed frame would change the stall packet or a
later sample beat. The RTL's assertions are active in the runs of ``make
bench``.

With the RTL patch as first written, a whole set waited during the stall read
in four of the eight stalls of the resume run at either lane count (14, 10, 6
and 2 cycles at two lanes), which was seen with a print in a scratch copy of
the stall reader and not from the ports.

Packet times
~~~~~~~~~~~~

Each stall packet is timed from the last input beat before its pause to its
``tlast``, or from the ``tlast`` of the stall packet before it where no sample
beat came in between. Only packets with the output ready and no sample beat
arriving before them count, as the interface specification bounds them. The
runs print the longest of each:

=====================================  ==============  ==============
figure                                 ``LANES`` = 2   ``LANES`` = 4
=====================================  ==============  ==============
``stall_first_packet_cycles``          1,167           1,135
``stall_next_packet_cycles``           69              69
=====================================  ==============  ==============

The figures come from the ECO's bench runs (``make eco-bench`` in release
1.1's commits) at both lane counts with the test patch of commit 93170f7 and the RTL patch as first written. The longest first
packet answers a request sent just after a set, which is decoded only after
that set's frame. The bounds N + B and B2 are not yet in the testbench, so the
figures are printed and not checked.

Release 1.0
~~~~~~~~~~~

On release 1.0's RTL every stall run fails at its first stall, because the
request is answered only by a normal packet once the traffic is back. At two
lanes the first failing lines were:

======================  ================================================================
run                     first failing line
======================  ================================================================
``stall_boundary``      readback_lanes2.hex beat 0 (packet 0, beat 0): expected 06810013,
                        got 06010015
``stall_split``         readback_lanes2.hex beat 0 (packet 0, beat 0): expected 068b0017,
                        got 06030017
``stall_done``          readback_lanes2.hex beat 33 (packet 1, beat 0): expected 06810017,
                        got 0601001a
``stall_pending``       readback_lanes2.hex beat 0 (packet 0, beat 0): expected 068d0013,
                        got 06010016
``stall_two``           readback_lanes2.hex beat 0 (packet 0, beat 0): expected 06890014,
                        got 06010016
``stall_backpressure``  readback_lanes2.hex beat 0 (packet 0, beat 0): expected 068d0013,
                        got 06010016
``stall_resume``        readback_lanes2.hex beat 0 (packet 0, beat 0): expected 06850014,
                        got 06010014
``stall_quiet``         readback_lanes2.hex beat 33 (packet 1, beat 0): expected 069a001a,
                        got 0602001d
======================  ================================================================

At four lanes the same lines name readback_lanes4.hex with the same headers.
In stall_done and stall_quiet the first packet, a normal one, still matches.
With the test patch alone the eleven other runs pass on release 1.0's RTL at
two lanes.

Clock gates
-----------

Release 1.2 clocks every SRAM port, the output queue's entries and readback
buffer and the input FIFO's storage through gates on their selects and loads
(specification, section Clock gates). A gate that closes when it must open
loses a write, a read or a load, and the outputs show it. A gate that opens
too often only adds clock edges to a port or register that holds through
them, so no output changes and only power rises, which the sign-off power
goal bounds (88 mW on the workload run). For that case the RTL asserts that
every macro clock edge comes with its port select, that no macro clock runs
in its unit's frame hold outside a stall read, and that each bank gate passes
an edge only on its load.

The mutant targets plant one enable change at a time in a copy of the RTL
and build it without the RLS start probe. ``make bench-gate-test`` builds
without assertions, as sign-off's mutant runs do, and ``make
bench-gate-assert-test`` builds with them and requires the mutant's own
assertion in the failing log. Each figure below names the make target that
gave it, run at ``LANES`` = 2 unless the table says otherwise.

=================================  ==============================================  =======================
test                               what it shows                                   result
=================================  ==============================================  =======================
``make bench-capture-test``        the equalizer unit bench fails on a weights     6 of 6 capture runs
                                   capture register clocked by the read port gate  fail, as required
``make bench-gate-test``           the testbench alone fails on each mutant that   5 of 7 caught, 2 listed
                                   closes a gate                                   survivors
``make bench-gate-test``           the mutants that open a gate, testbench alone   4 of 4 survive, listed
``make bench-gate-assert-test``    the same mutants with the RTL assertions        3 of 4 caught, 1 listed
                                                                                   survivor
``make bench``                     the design with the assertions, both lane       12 of 12 runs pass at
                                   counts                                          2 and at 4 lanes
``make unit``                      the unit benches, with the gate mutants of the  equalizer 43 of 43,
                                   control benches                                 control 20 of 20, banks
                                                                                   16 of 16, FFT all pass
``make check-scan``                every chain of the placed netlist, with its 28  8 of 8 chains,
                                   gates on ``scan_en``, shifts end to end         9,714 flops
``make check-four-state``          no control output unknown after reset, on the   0 unknown in 2,368
                                   RTL                                             ``clk_core`` cycles
``make check-four-state-netlist``  the same on the placed netlist with the kit's   0 unknown in 2,368
                                   cell models and the gate cell's model           ``clk_core`` cycles
=================================  ==============================================  =======================

The mutants that close a gate:

=============================================  ===============================  ============================
mutant                                         runs                             result
=============================================  ===============================  ============================
weights read gate without the stall term       stall run from zeros             caught
analysis FFT write gate on the transform's     first_outputs from a random      caught by first_outputs
run, so the sweep's writes are lost            start, workload
every write gate on its select delayed one     workload                         caught
cycle
every read gate on its select delayed one      workload                         caught
cycle
readback buffer gate without the stall         stall run from zeros, workload   caught by the stall run
reader's word
output queue gate on the frame flag of the     all twelve                       survives, caught by the
same cycle instead of the cycle before                                          output queue unit bench
input FIFO storage gate without the reset      all twelve                       survives, caught by the
marker's write                                                                  input FIFO unit bench
=============================================  ===============================  ============================

The output queue mutant differs from the design only when a final sample
arrives in the cycle after a frame's last active cycle, and no run of the
testbench delivers one there. The FIFO mutant leaves an older word in the
marker's slot, and no ``clk_fe`` reset of the testbench makes that word change
an output. The unit benches drive samples and resets at random cycles, and
both fail on their data checks, built without assertions. A hold term taken
as ``frame_run`` alone, without the reset term, was not planted. The sweep
runs with ``frame_run`` high, so that term passes edges only while the core
reset is low, and whether such a mutant changes an output was not tried.

The mutants that open a gate:

=============================================  ===============  =========================================
mutant                                         testbench alone  with the RTL assertions
=============================================  ===============  =========================================
analysis FFT read gate without the frame-hold  survives         caught, FFT memory clocked in a frame
term                                                            hold
every read gate without its select term        survives         caught, read clock edge without the read
                                                                select
output queue gate without the frame term of    survives         survives, caught by the output queue unit
the take                                                        bench's assertion
input FIFO storage gate on a pending marker    survives         caught, storage clock edge without a
not yet written                                                 write
=============================================  ===============  =========================================

The four survivors of the testbench alone stay listed as sign-off survivors,
because a gate that opens too often changes only power. The output queue
mutant also survives the assertions, because a final sample never stands
through a frame hold in the design, so the gate opens in the same cycles as
the take.

Channel hold (release 1.6)
--------------------------

The channel hold is tested by its own testbench, ``eco/channel_hold/channel_hold_tb.sv``,
written from the interface specification (section Channel hold) and not from
the patch. It plays nine cases that the reference model writes
(``eco/channel_hold/generate_vectors.py``), compares every output sample beat
and readback packet with them, and checks on its own, from the input stream
alone, which pairs are held in which data block, that a held channel's
readback weights stay equal from block to block, that a channel held since a
restart reads unity weights, and that a core reset clears the bits (each case
is also played with a core reset inside its first hold).

===================  ==============================================================
case                 what it holds
===================  ==============================================================
hold_one             channel 2 held while a tone is on its input, then released
hold_reference       the reference's own bit with a tone on the reference (H2)
hold_all             every adapted channel held, then released one at a time
reference_change     a held channel across a change of reference
restart_held         a restart while a channel is held
with_hold            every combination with the hold setting
boundary_before      the beat just before the channel 3 beat of set 8T (H5)
boundary_after       the beat just after it (H5)
multi_beat           multi-beat 0x08 packets, 0x07, bits above ``tdata[3:0]``
===================  ==============================================================

``eco/channel_hold/run_test.sh`` sees every case fail on the unchanged sources
(by a compare or a check, never by a build error or a time-out) and pass on
the patched ones, at two and four lanes. CI runs it. With
``--netlist`` it runs the cases on a patched netlist written from a routed
database; ``make signoff`` runs it on each revision. Each revision's sign-off
configuration holds the testbench as an extra bench and four mutants of the
patch's lines as faults with the release bars (the started pair's channel from
the wrong slot, a setting stage dropped, an opcode bit wrong, and the
decoder's register without its core reset). Each mutant was seen to fail the
test at both lane counts before the sign-off runs. The model has 26 tests of
its own for the setting, each of which was seen to fail on a planted fault.

Stall readback mend (release 1.7)
---------------------------------

The mend is tested by its own testbench, ``eco/stall_readback/stall_readback_tb.sv``,
written from the interface specification (section Readback during an input
stall) with no model vectors. Every case starts from a core reset and a
prototype, sends sets one per frame and 8 cycles, and checks every readback
packet's exact header, 33 beats with ``tlast`` on the last alone, a
contiguous ``m_axis_tvalid``, ``tuser`` and its place between sample sets,
unity weights for the reference channel, and that no further packet leaves in
a quiet time at the end.

====================  =================================================================
case                  what it holds
====================  =================================================================
ignored_in_stall      a request for channel 2 while the one for channel 1 is pending,
                      then the input stops: one stall packet, header 0x06810013,
                      within N + FRAME + 80 cycles of the last input beat
ignored_in_wait       a request while another is held by a block start during the
                      wait, and a third request during the first stall packet with
                      two unanswered: no packet for the ignored ones, the second
                      packet at most 69 cycles after the first
ignored_flowing       the requests of ignored_in_stall with sets going on: one normal
                      packet, header 0x06010015
marker_wait           a front-end reset 100, 500 or 900 cycles after the request, low
                      for 5, 25 or 45 ns, every channel: the stall packet within
                      N + FRAME + 80 cycles of the request
marker_stall          six front-end resets during a lasting stall, each followed by a
                      request: each packet within FRAME + 80 cycles of its request
====================  =================================================================

The bound of marker_stall is the testbench's own reading of "with no new wait
of N cycles", the read and send time with a frame's margin. ``eco/stall_readback/run_test.sh``
sees every case but ignored_flowing fail on the sources with the channel hold
alone, on the packet count or the bound, and every case pass on the mended
sources, at two and four lanes. ignored_flowing passes on both, since the
release 1.6 sequencer already dropped the request while sets came. The other
checks are seen to fail on a copy of the mended sources with the stall time,
a header field, the weights, ``m_axis_tvalid``, ``tuser`` and a sample
``tlast`` broken. The test then runs the locked testbench on the sources with
both changes, 12 of 12 at each lane count. CI runs it, and with ``--netlist``
``make signoff`` runs the cases on each revision's patched netlist. Each
revision's sign-off configuration holds the testbench as an extra bench and
four mutants of the patch as faults with the release bars (the decoder's
pending term dropped, the marker term dropped, the decoder's pending input
tied low, the control bit read for the last bit), each seen to fail the test
at two lanes.

What is not covered
-------------------

* The scan ports are held at 0. Scan shift is checked by its own simulation.
  ``test_mode`` is raised once, with both reset pins low.
* The latency run checks properties, not model vectors.
* The latency in cycles from the ``frame_start`` of a set to its output beats
  (5,160 + 4 c at four lanes) is not checked, because ``frame_start`` is not
  seen at the ports. The latency in sets is checked at both lane counts.
* A readback request that finds the readback buffer full cannot be produced
  from the ports (see Coverage and mutants), so the model's rule that the
  buffer is empty when a request is first eligible holds in every run.
* Verilator simulates two states, so the checks for unknown values act only
  in a four-state simulator and in the sign-off gate simulation from random
  starts.
* The locked testbench prints the bounds on the stall packets and does not
  check them (Packet times). The mend's testbench checks them in its cases.
* A request during a stall while an earlier request is still pending is sent
  only by the mend's testbench (ignored_in_wait), with no model vectors. The
  RTL ignores such a request, but the model answers every request sent during
  a stall, so the two would differ there.
* That a stall read and a resumed frame overlap is seen only in a scratch
  copy of the RTL, not from the ports, and depends on the RTL's read timing.
* The channel hold cases run at full input rate with ``m_axis_tready`` high:
  no pacing, backpressure, front-end reset or stall is combined with a hold.
  The front-end marker that closes an open 0x08 packet is covered by a model
  test alone.
* No channel hold case reads back the reference channel, and the check that
  a span of adapting blocks changes its weights is a heuristic, not a rule of
  the specification.

