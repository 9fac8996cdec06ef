Power of release 1.1 and the duties behind clock gating
=======================================================

Release 1.1 was rebuilt from commit bc79c9f in a clean clone, as an ECO on
release 1.0's layout, and only sign-off's power and IR groups were run on it::

   make eco-gds THREADS=4
   signoff run signoff/subband_equalizer_eco.toml --only power,ir -j 4 --out build/signoff/r11-power

   PASS  power        4 of 4 items passed, 237 s
   PASS  ir           2 of 2 items passed, 331 s
   figures: power_mw=108.02

The workload run is the locked testbench's ``+test=workload`` (425,063 ns),
at the typical corner in ``func``, with 5 mW assumed for each SRAM. The
total matches the 108.0 mW of the release run.

==========================  ========
figure of that run          value
==========================  ========
``power_mw``                108.02
``internal_power_mw``       49.60
``switching_power_mw``      18.35
``leakage_power_mw``        0.076
``clock_power_mw``          11.80
``sequential_power_mw``     20.37
``combinational_power_mw``  13.21
``macro_power_mw``          62.64
``workload_energy_nj``      45,916
``ir_drop_pct``             0.32 (5.82 mV)
==========================  ========

Split by part
-------------

``make power-split`` reads the run's ``power/instances.tsv`` and the netlist
that sign-off exported from the same layout (``layout/final.v``). To split
another run, point ``POWER_RUN`` at its folder. The split adds up to the run's
``power_mw`` or fails. The macro's Liberty puts its internal power on
``clk0`` and ``clk1`` alone, with the same energy per edge on both pins, so
each SRAM's own row is its clock-pin power. The report does not separate the
two pins, and the duty run below divides each row by the pins' clock edges.

============================================================  =========  ======  =====
part                                                          instances  mW      share
============================================================  =========  ======  =====
SRAM macros, fixed power of the limits                        8          40.00   37.0%
SRAM clock pins                                               8 (16)     22.64   21.0%
flip-flops                                                    9,715      20.37   18.9%
clock tree buffers and inverters                              587        11.75   10.9%
clock gates                                                   9          0.05    0.0%
combinational logic, with repair, hold and SRAM pin buffers   43,428     13.21   12.2%
fill, tap, decap and diode cells                              339,851    0.00    0.0%
total                                                                    108.02
============================================================  =========  ======  =====

Split by unit
-------------

Only flops and clock gates keep their unit in their name. The clock tree is
placed in a unit when all the sinks below a buffer lie in it, and the other
cells go to the unit of the cells that they drive, by majority. The RLS engine
(``u_equalizer.u_rls``) is shown apart from the equalizer. Antenna load cells
and port buffers drive no unit and make up the 0.02 mW of ``layout``.

======================  ======  ======  =====  =====  =====  =====  ======
unit                    SRAM    SRAM    flops  tree   gates  logic  total
                        fixed   clock
======================  ======  ======  =====  =====  =====  =====  ======
``u_analysis``          10.00   5.66    1.58   0.88   0.01   2.75   20.88
``u_synthesis``         10.00   5.66    1.66   0.98   0.01   2.52   20.83
``u_equalizer.u_rls``   5.00    2.83    5.06   2.26   0.00   2.16   17.31
``u_equalizer``         5.00    2.83    1.91   0.68   0.02   1.59   12.02
``u_synthesis_fft``     5.00    2.83    1.21   0.68   0.01   2.04   11.76
``u_analysis_fft``      5.00    2.83    1.27   0.63   0.01   1.84   11.57
``u_output``            0       0       5.02   2.21   0      0.11   7.35
tree shared by units    0       0       0      2.52   0      0      2.52
``u_input_fifo``        0       0       1.12   0.37   0      0.04   1.53
``u_sequencer``         0       0       0.54   0.18   0      0.06   0.78
``u_config``            0       0       0.62   0.06   0      0.02   0.70
``u_stall_reader``      0       0       0.19   0.24   0      0.01   0.44
``u_coefficients``      0       0       0.12   0.07   0.00   0.05   0.24
other units and layout  0       0       0.07   0      0      0.03   0.10
======================  ======  ======  =====  =====  =====  =====  ======

Duties over the workload run
----------------------------

``make power-duty`` builds the locked testbench with the monitor of
``tb/power`` bound in, runs ``+test=workload`` and writes
``build/power/duty.txt`` and ``duty.csv``. The monitor counts, at each SRAM
model, the clock edges of each port and the edges at which the port is
selected, and at each clock gate the edges that it passes. For each register
of the netlist it counts the edges of the clock that reaches it and the edges
at which its value changes. Where the load enable can be named, a probe
counts the edges at which it is high, and that figure replaces the change
count. Elsewhere the change count is a lower bound of the enable's duty, so
the saving that it gives is an upper bound. The figures below come from the
release 1.1 sources at commit 7feb1cd, with the energies of the run above.
The run lasted 31,881 ``clk_core`` and 15,940 ``clk_fe`` cycles.

The workload feeds input as fast as the block takes it, so every frame-hold
gate is open in 97.97% of the cycles and saves almost nothing here. The FFT
engine gates are open in 30.86% and the coefficient store's gate in 2.01%.

SRAM ports
~~~~~~~~~~

A duty is the fraction of ``clk_core`` cycles. The saving of a port gate is
the port's clock-pin power times 1 - select/clock.

========================================  ====  ======  =====  ========  =========
macro                                     port  select  clock  clock mW  saving mW
========================================  ====  ======  =====  ========  =========
``u_analysis.u_mem_analysis_0``           clk0  0.046   0.980  1.41      1.34
``u_analysis.u_mem_analysis_1``           clk0  0.046   0.980  1.41      1.34
``u_equalizer.u_rls.u_mem_covariance``    clk1  0.090   0.980  1.41      1.28
``u_equalizer.u_rls.u_mem_covariance``    clk0  0.094   0.980  1.41      1.27
``u_equalizer.u_mem_weights``             clk0  0.145   0.980  1.41      1.20
``u_analysis_fft.u_mem_fft_analysis``     clk1  0.241   0.980  1.41      1.06
``u_synthesis_fft.u_mem_fft_synthesis``   clk1  0.241   0.980  1.41      1.06
``u_analysis_fft.u_mem_fft_analysis``     clk0  0.257   0.980  1.41      1.04
``u_synthesis_fft.u_mem_fft_synthesis``   clk0  0.257   0.980  1.41      1.04
``u_equalizer.u_mem_weights``             clk1  0.271   0.980  1.41      1.02
``u_analysis.u_mem_analysis_0``           clk1  0.482   0.980  1.41      0.72
``u_analysis.u_mem_analysis_1``           clk1  0.482   0.980  1.41      0.72
``u_synthesis.u_mem_synthesis_0``         clk1  0.482   0.980  1.41      0.72
``u_synthesis.u_mem_synthesis_1``         clk1  0.482   0.980  1.41      0.72
``u_synthesis.u_mem_synthesis_0``         clk0  0.498   0.980  1.41      0.69
``u_synthesis.u_mem_synthesis_1``         clk0  0.498   0.980  1.41      0.69
total                                                          22.55     15.92
========================================  ====  ======  =====  ========  =========

Register banks
~~~~~~~~~~~~~~

The saving of a bank is the internal power of its flops, which is nearly all
clock-pin power, times 1 - load/clock. ``load from`` gives the flops whose
duty comes from a named enable and those judged by their changes. An entry
duty is that of one entry of a bank whose entries load apart (queue entries,
FIFO words, readback words).

=================================  =====  =====  =====  ========  =========  ===================
bank                               flops  clock  load   clock mW  saving mW  load from
=================================  =====  =====  =====  ========  =========  ===================
output readback buffer             1,056  1.000  0.000  3.15      3.15       enable 1,056
RLS stage registers                716    0.980  0.058  2.13      2.00       enable 592, change 124
output queue entries               557    1.000  0.006  1.67      1.66       enable 544, change 13
RLS input queue                    480    0.980  0.008  1.41      1.39       enable 480
configuration registers            337    1.000  0.006  1.08      1.07       change 193, enable 144
equalizer pipeline                 504    0.980  0.393  1.66      0.96       change 429, enable 75
input FIFO storage (``clk_fe``)    576    1.000  0.008  0.86      0.85       enable 576
synthesis FFT                      987    0.338  0.089  1.08      0.76       change 987
analysis FFT                       988    0.339  0.093  1.09      0.75       change 988
analysis bank pipeline             417    0.980  0.448  1.40      0.70       change 289, enable 128
RLS multiplier                     288    0.980  0.236  0.91      0.69       enable 144, change 144
synthesis bank pipeline            360    0.980  0.551  1.29      0.52       change 328, enable 32
RLS reciprocal                     127    0.980  0.152  0.38      0.32       enable 110, change 17
input FIFO and framer control      132    1.000  0.079  0.31      0.29       change 132
stall reader                       60     1.000  0.000  0.19      0.19       change 60
coefficient store (gated today)    2,048  0.020  0.000  0.12      0.12       change 2,048
output port registers              37     1.000  0.061  0.12      0.11       enable 32, change 5
output control, sequencer, resets  45     1.000  0.33   0.16      0.10       change 45
=================================  =====  =====  =====  ========  =========  ===================

The registers with the largest savings, each with its enable's duty:

============================================  =====  =====  =========  =================================
register                                      flops  load   saving mW  enable
============================================  =====  =====  =========  =================================
``u_output.readback_buffer``                  1,056  0.000  3.15       ``buffer_write``, one word each
``u_output.queue``                            544    0.004  1.62       ``sample_take`` at the tail
``u_equalizer.u_rls.u_queue.*_entry``         480    0.008  1.39       ``write_*[s]``
``u_input_fifo.u_write.storage``              576    0.008  0.85       ``write_enable`` at the pointer
``u_equalizer.u_rls.accumulator``             160    0.090  0.43       ``at[PI_FIRST]`` and three more
``u_equalizer.u_rls.pi``, ``gain``            144    0.023  0.41       ``at[PI_LAST]``, ``at[GAIN_SUM]``
``u_config.set_samples``                      128    0.015  0.38       ``sample_store`` by channel
``u_equalizer.u_rls.p``                       128    0.023  0.37       ``at[j + 2]``
``u_equalizer.u_rls.q``                       128    0.030  0.37       ``q_diagonal``, ``q_cross``
``u_equalizer.u_rls.u_multiplier.product``    144    0.224  0.35       none, judged by its changes
============================================  =====  =====  =========  =================================

One gate for a whole bank opens whenever any entry loads. For the output
queue that is 6.0% of the cycles (1.52 mW saved instead of 1.62), and for the
FIFO storage 12.9% of the ``clk_fe`` cycles (0.75 mW instead of 0.85).

What this points to
-------------------

The 16 SRAM port gates save 15.9 mW of the 22.6 mW of clock-pin power, most
of the 20 mW that release 1.2 must recover. The analysis banks' write ports,
both covariance ports and the weights write port come first, each selected in
under 15% of the cycles. The synthesis banks' ports are selected in about
half the cycles and save 0.7 mW each.

Among the registers, gates on the output readback buffer (``buffer_write``),
the output queue (``sample_take``), the RLS input queue and stage registers
(``write_*``, ``at[...]``), the FIFO storage (``write_enable``) and the
configuration sample set (``sample_store``) save about 10.4 mW by named
enables. The remaining banks are judged by their changes, which bound their
saving from above at 4.3 mW. Ports and registers together come to about
30 mW, before the clock tree.

Note the following limits of these figures:

- The duties are those of the workload run. It sends no readback packet, so
  the readback buffer never loads. A run with readbacks loads it 33 words a
  packet.
- A bank's saving counts only its flops' internal power, which also holds a
  little data-driven energy. The leaf buffers below a new gate stop too,
  which the split does not credit (11.75 mW of tree for 9,082 sinks, about
  1.3 uW a sink at full rate). The gates' own power is not subtracted.
- Registers that capture SRAM data (``weight_capture``,
  ``covariance_capture``, the banks' capture registers) must keep a clock in
  the cycle after each read, because the data arrives after the select's
  cycle. A port gate must therefore never clock them, and their saving is
  smaller than the one listed.
- The port registers of both streams stay ungated to keep the port budgets,
  and their 0.11 mW is not counted in the totals above.
- SRAM power rests on the macro's typical-only Liberty and the assumed 5 mW,
  so every SRAM figure is an estimate. Glitch power is not counted.
- No must-fail run was made for the duty script. It fails when a probe's
  enable is high in fewer cycles than its register changes, when a probe or
  register count is missing, or when the testbench run does not pass, but
  none of these was provoked.

Release 1.2
-----------

This section takes release 1.2's split and duties, side by side with the
release 1.1 figures above, once its layout has run through sign-off.
