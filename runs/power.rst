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

Gate duties
~~~~~~~~~~~

``make power-duty`` now reads every clock gate of the synthesized netlist.
Each instantiated gate is counted at its ``clock_gate`` wrapper in the RTL
run, as before. An inferred gate (``clockgate$_N``) has no RTL name, so the
script follows its ``GATE`` and ``SCE`` pins back through the logic cells to
flops, ports and SRAM outputs, writes that cone as RTL expressions from the
cells' Liberty functions, and evaluates it at each edge of the gate's input
clock. This works because synthesis keeps the RTL register names and
polarity. A gate's open duty is the edges that it passes over the cycles of
its root clock (``clk_core``, or ``clk_fe`` for the FIFO storage). The
sinks are the flops and SRAM clock pins behind the gate. Where the gate
clocks inferred gates, the flops behind them are counted too.

The figures come from ``make power-duty`` at commit 51b0d85, which reads
the RTL of commit 8edbd1a and the netlist that synthesis makes from it at
``LANES`` = 2. The netlist holds 372 gates and 9,714 flops. The run passed
and lasted 31,881 ``clk_core`` and 15,940 ``clk_fe`` cycles. No layout power
report was given, so ``build/power/duty.txt`` ranks its savings in flop
equivalents.

Every SRAM port's clock now pulses exactly in the cycles in which the port
is selected. Each port gate's open duty equals its select duty, to four
decimal places, on all 16 ports. The frame gates are still open in 97.97%
of the cycles, because the workload feeds input as fast as the block takes
it.

====================================================  ===========================================  ======
instance                                              sinks                                        open  
====================================================  ===========================================  ======
``u_analysis.u_clock_gate``                           249 flops, 11 inferred gates (417 flops)     0.9797
``u_analysis.u_mem_analysis_0.u_read_gate``           SRAM clk1                                    0.4819
``u_analysis.u_mem_analysis_0.u_write_gate``          SRAM clk0                                    0.0462
``u_analysis.u_mem_analysis_1.u_read_gate``           SRAM clk1                                    0.4818
``u_analysis.u_mem_analysis_1.u_write_gate``          SRAM clk0                                    0.0462
``u_analysis_fft.u_engine.u_engine_gate``             176 flops, 48 inferred gates (944 flops)     0.3086
``u_analysis_fft.u_frame_gate``                       44 flops                                     0.9797
``u_analysis_fft.u_mem_fft_analysis.u_read_gate``     SRAM clk1                                    0.2409
``u_analysis_fft.u_mem_fft_analysis.u_write_gate``    SRAM clk0                                    0.2569
``u_coefficients.u_clock_gate``                       2,048 flops                                  0.0201
``u_equalizer.u_frame_gate``                          299 flops, 118 inferred gates (2,082 flops)  0.9797
``u_equalizer.u_mem_weights.u_read_gate``             SRAM clk1                                    0.2710
``u_equalizer.u_mem_weights.u_write_gate``            SRAM clk0                                    0.1454
``u_equalizer.u_rls.u_mem_covariance.u_read_gate``    SRAM clk1                                    0.0903
``u_equalizer.u_rls.u_mem_covariance.u_write_gate``   SRAM clk0                                    0.0941
``u_equalizer.u_weights_capture_gate``                32 flops                                     0.9797
``u_input_fifo.u_write.u_storage_gate``               576 flops (``clk_fe``)                       0.1286
``u_output.u_queue_gate``                             48 inferred gates (544 flops)                0.0602
``u_output.u_readback_gate``                          66 inferred gates (1,056 flops)              0.0000
``u_synthesis.u_clock_gate``                          328 flops, 2 inferred gates (360 flops)      0.9797
``u_synthesis.u_mem_synthesis_0.u_read_gate``         SRAM clk1                                    0.4818
``u_synthesis.u_mem_synthesis_0.u_write_gate``        SRAM clk0                                    0.4978
``u_synthesis.u_mem_synthesis_1.u_read_gate``         SRAM clk1                                    0.4817
``u_synthesis.u_mem_synthesis_1.u_write_gate``        SRAM clk0                                    0.4978
``u_synthesis_fft.u_engine.u_engine_gate``            176 flops, 48 inferred gates (944 flops)     0.3086
``u_synthesis_fft.u_frame_gate``                      43 flops                                     0.9797
``u_synthesis_fft.u_mem_fft_synthesis.u_read_gate``   SRAM clk1                                    0.2409
``u_synthesis_fft.u_mem_fft_synthesis.u_write_gate``  SRAM clk0                                    0.2570
====================================================  ===========================================  ======

The 344 inferred gates are grouped below by the unit of their flops and by
the gate that clocks them. ``mean`` is the mean open duty of the group's
gates and ``weighted`` the mean over its flops. ``of input`` is the
flop-weighted duty over the edges of the input clock rather than over
``clk_core`` cycles. Synthesis counts 5,159 bits behind these gates, and
the netlist shows 5,157 flops.

==================================  ==========================================  =====  =====  ======  ========  ========
unit                                input clock                                 gates  flops  mean    weighted  of input
==================================  ==========================================  =====  =====  ======  ========  ========
``u_analysis``                      ``u_analysis.u_clock_gate``                 11     168    0.0443  0.0406    0.0415
``u_analysis_fft.u_engine``         ``u_analysis_fft.u_engine.u_engine_gate``   48     768    0.0202  0.0202    0.0655
``u_equalizer``                     ``u_equalizer.u_frame_gate``                16     228    0.2721  0.2624    0.2679
``u_equalizer.u_rls``               ``u_equalizer.u_frame_gate``                44     662    0.0394  0.0407    0.0415
``u_equalizer.u_rls.u_multiplier``  ``u_equalizer.u_frame_gate``                18     288    0.2484  0.2484    0.2536
``u_equalizer.u_rls.u_queue``       ``u_equalizer.u_frame_gate``                30     480    0.0075  0.0075    0.0077
``u_equalizer.u_rls.u_reciprocal``  ``u_equalizer.u_frame_gate``                10     125    0.0949  0.0963    0.0983
``u_output``                        ``u_output.u_queue_gate``                   48     544    0.0038  0.0038    0.0625
``u_output``                        ``u_output.u_readback_gate``                66     1,056  0.0000  0.0000    0.0000
``u_stall_reader``                  ``clk_core``                                3      38     0.0000  0.0000    0.0000
``u_synthesis``                     ``u_synthesis.u_clock_gate``                2      32     0.1225  0.1225    0.1250
``u_synthesis_fft.u_engine``        ``u_synthesis_fft.u_engine.u_engine_gate``  48     768    0.0202  0.0202    0.0655
total                                                                           344    5,157          0.0422
==================================  ==========================================  =====  =====  ======  ========  ========

Over all inferred gates the flops see 4.2% of the ``clk_core`` edges. The
output readback buffer's 66 gates and the stall reader's 3 never open,
because the workload sends no readback packet and no stall request.

The script checks each cone against the simulation. 83 registers have
every flop behind inferred gates, and for each of them it checks that the
register never changes after an edge at which all of its gates were shut.
None did. The enables of all 344 gates were known (0 or 1) at every edge.
``make power-duty-test`` shows the run failing on a latch in an enable cone
and on gate enables tied low, where 79 of the 83 registers change behind
shut gates.

Note the following limits of these figures:

- The check catches a cone that is read as shut too often, but not one that
  is read as open too often. An enable that opens more often than the
  registers load would pass.
- The cones are evaluated on RTL registers in the RTL run, and no gate-level
  run was made. The ``SCE`` pins of the inferred gates are tied low in the
  synthesized netlist, because the flow joins them to ``scan_en`` later,
  so the figures hold for ``func`` alone.
- 111 bits in small sets and 193 with a late or untimed enable get no
  inferred gate, and their flops stay on the gate or clock above them.
- The readback buffer and stall reader duties are those of the workload,
  which exercises neither.
