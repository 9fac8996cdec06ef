Release 1.0
===========

Release 1.0 is commit 24acddb. Its release run (run 32) was ``make signoff
SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.0`` in a fresh clone of that
commit, with an empty home folder and an empty build folder. It rebuilt the
layout to GDS, ran the whole sign-off with the release bars, the project's
checks and the hand-off views with their check and its failing tests, in
30.9 minutes. The routed DEF is identical to that of run 31, apart from its
header, and every figure below equals run 31's.

Sign-off report (excerpt)
-------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  crossings    9 of 9 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  electrical   19 of 19 items passed, 337 s
   PASS  slack        45 of 45 items passed, 341 s
   PASS  ir           2 of 2 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 724 s
   PASS  lvs          10 of 10 items passed, 892 s
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS subband_equalizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run's figures, from its report::

   setup_slack_ns 1.172  hold_slack_ns 0.084  setup_slack_shift_ss_100C_1v60_ns 7.357
   ir_drop_pct 0.32  ir_drop_mv 5.79  power_mw 107.2  macro_power_mw 62.6
   synth_cells 48847  placed_cells 53444  utilisation_pct 48.7
   lines_percent 99.1  branches_percent 98.6  mutants_percent 96.7  control_mutants_percent 85.0
   drc_violations 0  router_violations 0  die_area_um2 4448859  die_aspect 1.595

Product rule report (excerpt)
-----------------------------

From ``subband_equalizer.rules.txt`` of the hand-off views::

   rules: reserved tracks, wires: 0 of 10894 met4 shapes on a reserved track
   rules: reserved tracks, vias: 0 of 16016 met4 shapes on a reserved track
   rules: reserved tracks, straps: 0 of 46896 met4 shapes on a reserved track
   rules: clock trunks: 0 wire segments and 0 vias below met3 away from pins, of 8947 trunk shapes; 0 trunk nets without wires
   rules: padding: 0 of 2669 cells with six or more signal pins closer than one site to a neighbour (90 such cells in the library)
   rules: reserved tracks 0, clock trunks 0, padding 0 violations in build/handoff/subband_equalizer.def

The project's checks
--------------------

::

   clock: slow: 9022 sinks (9006 flops, 16 SRAM clocks), insertion delay 3.765 to 4.089 ns, mean 3.954 ns, skew 0.324 ns
   clock: typical: 9022 sinks (9006 flops, 16 SRAM clocks), insertion delay 2.061 to 2.225 ns, mean 2.166 ns, skew 0.165 ns
   clock: fast: 9022 sinks (9006 flops, 16 SRAM clocks), insertion delay 1.352 to 1.462 ns, mean 1.425 ns, skew 0.110 ns
   scan: 8 of 8 chains of build/flow/eco/subband_equalizer.v shift in exactly their length (9655 flops, 82 s)
   four-state: 0 unknown control outputs in 2368 clk_core cycles after reset
   current: PASS worst ratio 0.744 on via4 (28 s)
   handoff check: PASS

The hand-off test then saw the check fail, as it must, on each of its seven
broken inputs. The manifest of the views names commit
24acddb9043d90484ea88d3cedfa7323e4ca4cb5, a clean tree and the run
``release-1.0``.

Not run or not judged: sign-off's density rules, DRC and LVS inside the SRAMs
(black boxes), RMS current limits. Every figure that involves an SRAM rests on
its typical-only view and is an estimate.
