Channel hold metal revision
===========================

The change in this folder gives each of the four channels its own adaptation
hold. It is release 1.6 of all three blocks and is made in metal alone: the
same patch is wired into the spare cells of each block's release 1.5 routed
database of record, so every base mask stays. The sources in rtl/ stay as they
are, and you apply rtl.patch to a copy of them (``patch -p1`` or ``git apply``
from the repository root).

Function
--------

A one-beat control packet with opcode 0x08 writes the 4-bit setting
``channel_hold`` from ``tdata[3:0]``, bit k for channel k. The setting takes
effect like the hold setting and is 0 after a core reset. The pair of adapted
channel k is held in a data block when the hold setting is 1, when the bit of
that block's reference channel is set, or when bit k is set. A held pair's RLS
updates are not committed, so the equalizer goes on with the weights it has.
The interface specification, section Channel hold, gives the full rule with
restarts and changes of reference. With every bit at 0 the block behaves
exactly as release 1.5, so the locked testbench and vectors pass unchanged.

Implementation
--------------

=====================  ===========================================================
unit                   change
=====================  ===========================================================
configuration decoder  ``OPCODE_CHANNEL_HOLD`` (0x08) and ``config_channel_hold``,
                       four registers on the core reset, written at the packet's
                       last beat. A 0x08 packet of more than one beat is discarded
                       like the other one-beat packets.
sequencer              ``current_channel_hold``, ``previous_channel_hold`` and
                       ``eq_channel_hold``, four registers each on the core reset,
                       loaded at ``block_start`` beside the hold setting's stages
RLS engine             inputs ``reference`` and ``channel_hold``. A register
                       ``pair_hold`` holds, for each slot s, the reference's
                       bit OR the bit of channel (``reference`` + 1 + s)
                       mod 4, and ``start_hold`` the hold setting OR the bit
                       of ``next_slot``. A start clears its pair's commit flag
                       when ``start_hold`` is set, where it read ``hold``.
equalizer              ``eq_channel_hold`` and ``eq_reference`` to the RLS engine
top level              ``config_channel_hold`` and ``eq_channel_hold``
=====================  ===========================================================

The change adds 20 registers, all with an asynchronous reset, so it maps onto
20 spare reset flops. The registers of record that load at ``block_start``
(the settings' stages, ``eq_block`` and the readback channel stages) are
clocked from ``clk_core`` without a clock gate and take their load enable as
logic ahead of the D pin. Synthesis of the patched sources builds the 12 new
stage registers and the decoder's four in the same way and adds no clock gate,
so each maps onto a spare reset flop with a spare multiplexer as its enable.
The RLS engine's four run on its frame clock behind the clock gate of record,
which the stage keeps, so each takes a spare multiplexer on that gate's enable.
The remaining gates are the opcode decode, the selection of the started pair's
bit and the commit condition.

Files
-----

========================================  ================================================
file                                      content
========================================  ================================================
rtl.patch                                 the change to rtl/, for ``patch -p1`` from the
                                          repository root
faults/mutate.py                          plants one mutant of the patch's lines
channel_hold_tb.sv                        the change's testbench, written from the
                                          interface specification
run_test.sh                               the change's test: the testbench on the unchanged
                                          sources (must fail) and the patched ones (must
                                          pass) at two and four lanes, or the testbench on
                                          a patched netlist (``--netlist``)
generate_vectors.py                       writes the cases from the reference model
cases/                                    the change's vectors, one folder per case
========================================  ================================================

Applying the change
-------------------

The metal revision of release 1.7 applies this patch and then
``eco/stall_readback/rtl.patch`` to a copy of rtl/ (``make revision``). Its
design files, in ``eco/revision/designs``, keep each block's top, defines,
clocks, macros, flow entries and locked testbench runs, and differ from the
block's own design file only in the folder of their sources. The locked
testbench runs on the sources with both patches in the stall readback mend's
test (``eco/stall_readback/run_test.sh``), since the locked stall_two case
fails on the channel hold alone.

Mutants
-------

Sign-off's faults of the revisions plant mutants of the patch's lines and run
the change's own test on each. ``faults/mutate.py NAME``, run from the
repository root, edits rtl.patch in place, replacing exactly one added line
by one other line, so every hunk keeps its line counts and the patch still
applies. It stops with an error if the line is not found exactly once.

=============  ==============================================================
mutant         edit
=============  ==============================================================
wrong_slot     ``pair_hold_next`` of slot s reads the bit of channel
               ``reference`` + s, the channel of the slot before
stage_dropped  ``previous_channel_hold`` loaded from ``config_channel_hold``,
               so the setting acts one data block early
opcode_bit     ``OPCODE_CHANNEL_HOLD`` = 0x09, so 0x08 packets are ignored
reset_on_tie   no core reset on ``config_channel_hold``
=============  ==============================================================

The reset mutant removes the reset of the decoder's register rather than a
stage's. A stage register without a reset is loaded again at the block starts
before the first data block is equalized, so its missing reset has no effect
at the ports that a test could see.
