Stall readback mend in metal
============================

Release 1.7 mends two faults of the readback during an input stall in all
three blocks, in metal alone and together with release 1.6's channel hold.
Both faults lie in RTL that every block shares, and neither changes a sample
value.

* A readback request that arrived while another was pending was latched by
  the decoder, which checked only its own flag. The sequencer dropped it at
  the next block start while sets kept coming, but during a stall the first
  request's stall packet cleared the sequencer's stage, and the decoder's
  request was answered with a second stall packet. The locked stall_two case
  now holds the vectors of the corrected rule, and the locked testbench
  failed its stall run on release 1.6's sources (packet 1 header 068b0014
  where 068a001d is expected).
* The front-end reset marker in the input FIFO (``last`` without ``control``)
  counted as a sample beat in the starved term, so it started the count
  again and ended a stall.

The decoder now takes a request only when neither it nor the sequencer holds
one, and the stall reader counts the marker as starved
(``eco/stall_readback``). The reference model ignores a request decoded while
another is pending in the same way, and ``make vectors`` writes the locked
vectors byte for byte.

No other unit reads the FIFO head as a sample beat. The decoder pops a
sample only without ``control`` and without ``last``, and pops the marker
at once, whatever else waits.

The mend's testbench
--------------------

The change's own testbench (``eco/stall_readback/stall_readback_tb.sv``) is
written from the interface specification, with checks of packet counts,
headers and the cycle bounds alone. Its test plays every case on the sources
with the channel hold (which must fail) and with the mend (which must pass)
at two and four lanes, and then the locked testbench on the mended sources.

Layouts (runs 106 to 108)
-------------------------

The patch goes through ``make metal-eco`` after the channel hold's onto each
block's release 1.5 routed database of record, in ``build/revision``,
``build/four_lane/revision`` and ``build/compact/revision``. The synthesized
difference of the two changes together has 59, 61 and 59 new cells, against
54 for the channel hold alone on the design of record.

=====  ======================================================  ============  ============  ============
run    stage                                                   design of     four-lane     compact
                                                               record        grade         block
=====  ======================================================  ============  ============  ============
106    the stage of release 1.6                                -7.169        -3.780        -4.970
107    a group that no free buffer can drive alone is split    +1.102        +1.163        +1.131
108    a gate that takes over a net counts its loads of        +1.109        +1.168        +1.154
       record
=====  ======================================================  ============  ============  ============

The figures are the flow's own worst setup slack at the slow corner after the
stage, against +1.103, +1.170 and +1.138 ns on the databases of record.

* Run 106: the channel hold's reads of the sequencer's ``eq_reference`` and
  ``eq_hold`` ran to the RLS engine's spares on repeater chains of 13 to 15
  spare buffers that wandered from cluster to cluster around their loads.
  The mend's own cells and repeaters had taken the buffers beside those
  loads, and from every other buffer within reach the loads of the group
  stayed over the budget, so each level added one more repeater until the
  depth limit. The worst path ran from ``u_sequencer.eq_reference[0]``
  through 14 repeaters to the spare flop of ``pair_hold[2]``, 23.653 ns.
* Run 107: the mapping now splits a group of loads that lies within reach of
  its driver when no free buffer within reach can drive it alone. The chains
  fell to 4 and 5 repeaters, and setup came back to the databases' own
  figures. The four-lane grade then kept one net over the slew limit after
  three electrical rounds: the new starved term (``_26852_``), whose spare
  NAND had moved beside its two new drivers, 460 um from its 11 loads of
  record (1.90 ns against 1.49 ns).
* Run 108: a gate that takes over a net of record from a retired gate now
  counts that net's loads of record when its place is refined. The NAND
  stands beside its loads, and no net of any block is over a slew or load
  limit after the stage.

=================================  ============  ============  ============
run 108                            design of     four-lane     compact
                                   record        grade         block
=================================  ============  ============  ============
nets routed again by the stage     274           288           324
spares used                        155           157           149
reset flops used                   20            20            20
hold, fast corner, flow            +0.090        +0.099        +0.102
=================================  ============  ============  ============

The stage repeats exactly: a second run of the design of record's stage in
another build folder wrote the same routed DEF.

Sign-off (runs 109 and 110)
---------------------------

Run 109 signed off the design of record's and the four-lane grade's
revisions on run 108's layouts, before the mend's testbench and mutants were
in their configurations: 30 checks passed and ``record`` failed, as no
figures of the revisions' names were recorded yet. Run 110 is the same
sign-off of all three revisions with ``--record``, which wrote their figures
to signoff.csv. The design of record's and the four-lane grade's runs held
the mend's testbench with four of its five cases (ignored_in_wait was added
while they ran); the compact block's held all five.

==============================  ==================  ==================  ==================
run 110                         design of record    four-lane grade     compact block
==============================  ==================  ==================  ==================
setup, func, slow corner        +1.216 ns           +1.373 ns           +1.400 ns
setup, shift, slow corner       +5.462 ns           +4.568 ns           +6.146 ns
hold, every corner              +0.095 ns           +0.085 ns           +0.097 ns
power, workload                 77.30 mW            94.61 mW            76.61 mW
nets rerouted                   274, at most 408    288, at most 420    324, at most 402
static IR drop                  0.23%               0.28%               0.20%
==============================  ==================  ==================  ==================

Release 1.6's revisions read +1.221, +1.374 and +1.393 ns of setup and 77.29,
94.61 and 76.61 mW (run 104). The four-lane revision still carries release
1.6's needless edit of the input FIFO's reset gate (``_59745_``), whose two
inputs the patched synthesis gives in the other order, so its shift-mode
slack stays 0.82 ns below the base's.

Release run (run 111)
---------------------

Run 111 is release 1.7's release run, ``make -j 3 signoff
SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.7`` from a clean checkout of
commit 2a620ec with an empty build folder: exit status 0 in 105 min 39 s,
every step passing within the run. Each block's netlist and routed base DEF
equalled those of record, each revision's stage rebuilt run 108's DEF
exactly, and the sign-offs read::

    SIGNOFF PASS subband_equalizer_compact_revision: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS subband_equalizer_four_lane_revision: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS subband_equalizer_revision: 32 passed; not applicable: rebuilt, levels

with ``faults`` 8 of 8 and ``record`` 24 of 24 in each. The figures equal run
110's.

================================  ==================  ==================  ==================
run 111                           design of record    four-lane grade     compact block
================================  ==================  ==================  ==================
setup, func / shift, slow corner  +1.216 / +5.462 ns  +1.373 / +4.568 ns  +1.400 / +6.146 ns
hold, every corner                +0.095 ns           +0.085 ns           +0.097 ns
power, workload                   77.30 mW            94.61 mW            76.61 mW
nets rerouted                     274                 288                 324
clk_core skew, slow               0.523 ns            0.487 ns            0.327 ns
scan, four-state                  8 of 8, 0 unknown   8 of 8, 0 unknown   8 of 8, 0 unknown
grid current, worst (via4)        0.567               0.684               0.673
changes' testbenches on netlist   9 of 9, 5 of 5      9 of 9, 5 of 5      9 of 9, 5 of 5
spares used (reset flops)         158 (20)            159 (20)            149 (20)
================================  ==================  ==================  ==================

The release 1.5 bases were built and held to their DEFs of record but not
signed off, since the locked stall_two case fails on their sources. The
design of record's worst shift-mode path is new against the base: the reset
input's max-delay path to one of the channel hold's spare reset flops
(``spare_x11y02_rflop_0``), 5.462 ns of slack against 6.742 ns in the base.
