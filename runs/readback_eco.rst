Readback ECO on release 1.0
===========================

This run made the layout of release 1.1, the weight readback during an input
stall, as an ECO on release 1.0's routed database. It used the RTL patch
``eco/rtl.patch`` of commit 8a49ca6 (the stall reader, the read clock gate of
the weights memory, and the changed request stages, buffer strobes and frame
credit) and the release bench, without the stall runs, whose patch needs model
and vector changes that this branch did not yet hold. ``make eco-gds`` ran the
ECO stages in about four minutes after ``make gds`` had rebuilt release 1.0,
whose routed DEF came out identical to that of run 32.

Patch
-----

The patched copy was synthesized with the settings of record, with the
operators built like release 1.0's where the patch leaves them alone. The
comparison of the two synthesized netlists (``make eco-cones``) drove every
leaf with the same 4,096 random words and compared the value of every register
input, macro input and output port, and the source of every clock pin.

==========================================  =====
item                                        count
==========================================  =====
new flops (stall reader)                    60
new clock gates (weights read gate)         1
changed pins                                1,251
carried pins with an unchanged function     32
cells in the changed and carried cones      2,474
release cells that only the old cones use   1,989
register that the resynthesis left out      1
==========================================  =====

The changed pins are the 1,056 readback buffer flops' data inputs, the
weights memory's ``addr1``, ``csb1`` and ``clk1``, the 32 ``weight_capture``
clock pins, the request stages of the sequencer and decoder, the readback
buffer's full and room flags and the frame credit, and the pins of the new
flops and gate.

Synthesis built the synthesis FFT's twiddle product ``product_first`` anew,
with and without release 1.0's operator choices. Sign-off's proof of the first
layout against the resynthesized netlist left 27 of its bits undecided, so the
ECO carries its 32 bits as changed (``eco_carry_registers``), and the proof then
passed in 64 s. The resynthesis also left out
``u_equalizer.u_rls.u_reciprocal.quotient[16]``, whose value no output needs.
The layout keeps it with the logic that it drives, and equivalence accepts
that.

Layout
------

The edit stage took release 1.0's routed database with every release cell
locked, placed the new cells in free sites at the weighted centre of their
nets, swept the dead cells first so that their sites were free, and repaired
slew and timing with every release cell held by dont_touch. The new gate takes
its clock through a buffer beside the frame gate. Four buffers balance its
branch to 3.742 ns at the slow corner on placement wires, against 3.684 ns that
the same 33 pins had in release 1.0. The 60 new flops hang on 12 leaf buffers
of their own, twins of the nearest release leaf, and join the core chains at
the gaps that add least wire (chains of 1,286 to 1,315 flops, 2.3% apart).
Routing reran only the touched nets, and the router's own antenna cure left
none.

=====================================  ==========  ==========
figure                                 release 1.0  ECO
=====================================  ==========  ==========
setup slack, func, slow corner         +0.936 ns   +0.304 ns
hold slack, func, fast corner          +0.088 ns   +0.088 ns
setup slack, shift, slow corner        +7.228 ns   +6.861 ns
hold slack, shift, fast corner         +0.102 ns   +0.098 ns
clk_core skew, slow corner             0.309 ns    0.333 ns
clk_core skew, fast corner             0.105 ns    0.104 ns
cells added                                        2,931
cells removed                                      2,034
cells moved and resized                            0
nets whose wires were dropped                      4,469
reserved tracks, trunks, padding       0, 0, 0     0, 0, 0
npc pairs                              0           0
=====================================  ==========  ==========

The slacks and skews are those of the ECO's final stage on extracted wires.
The worst setup path of the ECO ends at ``product_first[23]``, the carried
product.

Sign-off
--------

A first whole run of ``signoff/subband_equalizer_eco.toml`` passed every check
but ``clocks``: 95 clock pins had a slew above 150 ps at the typical corner, up
to 210 ps at ``weight_capture[31]``. The branch's last buffer was a clkbuf_8
for 33 sinks, and the new flops had joined release leaves, which then drove
more wire. A clkbuf_16 now drives the branch and the new flops have leaf
buffers of their own.

The second whole run (``signoff run signoff/subband_equalizer_eco.toml -j 8
--record``, 32 minutes) gave SIGNOFF PASS with 30 checks passed and wrote the
ECO's rows of ``runs/signoff.csv``::

   PASS  bench        16 of 16 items passed, 64 s
   PASS  slack        45 of 45 items passed, 330 s
   PASS  frozen       9 of 9 items passed, 388 s
   PASS  clocks       16 of 16 items passed, 490 s
   PASS  equiv        6 of 6 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 1044 s
   PASS  lvs          10 of 10 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 1897 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS subband_equalizer_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ==========  ==========
sign-off figure                    run 32      ECO
=================================  ==========  ==========
setup slack, all modes, corners    +1.172 ns   +0.501 ns
hold slack, all modes, corners     +0.084 ns   +0.084 ns
setup slack, shift, slow corner    +7.357 ns   +6.923 ns
IR drop                            0.32%       0.32%
power, testbench workload          107.2 mW    108.0 mW
synthesized cells                  48,847      47,839
placed cells                       53,444      54,344
utilization                        48.7%       48.9%
lines, branches covered            99.1, 98.6  97.0, 96.5
mutants caught                     29 of 30    27 of 30
control mutants caught             17 of 20    17 of 20
cells added, removed                           2,932, 2,033
cells moved, resized                           0, 0
nets rerouted                                  7,492
=================================  ==========  ==========

The goals bound cells added at 3,222, cells removed at 2,091 and nets rerouted
at 7,680, from the patch before the run (the derivation stands in the
configuration). The frozen check found no change beyond the 2,033 removed
cells and the 115 clock tree changes that the edit stage listed. The rtl check
rests 676 of 29,633 compare points on random cycles. Coverage and mutants
count the release bench on the patched RTL, which does not reach the stall
reader.

Not run here
------------

The stall runs of the patched bench, the project's own checks on the ECO layout
(scan shift, clock tree, four-state, current density), and its hand-off views.
The scan description of the ECO layout was traced once with
``scripts/scan_chains.py`` against ``build/readback/edit/chains.txt``: 8 chains,
9,715 flops. As in release 1.0, DRC and LVS treat the SRAMs as black boxes and
every SRAM path's slack is an estimate.

Release runs
------------

Run 34, the first release run from a clean checkout of commit 02a1853, had the
stall runs in the bench. It passed 30 checks and failed only ``record``: the
bench's two stall figures were not in ``runs/signoff.csv``. They were recorded
with ``--only bench --record`` (commit c0c32c4).

Run 35, ``make eco-signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.1``
from a clean checkout of commit c0c32c4, gave SIGNOFF PASS with the release bars
(31 checks passed, the figures within 2% of the record). Coverage was 99.1% of
lines and 98.5% of branches. Mutants were 29 of 30 and 17 of 20; the stall
runs now reach the stall reader, and one of its mutants survives.

The project's checks then stopped at once. The make rule of the IR check built
the run folder's path from every ``name =`` line of the configuration, macro
and modes included. Commit 23125e1 mended that rule alone. The checks and the
hand-off views then ran on the same build, ``make -k eco-checks eco-handoff
eco-handoff-test HANDOFF_RUN=release-1.1``, and all passed:

* product rules 0, 0 and 0, and no npc pairs
* skew 0.350, 0.181 and 0.110 ns, with the new branch within +0.06 ns of the
  mean
* utilization 48.9% routed
* scan shift through all 8 chains (9,715 flops)
* four-state runs with no unknown control output
* IR drop 0.32% and 0.30%
* via4 current at 0.748 of its limit
* RLS update of 31 cycles in every bench run
* the views and the check's must-fail cases

The manifest names commit 23125e1 and run release-1.1.
