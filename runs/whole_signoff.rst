Whole sign-off run
==================

Run 12 was the first whole sign-off run (``signoff run
signoff/subband_equalizer.toml -j 8``) on the ECO database of run 11, at
commit 1c953b9. It took 24 minutes, 22 of them in DRC, and passed 29 checks.
It failed only ``record``::

   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): sample_rate, synth_cells

The earlier reruns with ``--record`` covered only the checks that the ECO
changed, so the throughput goal's figure and the synthesized cell count were
never written. A run of ``--only bench,size,goals,record --record`` added
them.

================================  ==========
figure                            run 12
================================  ==========
setup slack, all modes, corners   +1.070 ns
hold slack, all modes, corners    +0.099 ns
synthesized cells                 50,203
routed cells                      62,866
power, testbench workload         120.45 mW
IR drop                           0.04%
sample cycles x lanes             128
================================  ==========

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions and goals. ``frozen``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge. DRC treats the SRAMs as black boxes, and metal
density was not checked.

Run 13 repeated the whole run at commit 9385f7d, with the two figures
recorded and nothing else changed. It gave SIGNOFF PASS with 30 checks passed
in 23 minutes; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to
judge::

   PASS  drc          3 of 3 items passed, 1309 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS subband_equalizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout came from the build of run 11, which ``make gds`` rebuilds
exactly; ``make signoff`` from a clean checkout was not run end to end.
