RLS input queue at four lanes
=============================

At four lanes the RLS engine starts its 12 updates 21 cycles apart, and 25
across a block boundary, with two updates in flight. The reservation table of
the specification listed the input queue as one resource with reads at
offsets 3 to 8, 22, 24, 27 and 29, which differ by 21 (3 and 24, 8 and 29) and
by 25 (4 and 29). The table therefore did not clear the queue for those
separations. It would matter only if one read select served all five fields.

Analysis
--------

The queue (``rls_queue``) holds one entry per slot in registers and has two
read selects. ``slot[early]`` drives ``u1`` and ``u2``, and ``slot[late]``
drives ``e``, ``w0`` and ``w1``. The engine takes ``early`` from the update
whose offset lies in 0 to 20, and ``late`` from the one at 21 to 30. The
operand selects read ``u1`` and ``u2`` at offsets 3, 4, 5, 7 and 8, ``e`` at 22
and 27 (``k conj(e)``), ``w0`` at 24 and ``w1`` at 29 (the weight sums). Each
select's reads span at most 8 cycles, and starts at least 21 apart put one
update in each offset range, so two updates never need one select in the
same cycle. No logic changed.

The equalizer writes the entry of slot ``s`` at position ``p`` in cycles
``16 p + 4 s + 5`` (``u1``, ``w0``), ``+ 7`` (``u2``), ``+ 10`` (``w1``) and
``+ 11`` (``e``), at ``32 p`` at two lanes. A copy of the RTL that printed
every queue write, read and start was run on the workload case at both lane
counts (720 updates each). It gave the following offsets from each update's
read of ``P11`` and matched the hand count. Spare cycles are counted to the
write that the read must follow (or precede) at the tightest update.

=====  ============  ===========  =====  ============  ===========  =====
field  written,      next write,  spare  written,      next write,  spare
       four lanes    four lanes          two lanes     two lanes
=====  ============  ===========  =====  ============  ===========  =====
u1     -38 to -1     26           3      -86 to -4     42           6
u2     -36 to 1      28           1      -84 to -2     44           4
w0     -38 to -1     26           2      -86 to -4     42           18
w1     -33 to 4      31           2      -81 to 1      47           18
e      -32 to 5      32           5      -80 to 2      48           19
=====  ============  ===========  =====  ============  ===========  =====

No read went through a select that pointed at another update's slot. The
tight cases are at four lanes: ``u2`` of update 9 is written in cycle 199 and
read in cycle 201, and ``w0`` and ``w1`` of update 2 are read in cycles 75 and
80, two cycles before the entry of update 5 replaces them. The specification's
table now lists the early and late reads as two resources, with the write
offsets and their spare cycles (specification, section RLS update).

Assertions
----------

The engine's reservation-table check gains the two selects, both in the check
of the table at separations 21 and 25 at the first start of a block and in the
per-cycle check with two updates active. A further check requires each select
to point at the update that reads through it. For every field and slot a flag
follows the entry from the equalizer's write to the first read, and three
assertions fail on a first read of an entry that was never written, on a
write over an entry that is still unread, and on a write between the first
and last read of one update. The first-read check is left out for an update
whose write-backs are already dropped (held or restarted), because such an
update changes nothing. The flags feed only assertions. Synthesis at both
lane counts gave netlists identical byte for byte to those of the previous
commit (40,391 cells at two lanes, 42,185 at four).

Mutants
-------

Each mutant was a copy of the RTL under ``build/``, run on the workload case
without the RLS start probe, as sign-off's bench builds it, because the start
monitor otherwise stops the run first on a moved start::

   python3 scripts/run_bench.py --build build/scratch/mutants/final/NAME/bench --jobs 4 \
       --lanes N --rtl build/scratch/mutants/final/NAME/rtl --no-probe --only workload

=============================================  =====  ==========================================================
mutant                                         lanes  first failing line
=============================================  =====  ==========================================================
first covariance read in cycle 7, not 9        4      update reads u2 of slot 0 before the equalizer writes it,
                                                      cycle 199
first covariance read in cycle 12, not 9       4      w0 of slot 2 overwritten before its update reads it, cycle
                                                      77
first covariance read in cycle 9, not 15       2      update reads u2 of slot 0 before the equalizer writes it,
                                                      cycle 390
``LATE_FIRST`` at 23, not 21                   4      late queue select on slot 2 while the update of slot 1
                                                      reads it at offset 22, cycle 52
``u1`` written into slot ``s + 1``             4      update reads u1 of slot 0 before the equalizer writes it,
                                                      cycle 12
``e`` written in the read stage, 7 cycles      4      e of slot 2 overwritten between the reads of its update,
early                                                 cycle 76
one shared select (late reads on the early     4      two updates on the input queue's early read select at
select)                                               offsets 24 and 3 at start separation 21
=============================================  =====  ==========================================================

Each line was printed as ``%Error: rls_engine.sv:LINE: Assertion failed in
subband_equalizer_tb.dut.u_equalizer.u_rls...``, and the run failed. The
shared-select mutant, run again with ``+verilator+error+limit+6``, also
failed at separation 25 (offsets 29 and 4), in the per-cycle check (offsets 24
and 3) and in the select check. The first three mutants move every start and
are also caught by the RLS start monitor of ``make bench``. The third is the
two-lane schedule before its first read moved to cycle 15. The four-state
simulation also stops on the ``u1`` mutant at cycle 12.

Results
-------

======================================================  =======================  =======================
run                                                     before                   after
======================================================  =======================  =======================
``make bench LANES=4 JOBS=4``                           12 of 12, runs 12.4 s,   12 of 12, runs 13.1 s,
                                                        43 s with the build      44 s with the build
``make bench LANES=2 JOBS=4``                           12 of 12, runs 20.3 s    12 of 12, runs 22.3 s,
                                                                                 53 s with the build
``make unit-equalizer JOBS=4``                          not run                  42 of 43, see below
sign-off ``design,bench`` (two lanes)                   not run                  pass, bench 46 s
sign-off ``coverage`` (two lanes), lines                1,147 of 1,157, 99.14%   1,178 of 1,190, 98.99%
sign-off ``coverage`` (two lanes), branches             539 of 550, 98.0%        549 of 562, 97.69%
``make check-four-state``, both lane counts             not run                  pass
``make lint``, both lane counts                         clean at four lanes      clean
``make bench-test``                                     not run                  pass, 2.1 minutes
======================================================  =======================  =======================

The new points that coverage leaves are the queue entries of the table check,
whose loop never runs at two lanes, and the name function of the queue
messages, which only a failing assertion calls.

The equalizer unit bench's mutant ``first_read_2`` (the first covariance read
in cycle 9 at two lanes) now stops on the queue assertion at cycle 390 before
the bench prints its own ``FAIL`` line, so the suite, which expects that
line, counts it as not rejected. With the suite's expected result changed to
the assertion's text, all 43 runs pass. That one-line change is to the unit
suite's script and is not part of this commit. Until it is made, ``make unit``
fails on that mutant.

Not checked: the four-lane sign-off bench, which does not exist yet, so the
assertions at four lanes ran only in ``make bench LANES=4`` and the unit
benches. The per-cycle check of two updates on one select could only be made
to fail together with the table check, since any start separation small
enough to meet on a select first meets on the multiplier.
