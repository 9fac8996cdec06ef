Testbench test plan
===================

The top-level testbench ``subband_equalizer_tb`` in tb/subband_equalizer_tb.sv
instantiates the equalizer once, as ``dut``, and works only through its ports.
It feeds the input stream from the vectors that the reference model writes
into tests/cases, and compares every output sample beat and every readback
packet with the model's output, beat for beat. It was written from the
Subband channel equalizer interface and specification, not from the RTL.

Each run is chosen with a plusarg, and one build serves all of them. The
testbench reads its vectors relative to the current folder, so you run it from
the repository root.

Running the testbench
---------------------

Build the design with its simulation models and the testbench, then start one
run at a time::

   verilator --binary --timing --timescale 1ns/1ps -Wno-ZERODLY -Wno-LATCH -j 4 \
       --top-module subband_equalizer_tb --Mdir build/bench/obj -o bench \
       --x-initial unique --x-assign unique \
       rtl/*.sv tb/models/*.v tb/subband_equalizer_tb.sv
   build/bench/obj/bench +test=workload +period_ns=13.333

The two warnings that are switched off are expected: the testbench sets its
clock periods and reset times at run time, and the model of the clock-gate
cell holds a latch.

``+period_ns`` sets the ``clk_core`` period and is added last by the sign-off
command. The plusargs of the runs are those of the bench entry in design.json.
The resets and first_outputs runs also take ``+verilator+rand+reset+2``, so
that every register and SRAM word starts at a random value and the design must
reach its initial state through the reset and the sweep alone.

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
set and the resets run once before each repetition. ``scan_en``,
``test_mode`` and ``scan_in`` stay at 0.

The input driver offers the beats of the case in order and holds each beat
until ``s_axis_tready`` takes it. It changes its outputs at the falling edge
of ``clk_fe``, so no beat races the sampling edge. Three pacings are used:

==========  ===================================================================
pacing      input offered
==========  ===================================================================
fast        a beat in every ``clk_fe`` cycle that the input accepts
frame       a sample set every 16 to 18 ``clk_fe`` cycles, mostly 17, which is
            just slower than one frame of 32 ``clk_core`` cycles, so frames
            wait for input at almost every boundary
random      gaps of 0 to 6 ``clk_fe`` cycles before a quarter of the beats
==========  ===================================================================

``m_axis_tready`` is either held high or follows the backpressure pattern. The
pattern drops it for 1 to 9 cycles after every 32 cycles high, so that over
the run the drops fall on every cycle offset of a 32-cycle frame, and every
40th drop lasts 300 to 1,800 cycles, which fills the output queue, stops the
frames and fills the input FIFO.

Checks in every run
-------------------

Sample beats and readback packets are compared as two separate sequences, as
the interface specification (section Output stream) requires.

* Every sample beat is compared in ``tdata``, ``tuser`` and ``tlast`` with
  the next beat of the expected output, from the first beat after reset.
* Every readback beat is compared with the next beat of the expected readback
  packets. A packet must have 33 beats with ``tlast`` on the last, and must
  lie between two sample sets.
* ``m_axis_tvalid`` never falls, and the output beat never changes, while
  ``m_axis_tvalid`` is high and ``m_axis_tready`` is low.
* ``m_axis_tvalid`` is never unknown after reset, and no output beat taken has
  unknown bits. ``m_axis_tvalid`` is low during the core reset.
* ``s_axis_tready`` is low while either reset pin is asserted, is never
  unknown after reset, and stays low for the 256-cycle initialization sweep
  after the core reset is released. No input beat is taken during a reset.
* After the input has been sent, every expected beat must arrive and no
  further beat may follow.
* A watchdog fails the run when no beat enters or leaves for 30,000
  ``clk_core`` cycles, and a time limit fails it at 40 ms simulated.

The assertions in the RTL (same-address SRAM access, RLS resource conflicts
and the buffer region checks) are active in every run, and any of them fails
the run.

Runs
----

=================  ============  ===========  ===========  =====================================================
run                case          input        output       checks
=================  ============  ===========  ===========  =====================================================
``workload``       workload      fast         ready        whole case against the model, throughput figures
``paced``          paced         frame        ready        whole case against the model with a hold at almost
                                                           every frame boundary
``resets``         reset_fe,     frame        ready        60 resets in mid-traffic, every later beat compared
                   reset_core
``adaptation``     adaptation    fast         ready        6,000 sets of adaptation and three readbacks
``tone``           tone          fast         ready        model output, and every channel against its input
                                                           delayed by the latency
``latency``        tone          fast         ready        pulses at every block position on all four channels
``first_outputs``  workload      fast         pattern      first 200 output sets after power-on and after three
                                                           core resets in mid-traffic
``backpressure``   workload      fast         pattern      whole case against the model under backpressure
``zeros``          zeros,        fast         ready        2,400 zero sets between adapted data, then a
                   reset_fe                                ``clk_fe`` reset in mid-adaptation
``config``         config        random       ready        every packet, malformed packets, out-of-order tags
                                                           and seven readbacks
=================  ============  ===========  ===========  =====================================================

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
                   alone and both together in mid-traffic, in each cycle of a
                   transfer between the clocks, with an access in the first
                   cycle after the reset. Design review: the FIFO pointer race
                   and ready lag, the ``clk_fe`` reset reaching the core
                   side, and a reset in the middle of a sample set.
``adaptation``     Specification, RLS update. Design review: the RLS
                   reservation table (with the RTL's conflict assertions)
                   and the reference change by slot.
``tone``           Specification, Synthesis bank. Design review: the synthesis
                   bank that did not invert the analysis bank.
``latency``        Interface, Throughput and latency: equal latency on all
                   four outputs.
``first_outputs``  Design review: the initialization sweep that left the FFT
                   buffers unwritten, and a reset in the middle of a sample
                   set.
``backpressure``   Design review: the output credit that ignored samples in
                   flight. Interface, Special cases: ``m_axis_tready`` low.
``zeros``          Design review: P growing without bound under zero input.
``config``         Interface, Configuration packets, Weight readback and
                   Special cases.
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

The product of the first two is the throughput figure that the sign-off goal
bounds at 128. The last two mark the steady window for a power estimate.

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
20 LSB of its value. The model writes no vectors for this run, so the checks
are these properties and not a comparison with the model.

Resets
~~~~~~

Each repetition starts from a quiet reset of both domains and sends a case
until one chosen beat has been accepted. After a chosen time the reset is
asserted for its minimum length, and in the first ``clk_fe`` cycle after the
release the first beat of the continuation is already offered. The 60
repetitions take the three kinds in turn:

==============  ==========  ==========================  ==========================
kind            case        input during the reset      output after the reset
==============  ==========  ==========================  ==========================
``clk_fe``      reset_fe    withdrawn, offered again    continuation for K sets
                            at the release              received, in
                                                        output_after_K<K>.hex
core            reset_core  offered throughout          output_after.hex from the
                                                        zero state
both            reset_core  withdrawn, offered again    output_after.hex from the
                            at the release              zero state
==============  ==========  ==========================  ==========================

The time from the acceptance of the chosen beat to the assertion steps by half
a ``clk_core`` cycle from 0.15 to 9.65 cycles, so each kind meets the beat at
every stage of its crossing, from the input register through the FIFO and the
pointer synchronizers to the set assembly. The chosen beat moves over the four
channels of a set and over several sets, and the phase of ``clk_fe`` changes
between repetitions.

After a core reset every output beat is compared with the model from the zero
state, including the readback packet of the continuation. A ``clk_fe`` reset
alone keeps the core state, so the output continues from the number K of sets
that reached the core. Only the beat accepted in the last ``clk_fe`` cycle
before the reset may be lost, so K is the number of whole sets accepted, or
one less. The testbench records the output after the reset and accepts it only
if it equals, beat for beat, the model's continuation for one of those two
values, readback included. It prints the K that matched.

A ``clk_fe`` reset loses a whole set only when the last beat of that set has
just been accepted. With the input paced as here, a set whose channel 3 beat
was accepted up to 42 ns (1.6 ``clk_fe`` cycles) before the assertion was lost,
and none accepted 55 ns or more before it. The interface specification speaks
of the beat accepted in the last ``clk_fe`` cycle. The testbench allows at most
one whole set to be lost, which holds under either reading.

Reset lengths
~~~~~~~~~~~~~

The interface specification does not yet give the minimum reset lengths.
Until it does, every reset is held for four ``clk_fe`` cycles (106.7 ns),
alone and together.

Run times
---------

The sign-off command runs the testbench many times, for the gate-level
netlists and the mutants, so the ten runs are held to well under 40 s of CPU
time together. The times below were measured with the build command above and
vary by up to a factor of two with the load on the machine:

=================  ==========
run                CPU time
=================  ==========
``workload``       0.09 s
``paced``          0.07 s
``resets``         2.4 s
``adaptation``     0.6 s
``tone``           0.05 s
``latency``        0.1 s
``first_outputs``  0.2 s
``backpressure``   0.12 s
``zeros``          0.5 s
``config``         0.07 s
total              4.2 s
=================  ==========

What is not covered
-------------------

* The scan ports are held at 0. Scan shift is checked by its own simulation.
* Readback under output backpressure is not compared, because the model
  assumes that the readback buffer is empty when a request is first eligible.
  The backpressure run uses a case without readback.
* The latency run checks properties, not model vectors.
* Verilator simulates two states, so the checks for unknown values act only
  in a four-state simulator and in the sign-off gate simulation from random
  starts.
