Rehearsal change: frame stamp
=============================

The change in this folder adds a frame stamp to the output stream of the design
of record. It is never released. It serves one rehearsal of the metal-only ECO
stage on the release 1.5 database, so it adds registers with a load enable,
gates of several functions and nets that cross the central band, while every
run of the locked testbench still passes. The sources in rtl/ stay as they are,
and you apply rtl.patch to a copy of them (``patch -p1`` or ``git apply`` from
the repository root).

Function
--------

A one-beat control packet with opcode 0x0A turns the stamp on when
``tdata[0]`` is 1 and off when it is 0. It takes effect like the other settings
(interface specification, section Configuration packets), from set n, the first
set whose channel 3 beat follows it. A packet of more than one beat is discarded
whole, and a core reset turns the stamp off. No test vector carries opcode 0x0A,
so the locked runs never see the stamp.

While the stamp is on, bits 7:0 of every channel 0 sample beat carry bits 7:0
of the data block whose equalization produced the beat. The other bits and the
other channels are unchanged. Data block T is equalized during block T + 2, and
a block holds eight output sets, so output set n carries (n - 16) / 8, rounded
down, modulo 256.

Implementation
--------------

=====================  ===========================================================
unit                   change
=====================  ===========================================================
configuration decoder  opcode 0x0A and ``config_stamp``, one register on the core
                       reset like the other settings
output queue           ``stamp``, eight registers without reset, loaded at each
                       frame start while the stamp is on, and a select of eight bits
                       in the queue's write data for channel 0
top level              the stamp, the sequencer's ``eq_block[7:0]``
=====================  ===========================================================

The opcode decode reads the input FIFO's read register and the decoder's packet
state, and the stamp bank and its select stand beside the output queue in the
east of the band. The stamp reads the sequencer's block count, whose registers
stand in the middle of the band, about 450 to 600 um from the nearest spare that
the change uses (rehearsal run record).

Synthesis of the patched sources with the block's settings adds nine registers
and one inferred clock gate, on the stamp bank's enable. The metal-only stage
adds no clock gate, so it maps that enable onto a spare multiplexer for each bit.

Test
----

``eco/rehearsal/run_test.sh`` copies rtl/ twice into build/rehearsal_test, patches
one copy and then runs these steps, each of which stops the script on a fault:

#. ``unused_opcode.py`` reads every ``input*.hex`` under tests/cases and fails if
   bits 31:24 of any control beat hold 0x0A. It is then run on a copy of the
   config vectors with one stamp packet added, where it must fail.
#. ``frame_stamp_tb.sv`` is built with Verilator on both copies. It must fail on
   the unchanged sources and pass on the patched ones.
#. Every run of the locked testbench is made on the patched sources through
   scripts/run_bench.py. ``--own-only`` leaves this step out.

``JOBS`` sets the build jobs (4 by default) and ``REHEARSAL_BUILD`` another build
folder.

The stamp testbench offers 56 sets of random samples after a reset of both
domains. The coefficients stay zero, so every sample word is zero without the
stamp. The stream turns the stamp on before set 0, holds a two-beat stamp packet
between channels 0 and 1 of set 10, which must be discarded, and turns the stamp
off between channels 1 and 2 of set 40. The testbench expects (n - 16) / 8,
rounded down, modulo 256 in the low byte of channel 0 for sets 0 to 39 and zero
in every other word.

=====================  ===================  ===================
run                    unchanged sources    patched sources
=====================  ===================  ===================
stamp testbench        fails, 32 beats      passes
locked testbench       not run              12 of 12 runs pass
=====================  ===================  ===================
