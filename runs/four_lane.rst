Four-lane speed grade
=====================

The four-lane speed grade is a second block built from the same sources with
``LANES`` = 4, at the frozen outline with the design of record's macro
placement, pins and supply feed points. Its design file sets the define
``EQUALIZER_LANES=4``, which the RTL top's ``LANES`` default reads, and its
build folder is ``build/four_lane``. The flow and its settings are those of
release 1.2; no report gave a reason to change them.

Lane selection (runs 50 and 52)
-------------------------------

The two-lane block was synthesized again with no parameter override (run 52).
Its netlist is byte-identical to release 1.2's, 40,383 cells, and its layout,
rebuilt with the flow's new folder variable, gives a routed DEF equal to run
48's. ``make record-def-check`` holds every later two-lane layout to that DEF
by its SHA-256, and was seen to fail on a changed checksum.

The first CI run of both blocks side by side failed in four-lane synthesis:

.. code-block:: text

   lanes: the netlist has a 8-bit block cycle counter, so LANES = 4; the design file's define gives 4, the build expects 2
   lanes: FAIL the netlist was built at LANES = 4, not at the design file's 4 and the build's 2

``make ci`` had exported ``LANES`` = 2, which the four-lane steps took from
the environment. This is the case of design review finding S1, and the check
caught it. ``LANES`` is no longer exported. ``make synth-lanes-test`` repeats
the case on purpose.

Sign-off's mutant, coverage and gate-level builds of the four-lane
configuration are made with ``-DEQUALIZER_LANES=4`` (their build command
files), every gate-level run prints ``FIGURE lanes 4`` and ``FIGURE
sample_cycles 32``, and the synthesized netlist has the 8-bit block cycle
counter of four lanes. Coverage is 99.8% of lines and 98.9% of branches, and
mutants 29 of 30 and 17 of 20, as at two lanes.

Trial layout (run 50)
---------------------

Synthesis with the settings of record gives 42,177 cells, 1,794 more than the
two-lane block and under the ceiling of 72,000. By unit, from the synthesis
that keeps the units whole (``make unit-cells``):

===================  ==========  ===========
unit                 two lanes   four lanes
===================  ==========  ===========
``u_equalizer``      13,253      13,179
``u_coefficients``   5,240       5,178
``u_analysis_fft``   4,427       4,078
``u_synthesis_fft``  4,526       4,232
``u_analysis``       2,314       3,398
``u_synthesis``      1,902       3,159
``u_output``         3,152       3,660
``u_input_fifo``     1,857       1,837
others               909         902
total                37,580      39,623
===================  ==========  ===========

The filter banks grow by their second lane pair (+2,341 cells) and the output
queue by 508; the two FFTs come out 643 cells smaller, which was not traced
further. Every gate of release 1.2 is kept: 28 in the RTL and 344 inferred.

The floorplan is the design of record's: die 2,663.86 x 1,670.08 um, the
same macro places and orientations, 87 port buffers and 160 inverter pairs at
the SRAM pins. The first global routes had 0 congested gcell edges, so the
congestion map shows nothing to mend, and utilization is 49.0% routed
(48.4% at two lanes). The layout met timing at every stage without a change:

===============  ==============  ==============  ================
stage            slow setup, ns  fast hold, ns   slow skew, ns
===============  ==============  ==============  ================
clock tree       -0.608          +0.022          0.247
repair           +0.865          +0.100          0.247
global route     +0.121          +0.047          0.330
routed, ECO      +1.080          +0.080          0.338
===============  ==============  ==============  ================

The 31 misses after the tree were mended by the repair stage, as at two
lanes. The filter banks' capture registers are placed by the same settings as
at two lanes, beside the ``dout1`` pins of both banks, and sign-off's slack
check found no miss on the SRAM read paths of either bank. Their timing rests
on the SRAM's typical-only model, so it is an estimate.

Sign-off (run 51)
-----------------

``signoff run signoff/subband_equalizer_four_lane.toml --record`` gave
SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults and
record with nothing to judge. Its figures are in runs/signoff.csv.

==========================================  ===================  ====================
figure                                      two lanes (run 48)   four lanes (run 51)
==========================================  ===================  ====================
``bench_sample_cycles`` x ``bench_lanes``   64 x 2               32 x 4
setup, func, slow corner                    +1.234 ns            +1.336 ns
hold, worst corner                          +0.088 ns            +0.077 ns
``clk_core`` skew, slow / typical / fast    0.449 / 0.256 /      0.354 / 0.195 /
                                            0.167 ns             0.129 ns
insertion delay, slow, mean                 4.29 ns              4.24 ns
synthesized / placed cells                  40,383 / 46,012      42,177 / 47,897
utilization, routed                         48.4%                49.0%
IR drop, worst rail                         0.23%                0.27%
power, workload run                         75.44 mW             91.68 mW
==========================================  ===================  ====================

The project's checks on the routed database passed: product rules 0, 0 and 0
with no mixed clock nets, skew within 0.6 ns at three corners, scan shift
through all 8 chains of the placed and the routed netlist (9,951 flops), the
four-state run, grid current density, and the RTL's RLS update at 31 cycles
against 36 with starts 21 and 25 cycles apart (``make check-rls``).

Power
-----

The plan expected 95 to 100 mW. The layout draws 91.68 mW, split by
``make power-split``:

==================================  ============  ============
part                                release 1.2   four lanes
==================================  ============  ============
SRAMs, fixed 5 mW each              40.00         40.00
SRAM clock pins                     6.75          13.10
flip-flops                          8.38          11.43
clock tree buffers and inverters    6.64          7.63
clock gates                         0.56          0.68
combinational logic                 13.11         18.83
total, mW                           75.44         91.68
==================================  ============  ============

By unit, the filter banks take most of the rise: ``u_synthesis`` 22.37 mW
and ``u_analysis`` 19.62 mW against 17.86 and 16.15, because both banks are
read in every cycle. The SRAM clock pins double as the plan expected, while
the combinational power rises by 44% rather than doubling, which puts the
total below the plan's estimate.

Release run (run 53)
--------------------

``make -j 2 signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.3`` from
a clean checkout of commit b378dbc built and signed off both blocks side by
side in 52 min 18 s. Both gave SIGNOFF PASS with the release bars, 30 checks
each, with record within 2% of runs 48 and 51. The figures repeat those runs
(setup +1.234 and +1.336 ns, hold +0.088 and +0.077 ns, 75.44 and 91.68 mW).
The project's checks passed on both routed databases, the hand-off views of
both passed their check and its must-fail cases, and the design of record's
routed DEF equals run 48's:

.. code-block:: text

   SIGNOFF PASS subband_equalizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS subband_equalizer_four_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   record-def-check: build/flow/eco/subband_equalizer.def equals release 1.2's routed DEF

Coverage moved with the RLS queue assertions, which added lines: 99.0% and
97.7% at two lanes, 99.7% and 98.9% at four.

Duties (``make power-duty``)
----------------------------

Over the workload run at four lanes the frame gates are open in 97.05% of
the cycles, and every SRAM port's clock pulses exactly in the cycles of its
select. The delay-line banks' read ports are selected in 95.5% of the cycles
and the accumulator banks' ports in 95 to 97%, so their gates save little at
four lanes, as the plan expected. They stay, since the two-lane block needs
them. The 344 inferred gates are open 7.3% of the time, flop-weighted. The
duty script found the locked testbench one level down under the four-lane
testbench top only after it learned to strip any prefix ahead of ``dut``;
its first run at four lanes stopped on the unmatched SRAM port names.

CI
--

The two blocks' level-specific steps run side by side, each in its own build
and sign-off folder. The run of commit d906531 took 14 min 23 s and failed
only the four-lane steps, as described above. ``.ci/run`` with an empty HOME
on a clean clone of commit ede0dd3 passed 15 steps with none failed in
15 min 20 s. The source checks took 397 s for the design of record and 321 s
for the four-lane grade side by side, and placement, equivalence, the early
run and the floorplan check about 2 minutes for each.
