Subband channel equalizer interface
===================================

The equalizer takes four channels of complex samples on one AXI4-Stream input
on ``clk_fe`` and returns the four equalized channels on one AXI4-Stream output
on ``clk_core``. You configure the block with control packets on the same
input, and you can read the weights of one channel back as a packet on the
output. All four outputs have the same fixed latency in samples. The
arithmetic behind every output value is given in the Subband channel equalizer
specification, and the reference model reproduces it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``s_axis_tdata``
     - in
     - 32
     - clk_fe
     - west
     - Input beat data
   * - ``s_axis_tuser``
     - in
     - 3
     - clk_fe
     - west
     - Channel tag (bits 1:0) and control flag (bit 2)
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_fe
     - west
     - Last beat of a control packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_fe
     - west
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk_fe
     - west
     - Input beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 32
     - clk_core
     - east
     - Output beat data
   * - ``m_axis_tuser``
     - out
     - 3
     - clk_core
     - east
     - Channel tag (bits 1:0) and control flag (bit 2)
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_core
     - east
     - Channel 3 of a sample set, or last beat of a readback packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_core
     - east
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     - east
     - Output beat taken when high with ``m_axis_tvalid``
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - Core clock, 75 MHz
   * - ``clk_fe``
     - in
     - 1
     -
     - south
     - Front-end clock, 37.5 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     -
     - south
     - Core reset, active low
   * - ``rst_fe_n``
     - in
     - 1
     -
     - south
     - Front-end reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - Scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - Scan chain outputs, tied low in the RTL and stitched after placement

Chain 0 of the scan ports holds the ``clk_fe`` flops and chains 1 to 7 the
``clk_core`` flops. In shift mode both clocks run at 40 ns.

Each stream port is timed against the clock of its stream, and each scan port
against the clock of its chain:

==============  ========  ==========================  ===========================
ports           clock     input delay (min, max)      output delay (min, max)
==============  ========  ==========================  ===========================
``s_axis_*``    clk_fe    0.0, 12.0 ns                0.0, 12.0 ns
``m_axis_*``    clk_core  0.0, 5.3 ns                 0.0, 5.3 ns
``scan_*``      chain     0.0, 10.0 ns                0.0, 10.0 ns
==============  ========  ==========================  ===========================

Beats
-----

Both streams carry 32-bit beats of two kinds, told apart by ``tuser[2]``.

=================  ==============================  ===================================
field              sample beat (``tuser[2]`` = 0)  control beat (``tuser[2]`` = 1)
=================  ==============================  ===================================
``tdata[15:0]``    I, signed Q1.15                 packet data
``tdata[31:16]``   Q, signed Q1.15                 packet data, opcode in ``[31:24]``
                                                   of the first beat
``tuser[1:0]``     channel                         ignored on input, readback channel
                                                   on output
``tlast``          ignored on input, 1 on          1 on the last beat of the packet
                   channel 3 on output
=================  ==============================  ===================================

Sample sets
-----------

A sample set is four sample beats of one sampling instant, channel 0, 1, 2 and
3 in that order. You must send samples as whole sets in that order. Sets are
numbered n = 0, 1, 2 and so on from the first whole set received after a core
reset. Frame n of the core takes input set n and produces output set n. Eight
frames make a block, so set n belongs to block n div 8, and data block T is
made of sets 8T to 8T + 7.

Control beats and sample beats are decoded separately, so a packet may lie
inside a sample set and a set may lie inside a packet.

Configuration packets
---------------------

A packet is a run of control beats ending at the beat with ``tlast`` = 1. The
opcode is ``tdata[31:24]`` of its first beat. Bits that the table does not
name are ignored and should be zero.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Opcode
     - Packet
     - Beats
     - Fields
   * - 0x01
     - Coefficients
     - 1 + N
     - First beat: start address A in ``tdata[6:0]``. Beat i of the N data
       beats (i = 0 to N - 1): ``h[(A + i) mod 128]`` in ``tdata[15:0]``,
       Q1.15.
   * - 0x02
     - Forgetting factor
     - exactly 2
     - First beat: lambda in ``tdata[15:0]``, UQ0.16. Second beat: delta =
       1/lambda - 1 in ``tdata[17:0]``, UQ0.20.
   * - 0x03
     - Reference select
     - 1
     - Reference channel in ``tdata[1:0]``
   * - 0x04
     - Adaptation hold
     - 1
     - ``tdata[0]`` = 1 holds adaptation, 0 releases it
   * - 0x05
     - Adaptation restart
     - 1
     - none
   * - 0x06
     - Readback request
     - 1
     - Channel in ``tdata[1:0]``
   * - 0x08
     - Channel hold
     - 1
     - ``tdata[3:0]``, one hold bit per channel (bit k for channel k).
       Release 1.6 only, see Channel hold

The block does not compute delta. You must send the delta that belongs to your
lambda, and because delta has 18 bits, lambda must be above 0.8.

The settings that the packets write are:

==============  =====  =======  ===========================  ========
setting         width  format   value after a core reset     opcode
==============  =====  =======  ===========================  ========
h[0] to h[127]  16     Q1.15    0                            0x01
lambda          16     UQ0.16   64881 (0.99)                 0x02
delta           18     UQ0.20   10592                        0x02
reference       2      channel  0                            0x03
hold            1               0                            0x04
channel_hold    4      bits     0                            0x08
==============  =====  =======  ===========================  ========

The coefficients are zero after a core reset, so every output stays zero until
you load a prototype. You must load one after every core reset. The prototype
h serves both the analysis and the synthesis bank.

When a control beat takes effect depends only on its place in the input
stream, not on the timing of the beats. The core decodes control beats only
between frames and takes no control beat while a whole set waits for its
frame. A beat therefore acts on set n, the first set whose channel 3 beat
follows it, and on every later set:

* Each coefficient beat is used from frame n on by both banks.
* Lambda, delta, reference, hold, channel hold and restart take effect at the
  packet's last beat. The core samples them at the first frame of every block, so they apply
  to data block ceil(n / 8), the first block that starts at frame n or later,
  and to the blocks after it. A restart takes effect once, at that data
  block.
* A readback request is handled as described under Weight readback.

Hold stops the RLS updates from the data blocks that it applies to, and the
equalizer goes on with the weights it has. A restart, or a reference that
differs from the previous block's, starts every pair of the three adapted
channels again from w0 = (1, 0), w1 = 0, x(m - 1) = 0 and P = P_INIT I for
that data block, and drops the updates from earlier blocks. A reference packet
that names the current reference changes nothing.

Channel hold
~~~~~~~~~~~~

Release 1.6 adds a hold for each channel, so that you can calibrate one
element of the tile while the equalizers of the other channels go on adapting.
Inject the calibration tone into one element's front end, set that channel's
bit with a channel hold packet (opcode 0x08) before the tone reaches the
block, and clear the bit after the tone has ended. The channel's pair then
adapts again from the weights it had before the hold.

A channel hold packet is one beat. ``tdata[3:0]`` gives one hold bit for each
channel, bit k for channel k, and replaces the whole setting, so a packet
that clears every bit releases every channel. Like the hold setting, the
setting takes effect at the packet's last beat and applies to data block
ceil(n / 8) and on, where n is the set that the beat acts on. A beat placed
before the channel 3 beat of set 8T therefore applies to data block T, and a
beat placed after it applies to data block T + 1.

Every pair's error is taken against the reference channel, so a tone on the
reference disturbs every pair. A set bit of the channel that is the reference
of a data block therefore holds every pair, as the hold setting does. For
data block T, with reference r, hold setting h and channel hold bits c, the
pair of adapted channel k is held as follows:

=====  ==========  ==========  ===============================================
``h``  ``c[r]``    ``c[k]``    pair of channel k in data block T
=====  ==========  ==========  ===============================================
0      0           0           adapts
0      0           1           held
0      1           0 or 1      held, as is every pair
1      0 or 1      0 or 1      held, as is every pair
=====  ==========  ==========  ===============================================

A held pair's RLS updates from that data block are not committed, and the
equalizer goes on with the weights it has. Its readback packets return those
weights, unchanged from block to block while it stays held. A pair that is not
held adapts exactly as it would without the setting.

Restart and a change of reference act on held pairs as on the others:

* A restart, or a reference that differs from the previous block's, starts
  every pair of the three adapted channels again from the values given above
  for that data block and drops the updates from earlier blocks, whatever the
  hold bits are.
* A pair that is held in the data block of a restart keeps ``w0`` = (1, 0) and
  ``w1`` = 0 until the first data block in which it is not held, and adapts
  from those weights then.
* The bits name channels, not slots. After a change of reference, a held
  channel stays held in whichever slot it moves to. If the new reference's own
  bit is set, every pair is held from that data block.
* The hold setting and the channel hold bits are independent. Releasing the
  hold setting leaves the pairs whose bits are set held, and clearing a bit
  while the hold setting is 1 releases nothing until the hold setting is 0.

A core reset clears every bit. A channel hold packet with more than one beat
is discarded whole, and a packet cut by a front-end reset applies nothing.
With every bit at 0 the block behaves exactly as release 1.5. The base layers
of release 1.5 do not decode opcode 0x08 and discard the packet as an unknown
opcode, so send it only to a release 1.6 block (see the integration notes).

Output stream
-------------

Output set n is four sample beats, channel 0 to 3, with ``tuser`` = {0,
channel} and ``tlast`` = 1 on channel 3. Readback packets share the stream.
Each leaves as 33 contiguous beats, with ``m_axis_tvalid`` high from the first
to the last, between two sample sets, never inside a set.
Apart from that rule, the order of readback packets and sample sets is free,
so a checker must compare the sample beats and the readback packets as two
separate sequences.

The output queue holds at least 16 sample beats and, apart from them, one
readback packet.

Weight readback
---------------

A readback packet carries the weights of one channel that the equalizer used
for one data block, that is the weights after the updates from earlier blocks
and before the update from that block. The equalizer forms y = conj(w0) x(m) +
conj(w1) x(m - 1) with them (specification, section Equalizer).

============  =============================================  ===============
beat          ``tdata``                                      ``tuser``
============  =============================================  ===============
0             {8'h06, 6'b0, channel[1:0], data_block[15:0]}  {1, channel}
1 + 2k        w0 of subband k (k = 0 to 15)                  {1, channel}
2 + 2k        w1 of subband k                                {1, channel}
============  =============================================  ===============

``tlast`` is 1 on beat 32 only. Weights are Q2.14, real part in
``tdata[15:0]`` and imaginary part in ``tdata[31:16]``. The data block number
counts from 0 after a core reset and wraps at 2^16. For the reference channel
of that block the packet returns w0 = (16384, 0) and w1 = 0.

A request whose last beat acts on set n (see Configuration packets) is first
eligible for data block ceil(n / 8). It is served with the first data block
from then on whose equalization starts with the readback buffer empty. Data
block T is equalized during block T + 2, in frames 8T + 16 to 8T + 23, and the
packet is complete when those frames have run. The request is pending from its
last beat until frame 8T + 16 starts, where T is the data block that serves
it. With the buffer empty and the output flowing, T = ceil(n / 8), which the
reference model also assumes.

In release 1.0 the weights are read only while frames run, and a frame runs
only when a sample set has been received, so you must keep sending sample sets
after a request until its packet has arrived. With the readback buffer empty,
the 31 sets that follow the request are always enough. Release 1.1 also
answers a request while the input is stalled, as the next section describes.

Readback during an input stall
------------------------------

Release 1.1 answers a pending request within a fixed time when you stop
sending samples. Nothing changes while samples keep arriving: every packet,
every output sample, the latency and the throughput are exactly those of
release 1.0.

The core counts a cycle of ``clk_core`` as starved when no whole sample set
waits and no sample beat waits at the head of the input FIFO. A control beat
that waits does not end starvation, and neither does a part of a set that the
core has already taken. The reset marker of a front-end reset is not a sample
beat, so it does not end starvation and does not start the count again. While
at least one request is unanswered (pending, or with the packet being built),
the core counts consecutive starved cycles, and it starts the count again at
any cycle that is not starved. The input is stalled when the count reaches
N = 1,024 cycles, at both lane counts, and the stall lasts until the first
cycle that is not starved. At the specified input rate a set arrives every 64
cycles at two lanes, so N lies far above any gap that frame pacing leaves. A
stopped output is never a stall, because frames then stop with sets waiting.

The unanswered requests are served oldest first:

#. the request whose packet the equalizer is building in the current block, if
   the stall falls inside that block. At a block boundary that packet is
   already complete, and the request is answered;
#. a request that waits for the readback buffer;
#. the request that is due at the next block;
#. the request that the last block start took;
#. a request that has been decoded and not yet taken by a block start.

Items 2 to 5 are the stages that a pending request passes through, and only
one request is pending at a time, so at most two requests are unanswered.

During a stall the core reads the weights of the oldest unanswered request's
channel and sends them as a stall packet as soon as the readback buffer is
free. A stall packet replaces a packet that the equalizer had begun for the
same request. The request is then retired, so no later block sends a packet
for it. A request that is decoded while the stall lasts and is not ignored is
answered after the packets before it, with no new wait of N cycles. No frame
starts while the weights are being read, so a set that arrives during the read
waits for it to end.

A stall packet has the beats, ``tuser`` and ``tlast`` of a normal packet. Its
header differs in two fields that are zero in a normal packet:

============  ======================================================
bits          stall packet header
============  ======================================================
31:24         8'h06
23            1, marks a stall packet
22:21         0
20:18         frames of the data block that had run, 1 to 7, or 0
              when all eight had run
17:16         channel
15:0          the data block whose equalization ran last. Before data
              block 0 has been equalized, it gives the blocks before
              0 modulo 2^16: 0xFFFD with no frame run since the core
              reset, 0xFFFE after 1 to 8 frames, 0xFFFF after 9 to
              16, with every pair at (16384, 0) and 0
============  ======================================================

Beats 1 to 32 give, for each subband k, w0 and w1 as the equalizer would read
them when the stall began. For the reference channel they are (16384, 0) and 0.
For a pair with no update written since the last restart they are also
(16384, 0) and 0. Otherwise each word is the one that the last RLS write-back
left in the weights memory. An update writes ``w0`` 25 cycles after its
covariance read and ``w1`` 30 cycles after it, and update ``i`` of a block
reads its covariance in block cycle 15 + 42 i at two lanes and 9 + 21 i at
four (specification, section RLS update). A write-back counts as done when it
falls before the first cycle of the frame that did not run. After a stall
inside a block some subbands therefore show the update from this block and
some the one before, and one pair can show its new ``w0`` with its old ``w1``.
At two lanes, for example, a stall after two frames falls inside update 2,
whose ``w0`` is written in cycle 124 and ``w1`` in cycle 129. A pair counts as
updated from its ``w0`` write, so a restarted pair whose first update has
written ``w0`` and not yet ``w1`` shows the new ``w0`` with the ``w1`` word
written before the restart. At a block boundary (frames field 0), channels map
to slots by the reference of the data block in the header, before any restart
or change of reference that the next block brings. The reference model
computes the packet from the same schedule at either lane count.

With the output ready and no sample beat arriving, the stall packet's last
beat leaves at most N + FRAME + 80 cycles of ``clk_core`` after the request's
last beat on the input when at most one set is ahead of the request, waiting
or with its frame running, that is 1,168 cycles at two lanes and 1,136 at
four. Each further set ahead of the request adds FRAME + 1 cycles. A second
request that is not ignored and is decoded before the first stall packet's
last beat gets its packet at most 69 cycles after that beat. As in release
1.0, a request that arrives while another is pending (see Weight readback) is
ignored and gets no packet, also during a stall.

The frame credit (section Output stream) is withheld from the cycle after the
read begins until the cycle after its last word, so the first frame after a
stall read starts two cycles after that word at the earliest.

A set whose first sample beat reaches the core within a few cycles of the
count reaching N can get either answer: a stall packet now, or the normal
packet later. It never gets both or neither.

Throughput and latency
----------------------

The core processes one sample set per frame of 64 ``clk_core`` cycles, so the
sustained rate is 75 MHz / 64 = 1.17 MS/s per channel. The four-lane build
has frames of 32 cycles and 2.34 MS/s. The input accepts one
beat per ``clk_fe`` cycle into a 16-beat FIFO and lowers ``s_axis_tready``
before the FIFO fills.

The rate holds for sample beats alone. Control beats are decoded between
frames, so a control packet at the full input rate delays the frames behind
it by up to 8 cycles plus one for each beat that waits in the FIFO and two
for each beat still to come from ``clk_fe`` (250 cycles for all 128
coefficients). Leave room for configuration in your input rate.

A frame starts when all of these hold:

* a whole sample set has been received
* the output queue has room for four sample beats beyond every sample beat
  still in flight
* no frame and no initialization sweep is running

Between frames the datapath is held. A slow input or a stalled output
therefore stretches the time between frames but changes no output value.

The latency is fixed at ``LATENCY`` samples, the same on all four outputs
(specification, section Parameters). On the reference channel, output
sample n is input sample n - ``LATENCY`` at unity gain, with the small error
that the prototype leaves. Because output set n is produced only by frame n, the last
``LATENCY`` sets of a stream stay inside the block until further sets follow
them. Send ``LATENCY`` sets of zeros to flush them.

Resets
------

Both resets are active low. Each pin drives only reset synchronizers, which
clear as soon as the pin falls and release on the second rising edge of their
own clock after it rises. The work that follows a reset (the FIFO clear, the
reset marker and the initialization sweep) is started by registers that the
reset sets, so it does not depend on how long the pin stays low. With
``test_mode`` = 1 the synchronizers pass the pins through, and the figures
below do not apply.

======================  ===========  =================================================
reset                   minimum low  ``s_axis_tready`` high again
======================  ===========  =================================================
``rst_fe_n`` alone      5 ns         5 ``clk_fe`` edges after ``rst_fe_n`` rises, once
                                     the FIFO has room for the reset marker
``rst_core_n`` alone    5 ns         515 ``clk_core`` edges and then 3 ``clk_fe``
                                     edges after ``rst_core_n`` rises
both                    5 ns each    the later of the two
======================  ===========  =================================================

The recovery takes one edge more in each domain when the pin rises close to a
clock edge. In the four-lane build the sweep is 256 cycles and the core reset's
recovery 259 ``clk_core`` edges. The minimum length is set by the minimum pulse width on the reset
pin of the synchronizer flops, which is 4.2 ns at the slow corner (ss, 1.60 V,
100 C) for an input transition of 2.5 ns, so 5 ns covers transitions of up to
2.5 ns. Both clocks must run for the release, but neither needs an edge while
the pin is low. At power-up you must assert ``rst_core_n``, with or without
``rst_fe_n``, because a ``clk_fe`` reset alone does not set the FIFO pointers.

Core reset
~~~~~~~~~~

When ``rst_core_n`` falls, ``s_axis_tready`` and ``m_axis_tvalid`` fall at
once. The settings return to their defaults, set and block numbering start
again, and the output queue and the readback buffer are emptied. Output beats
not yet taken are lost, including a beat waiting on the port, so a readback
packet cut by the reset ends without ``tlast`` and your receiver must drop it.
``m_axis_tvalid`` also stays low in the first ``clk_core`` cycle after the
release, and the first output beat after a core reset is channel 0 of output
set 0.

After the release the core clears the input FIFO with a clear request that
crosses to ``clk_fe`` and returns as an acknowledge, in about 11 ``clk_fe``
cycles. Beats accepted before the reset and not yet read by the core are lost.
The initialization sweep of 512 ``clk_core`` cycles starts at the third
``clk_core`` edge after ``rst_core_n`` rises and writes every SRAM word and
every coefficient. The core then discards sample beats until a channel 0 beat,
so a set cut by the reset never joins the next one. A core reset during the
sweep starts the sweep again.

Front-end reset
~~~~~~~~~~~~~~~

``rst_fe_n`` alone never reaches a ``clk_core`` register. When it falls,
``s_axis_tready`` falls at once, the framer is cleared, and the write side of
the FIFO stops with its pointer held, so the pointer that the core reads never
jumps. The beat accepted at the last ``clk_fe`` edge before the fall, or the
beats of the last two edges, can be lost, and every earlier beat reaches the
core in order. The core goes on with the beats already in the FIFO and keeps
its state, its settings and the set count. ``m_axis`` is not affected.

After the release the write side puts a reset marker into the FIFO ahead of
any new beat, waiting for room if the FIFO is full. When the core reads the
marker, it drops any partial sample set and closes any open control packet.
Coefficient beats decoded before the marker stay written, and no other setting
of a closed packet is applied, so you must send a cut packet again from its
first beat. The framer discards sample beats until a channel 0 beat.

Both resets
~~~~~~~~~~~

When the two resets overlap, in either order and with any offset, the result
is that of a core reset. The clear empties the FIFO whatever the write side
held, and the marker that follows it has no effect. Resets that do not overlap
act one after the other. You may assert either reset at any time, also during
the recovery from an earlier one. A ``clk_fe`` reset during the FIFO clear does
not disturb the clear.

A transfer offered on ``s_axis`` while either pin is low, or during the
recovery, is not accepted because ``s_axis_tready`` is low. Keep the beat on
the port. It is taken when ``s_axis_tready`` rises, and a sample beat of
channel 1 to 3 at the start of the new stream is then discarded.

Special cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Control packet arrives during a frame
     - It waits in the FIFO and is decoded between frames. Its effect is set
       by its place in the stream (see Configuration packets).
   * - Control packet inside a sample set
     - The set goes on after the packet, and the packet acts on that set.
   * - Sample beats inside an open control packet
     - They go to the sample set, and the packet goes on with the next
       control beat.
   * - Coefficients changed in the middle of a block
     - Each coefficient is used from the next frame on, by both banks.
       Output sets near the change mix old and new coefficients, as the model
       computes them.
   * - Reference changed during adaptation
     - The new reference applies from the next data block, whose pairs all
       restart. Slot s of the weights and covariance holds channel
       (ref + 1 + s) mod 4, so each slot changes channel with the reference.
   * - Several packets of one setting before one block starts
     - The last value is used. Several restarts give one restart.
   * - Readback while the RLS engine writes the same weight
     - The packet carries the weights used for the data block in its header.
   * - Readback request while another is pending
     - The new request is ignored. It never stalls the input.
   * - Readback request while the readback buffer is full
     - The request stays pending until the equalization of a block starts
       with the buffer empty (see Weight readback).
   * - ``m_axis_tready`` low during a readback packet
     - The packet stays whole and contiguous. Sample beats wait behind it,
       and frames stop when the output queue runs out of credit.
   * - Forgetting-factor packet of other than two beats
     - Discarded whole, up to its ``tlast``. No setting changes.
   * - One-beat opcode (0x03 to 0x06, 0x08) with more beats
     - Discarded whole, up to its ``tlast``.
   * - Unknown opcode
     - Discarded whole, up to its ``tlast``.
   * - Coefficient packet with more than 128 data beats
     - The address wraps modulo 128, and later beats overwrite earlier ones.
   * - Sample beat with an out-of-order channel tag
     - The partial set is discarded. If the beat is channel 0, it starts a new
       set. Otherwise it and every later sample beat are discarded until a
       channel 0 beat.
   * - Transfer offered during either reset or its recovery
     - Not accepted (see Resets).
   * - First sample beats after either reset
     - Discarded until a channel 0 beat (see Resets).
