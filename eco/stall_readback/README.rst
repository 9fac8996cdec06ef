Stall readback mend
===================

The change in this folder mends two rules of the readback during an input
stall (interface specification, section Readback during an input stall). It
is release 1.7 of all three blocks, made in metal alone with the channel hold:
``rtl.patch`` applies after ``eco/channel_hold/rtl.patch`` to a copy of the
sources in rtl/, and the metal-only stage wires both into the spare cells of
each block's release 1.5 routed database of record.

Function
--------

A readback request that arrives while another is pending (interface
specification, section Weight readback) is ignored and gets no packet, also
during a stall. The release 1.6 decoder latched such a request whenever it held
none itself, and a stall answered it with a second stall packet once the
first request's stall packet had cleared the sequencer's stage.

The core counts a cycle as starved when no whole set and no sample beat
waits. The marker that a front-end reset writes into the input FIFO is not a
sample beat. In release 1.6 a marker at the FIFO head started the starved
count again and ended a stall, so the stall packet after a front-end reset
left up to 1,933 cycles after its request, and a request after the reset in a
lasting stall waited a full N = 1,024 cycles again.

While sets keep arriving, no packet, sample or latency changes.

Implementation
--------------

=====================  ===========================================================
unit                   change
=====================  ===========================================================
configuration decoder  input ``readback_queued``. An 0x06 request is taken only
                       when the decoder holds none and the sequencer holds none.
stall reader           input ``fifo_last``, bit 32 of the FIFO word. A word with
                       ``last`` and without ``control`` is the reset marker and
                       counts as starved.
top level              ``readback_queued`` to the decoder, ``fifo_data[32]`` to
                       the stall reader
=====================  ===========================================================

The change adds no register. Its gates are the decode condition and the
starved term.

Files
-----

==========================  ======================================================
file                        contents
==========================  ======================================================
``rtl.patch``               the RTL change
``stall_readback_tb.sv``    the change's testbench, from the interface specification
``run_test.sh``             every case on the sources before and after the change,
                            at two and four lanes, the locked testbench on the
                            changed sources, or every case on a gate netlist
``faults/mutate.py``        mutants of the patch for the sign-off's fault runs
==========================  ======================================================
