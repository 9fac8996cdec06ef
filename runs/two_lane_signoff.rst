Sign-off of the two-lane design
===============================

Run 31 is the first whole sign-off of the design of record at two lanes. It
rebuilt the layout with ``make gds`` from commit f824811 (the two-lane RTL,
the new outline, the four violation classes fixed upstream and the growth
fixes), with the supply feed points taken again from that layout (commit
c1e0e9a), and ran ``signoff run signoff/subband_equalizer.toml --record -j 8``
on it, then the project's checks and the hand-off views. The feed points of
the old outline had to go first: they stood up to 2,676.66 um from the west
edge, outside the new die of 2,663.86 um, and the first start of this run was
stopped for that.

Sign-off's last lines::

   PASS  slack        45 of 45 items passed, 201 s
   PASS  ir           2 of 2 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 638 s
   PASS  lvs          10 of 10 items passed, 669 s
   PASS  drc          3 of 3 items passed, 1121 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS subband_equalizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks on the same database::

   rules: reserved tracks 0, clock trunks 0, padding 0 violations in build/flow/eco/subband_equalizer.def
   clock: slow: 9022 sinks (9006 flops, 16 SRAM clocks), insertion delay 3.765 to 4.089 ns, mean 3.954 ns, skew 0.324 ns
   scan: 8 of 8 chains of build/flow/eco/subband_equalizer.v shift in exactly their length (9655 flops, 63 s)
   four-state: 0 unknown control outputs in 2368 clk_core cycles after reset
   current: PASS worst ratio 0.744 on via4 (29 s)
   handoff check: PASS

The ECO stage found every violation class at zero and timing met in every
scene, so it left the routed database as the route, fill and final stages
made it.

=======================================  ====================  ====================
figure                                   run 17, four lanes    run 31, two lanes
=======================================  ====================  ====================
die                                      2,683.18 x 1,680.96   2,663.86 x 1,670.08
synthesized cells                        50,203                48,847
placed cells                             62,866                53,444
utilization, routed (sign-off)           50.3%                 48.7%
setup, func, slow                        +1.070 ns             +1.172 ns
setup, shift, slow                       +7.565 ns             +7.357 ns
hold, worst (fast corner)                +0.099 ns             +0.084 ns
clk_core skew, slow, typical, fast       0.244, 0.130, 0.077   0.324, 0.165, 0.110
IR drop per rail                         0.34% (6.11 mV)       0.32% (5.79 mV)
power, workload                          120.4 mW              107.2 mW
throughput, cycles x lanes               32 x 4                64 x 2
latency                                  161 samples           161 samples
RLS update                               31 cycles             31 cycles
coverage, lines and branches             99.8%, 99.4%          99.1%, 98.6%
mutants, all and control                 29/30, 17/20          28/30, 17/20 (1)
=======================================  ====================  ====================

(1) In run 31 the FFT clock-enable reset mutant survived, because the
first_outputs run from seed 10 no longer gave the random start that shows it.
Seed 53 catches it in the RTL at both lane counts and in sign-off's mutant
build, and with it the mutant groups give 29 of 30 and 17 of 20 (commit
b44ef49, Testbench test plan, section Coverage and mutants).

The clock skew is larger than at four lanes but inside the 0.6 ns target.
Power fell with the shorter wires and the lower sample rate. Not run here:
sign-off's density rules (``decks.density`` is off for a block), and DRC and
LVS inside the SRAMs, which sign-off treats as black boxes. Every figure that
involves an SRAM rests on its typical-only view and is an estimate.
