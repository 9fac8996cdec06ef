Subband channel equalizer specification
=======================================

The equalizer matches the responses of four digitized channels of a
phased-array tile to one reference channel. Each channel is split into 16
subbands by a 2x-oversampled polyphase DFT filter bank, the three adapted
channels are filtered in every subband by two complex taps that a
recursive-least-squares (RLS) engine adapts, and a matching synthesis bank
rebuilds the four streams. The reference channel takes the same path with the
taps fixed at (1, 0), so all four outputs have the same latency.

The block is ``subband_equalizer`` on sky130hd with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. ``clk_core`` runs at 75 MHz and
``clk_fe`` at 37.5 MHz. The ports, the packet formats and the resets are
specified in the Subband channel equalizer interface.

Parameters
----------

===================  =====  ==============================================
name                 value  meaning
===================  =====  ==============================================
``LANES``            2      real multiply-accumulate lanes per filter bank
``FRAME``            64     core cycles per frame, 128 / ``LANES``
``BLOCK``            512    core cycles per block, 8 frames
``M``                16     subbands
``D``                8      decimation, samples per block
``TAPS``             128    prototype length
``P_INIT``           2^30   initial diagonal of P, 4.0 in Q4.28
``ENERGY_FLOOR``     2^10   regressor-energy floor, Q4.30 units
``SHIFT_ANALYSIS``   15     rounding shift of the analysis branches
``SHIFT_SYNTHESIS``  11     rounding shift of the synthesis terms
``LATENCY``          161    reference-path delay, input set to output set
===================  =====  ==============================================

The table gives the values of the design of record, two lanes, which the size
rule chose (run record Lane count by the size rule). ``LANES`` = 4 is the
four-lane speed grade, a second block from the same sources with ``FRAME`` =
32 and ``BLOCK`` = 256 (section Speed grades). The cycle
numbers of the section Schedule between units are given at four lanes, and
Two lanes gives what changes at two. Every other parameter, the arithmetic and
``LATENCY`` do not depend on the lane count.

Speed grades
------------

The design is delivered as three blocks from the same sources. Each has its
own design file, whose define ``EQUALIZER_LANES`` gives the RTL top's
``LANES`` default, and nothing else sets the lane count: synthesis,
equivalence, lint, the four-state, scan and power runs read the define and
pass no parameter of their own.

=================================  ==============  ==========================================  ===============
block                              ``LANES``       design file                                 outline
=================================  ==============  ==========================================  ===============
``subband_equalizer``              2 (no define)   design.json                                 frozen
``subband_equalizer_four_lane``    4               designs/subband_equalizer_four_lane.json    frozen
``subband_equalizer_compact``      2 (no define)   designs/subband_equalizer_compact.json      compact
=================================  ==============  ==========================================  ===============

Every netlist has the top module ``subband_equalizer``, and the compact
block's netlist is the design of record's, byte for byte. The hand-off views
of the four-lane and compact blocks name the cell after the block. The two
blocks in the frozen outline share its pins, SRAM places and supply feed
points, so either fits the same place in the chip. The compact block has its
own outline, macro and pin places, grid extent, feed points and scan chains
(section Compact outline).

Number formats
--------------

All arithmetic is two's complement. Two operations are used everywhere:

* ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic shift, which
  rounds half up.
* ``satN(v)`` clamps ``v`` to the signed N-bit range.

A complex value is stored as a 32-bit word with the real part in bits 15:0
and the imaginary part in bits 31:16. Complex products are formed from four
exact integer products and rounded once.

==========================  ==========  ======================================
quantity                    format      bits
==========================  ==========  ======================================
input and output samples    Q1.15       16 + 16
prototype coefficients h    Q1.15       16
branch outputs v, FFT data  Q1.15       16 + 16
equalizer weights w0, w1    Q2.14       16 + 16
forgetting factor lambda    UQ0.16      16
delta = 1/lambda - 1        UQ0.20      18
covariance P11, P22, P12    Q4.28       32 per part
P as a multiplier operand   Q4.14       18, ``P >> 14``
gain vector pi, k           Q5.13       18 + 18
alpha                       Q8.28       36
reciprocal r                Q2.16       18, unsigned, at most 2^17 - 1
==========================  ==========  ======================================

Frames and blocks
-----------------

Global frame ``n`` consumes input sample set ``n`` (one sample of each
channel, ``x_c[n]``) and produces output sample set ``n``. Frame ``n`` belongs
to block ``T = n div 8`` at position ``j = n mod 8``. The core clock runs the
datapath only during frames. Between frames the frame-hold clock gates stop
every datapath register and all eight SRAM clocks, so the datapath sees a
block as exactly ``BLOCK`` consecutive cycles and every unit keeps its own
cycle counter in step.

Data block ``m`` passes through the pipeline one stage per block:

=============  ==========================================================
time block     work on data block m
=============  ==========================================================
m              analysis lanes compute the branch outputs v(m)
m + 1          analysis FFT transforms v(m) into X(m)
m + 2          equalizer forms Y(m); RLS updates from block m start
m + 3          synthesis IFFT transforms Y(m) into u(m); RLS updates end
m + 4          synthesis lanes overlap-add u(m) and emit final samples
=============  ==========================================================

The analysis FFT buffer and the synthesis FFT buffer each hold three data
blocks (regions ``m mod 3``), so the writer, the transform and the reader of
each buffer work in different regions. Only the writer's last words of a block
land in the first cycles of the next block, in the region that the transform
then takes, and the transform reads nothing before cycle 12 (Schedule between
units).

Schedule between units
----------------------

The units keep in step without handshakes. Each one counts the same active
cycles, and fixed deadlines keep the reads and writes of a shared buffer
apart. The cycle numbers in this section are for ``LANES`` = 4, and the
section Two lanes gives the changes at two lanes.

Clocks and counters
~~~~~~~~~~~~~~~~~~~

``frame_run`` is a registered output of the sequencer, and a cycle with
``frame_run`` = 1 is an active cycle. Each datapath unit clocks its registers
through its own frame-hold gate. The gate is open in active cycles and while
the core reset is asserted, and gives one rising edge at the end of every
active cycle. Each SRAM port has a gate of its own, which pulses only in an
active cycle that selects the port (section Clock gates). The coefficient
store has a gate of its own that opens only for a coefficient write or a
sweep cycle. Each FFT engine has a second gate for its arithmetic, open in
cycles 14 to 177 of the block. The sequencer, the configuration decoder, the
read side of the input FIFO and the output queue's control run on the ungated
``clk_core``. Every gate has ``scan_en`` as its test enable.

Every datapath unit counts active cycles in its own 8-bit ``cycle`` (0 to
255), which the core reset clears. Frame ``j`` is ``cycle[7:5]`` and the
position in the frame is ``cycle[4:0]``. The unit's block state advances when
``cycle`` wraps from 255 to 0, except at the end of the sweep. Time block
T = 0 is the first block after the sweep, and each unit's block state starts
at its value for T = 0:

==============  ============================================  ==============
unit            block state                                   value at T = 0
==============  ============================================  ==============
analysis bank   T mod 16, region T mod 3                      0, 0
analysis FFT    region (T - 1) mod 3, parity of T - 1         2, odd
equalizer       region (T - 2) mod 3                          1
synthesis FFT   region (T - 3) mod 3                          0
synthesis bank  (T - 4) mod 16, region (T - 4) mod 3          12, 2
sequencer       ``eq_block`` = (T - 2) mod 2^16               65534
==============  ============================================  ==============

The sequencer counts the same active cycles on the ungated clock. The
equalizer takes ``m mod 4`` from ``eq_block``.

Sweep
~~~~~

After a core reset the sequencer holds ``sweep`` and ``frame_run`` at 1 for
exactly one block of active cycles. In each of them every unit writes the word
at the address of the low eight bits of its own ``cycle`` on port 0 of each of
its SRAMs and issues no read, and the coefficient store clears all 128
coefficients. The values written are given under Memories. Every ``cycle`` is then back at 0 and T = 0.
Data blocks with negative numbers read as zero everywhere, as in the
reference model.

Frames
~~~~~~

The sequencer starts a frame when a whole sample set waits (``set_ready``),
the output queue has credit (``frame_credit``) and no frame or sweep is
running. It raises ``frame_active`` in the cycle after it sees the condition,
checks the condition again in that cycle, and in the next cycle raises
``frame_run`` and ``frame_start`` for the first active cycle of the frame. If
the second check fails, ``frame_active`` falls again. A frame is exactly
``FRAME`` consecutive active cycles. When the condition holds in the last active cycle
of a frame, the next frame follows at once. Otherwise the datapath is held
for at least two cycles, because of the two-step decision.

``frame_active`` is 1 from the decision cycle through the last active cycle of
the frame, and during the sweep. The configuration decoder applies control
beats only while it is 0. ``set_samples`` is valid in the cycle with
``frame_start`` = 1, and the analysis bank captures it at the end of that
cycle.

A gated register changes only at the end of an active cycle and keeps its
value through a hold. The output queue runs on the ungated clock and counts
``sample_valid``, ``readback_valid`` and ``readback_done`` only in a cycle
that follows an active cycle. It rebuilds the active cycles from
``frame_start``, since every frame is ``FRAME`` of them.

FFT buffers and read latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each FFT buffer holds three data blocks at address ``{region, channel,
index}``, with region ``m mod 3``. On both ports of both buffers the even
cycles belong to the transform engine and the odd cycles to the other unit.
On the analysis buffer that is the analysis bank's branch writes and the
equalizer's X reads, and on the synthesis buffer the equalizer's Y writes and
the synthesis bank's u reads. They pass logical indices (branch ``p``,
subband ``k`` or IFFT output ``n``), and the owner maps them to its address.

A write in cycle ``t`` is stored by the end of ``t``. A read issued in active
cycle ``t`` returns its word in active cycle ``t + 2``. The macro takes the
address at the edge that ends ``t`` and drives ``dout1`` after the falling
edge in ``t + 1``, and a capture register beside the macro takes the word at
the end of ``t + 1``. Every SRAM read in the block follows this rule. A hold
after ``t`` changes nothing, because it stops the SRAM clocks too.

Unit schedules
~~~~~~~~~~~~~~

Data block ``m`` moves through the units one time block at a time. The table
gives the cycles in which each unit uses region ``m mod 3`` of an FFT buffer,
with ``g`` a group of four cycles (0 to 63), ``p`` an equalizer position (0
to 15) and ``s`` a slot (0 to 2). Cycles past 255 fall in the next block.

==========  ===============  ========================================  ===========================
time block  unit             access                                    deadline
==========  ===============  ========================================  ===========================
m           analysis bank    branch write in cycle 4 g + 9, odd        last write before cycle 12
                                                                       of m + 1 (it is cycle 5)
m + 1       analysis FFT     reads in even cycles 12 to 138, writes    no read before cycle 12,
                             in even cycles 52 to 178                  all writes by cycle 255
m + 2       equalizer        X reads in cycles 16 p + 1 and
                             16 p + 3 + 4 s
m + 2       equalizer        Y writes in cycles 16 p + 5 and           last write before cycle 12
                             16 p + 11 + 4 s                           of m + 3 (it is cycle 3)
m + 3       synthesis IFFT   reads in even cycles 12 to 138, writes    no read before cycle 12,
                             in even cycles 52 to 178                  all writes by cycle 255
m + 4       synthesis bank   u read in cycle 4 g + 1
==========  ===============  ========================================  ===========================

In the bank units, cycle ``32 j + 16 b + 4 c + i`` of a block belongs to frame
``j``, half ``b`` (0 or 1), channel ``c`` and step ``i`` (0 to 3).

* The analysis bank computes branch ``15 - 2 j - b`` of channel ``c`` and reads
  taps ``l = 6 - 2 i`` and ``7 - 2 i``, one from each delay-line bank. The four
  cycles of a group give one branch output. The four new samples of frame
  ``j`` are written in its cycles 28 to 31, channel ``c`` in cycle
  ``28 + c``.
* Each FFT engine reads its 64 words channel by channel in the order of the
  first-stage groups (index ``4 n1 + n2``, ``n1`` fastest), and writes the 64
  results in the order ``k = k1 + 4 k2``, ``k2`` fastest. It reads and writes
  each word once per transform, through a 4 x 4 transpose register between the
  two stages.
* The equalizer takes subband ``(p + (m mod 4)) mod 16`` at position ``p``.
  It reads X of the reference in cycle ``16 p + 1`` and writes it as Y in
  cycle ``16 p + 5``. The pair of slot ``s`` reads X in cycle
  ``16 p + 3 + 4 s``, reads ``w0``, ``w1`` and ``x(m - 1)`` in that cycle and
  the next two, writes ``x(m)`` as history in ``16 p + 6 + 4 s`` (one cycle
  later if an RLS write-back has the port) and writes Y in
  ``16 p + 11 + 4 s``. A readback packet's header is sent in cycle 1, its
  weights as they are read, and ``readback_done`` follows cycle 255. The RLS
  engine has its own schedule (RLS update).
* The synthesis bank works on position ``q = j + 8 b`` of channel ``c`` with
  taps ``l = 2 i`` and ``2 i + 1``. A group reads its IFFT sample in its cycle
  1, and every cycle ``t`` reads both accumulator banks in ``t + 3`` and writes
  them back in ``t + 6``. The final sample of channel ``c`` (position
  ``8 m + j``) is on ``sample_valid`` in cycle ``4 c + 6`` of frame ``j``.

Two lanes
~~~~~~~~~

With ``LANES`` = 2 a frame is 64 active cycles and a block 512. Every
datapath unit counts a 9-bit ``cycle`` (0 to 511), frame ``j`` is
``cycle[8:6]``, and the block state advances when ``cycle`` wraps from 511 to
0. Each filter bank has one lane pair, which reads one tap per cycle from the
delay-line or accumulator bank that holds it, together with one coefficient.
A group therefore takes eight cycles instead of four. Each bank is read in
every other active cycle, so the reads and writes per block under Memories
stay the same. The coefficient store has one read port for each filter bank.

The FFT engines and the equalizer keep their speed and wait out the longer
block. An FFT engine sees cycles 256 to 511 as cycle 255, where it is idle.
The equalizer gives each position 32 cycles. Its pairs start in the first 16
as at four lanes and drain in the next 16, in which nothing starts. The sweep
lasts 512 active cycles and writes every SRAM word twice.

=================================  ====================================  =====================================
item                               four lanes                            two lanes
=================================  ====================================  =====================================
bank cycle                         ``32 j + 16 b + 4 c + i``, ``i`` = 0  ``64 j + 32 b + 8 c + i``, ``i`` = 0
                                   to 3                                  to 7
analysis taps of step ``i``        ``6 - 2 i`` and ``7 - 2 i``           ``7 - i``
new samples written                cycle ``28 + c`` of the frame         cycle ``60 + c`` of the frame
analysis branch write              cycle ``4 g + 9``                     cycle ``8 g + 13``, the last in cycle
                                                                         5 of the next block
synthesis taps of step ``i``       ``2 i`` and ``2 i + 1``               ``i``
IFFT sample read                   cycle ``4 g + 1``                     cycle ``8 g + 1``
final sample of channel ``c``      cycle ``4 c + 6`` of the frame        cycle ``8 c + 6`` of the frame
FFT engine                         reads in even cycles 12 to 138,       the same cycles, idle from cycle
                                   writes in even cycles 52 to 178       179 to 511
equalizer position ``p``           starts in cycle ``16 p``              starts in cycle ``32 p``
RLS read of ``P11``, update ``i``  cycle ``9 + 21 i``                    cycle ``15 + 42 i``
RLS start separations              21, and 25 across a block boundary    42, and 50 across a block boundary
``readback_done``                  after cycle 255                       after cycle 511
=================================  ====================================  =====================================

The equalizer's other cycles in the table under Unit schedules keep their
offsets from the start of the position (``32 p + 3 + 4 s`` in place of
``16 p + 3 + 4 s``, and so on).

The RLS starts move from cycle 9 to cycle 15 because the equalizer's groups
are 128 cycles apart at two lanes and the engine's 126. The update of the last
group's slot 0 (``i`` = 9) reads ``u2`` from the input queue at offset 3, in
cycle 396, and the equalizer writes it at the end of cycle 391. Each update
ends 30 cycles after its covariance read, well before the next start, so no
two updates are ever in flight together. The last update of a block ends in
cycle 507. A restart at the next block therefore drops no write-back at two
lanes, but the pair still reads as ``w0`` = (1, 0), ``w1`` = 0 and
``P = P_INIT I``, because the restart clears its valid bit after the write.

Analysis bank
-------------

Branch ``p`` (0 to 15) of data block ``m`` for channel ``c`` is::

    acc = sum over l = 0..7 of h[p + 16 l] * x_c[8m - 1 - p - 16 l]
    v_p(m) = sat16(rnd(acc, SHIFT_ANALYSIS))

computed separately for the real and imaginary parts, with exact 32-bit
products and an exact sum, which 35 bits hold. Frame ``j`` of block ``m`` computes branches
``15 - 2j`` and ``14 - 2j`` of all four channels, oldest taps (l = 7) first.
At the end of frame ``j`` the new sample ``x_c[8m + j]`` is written into the
delay line over ``x_c[8m + j - 128]``, which only branch ``15 - j`` still
needed, and that branch was finished in frame ``j div 2``.

The delay line of channel ``c`` holds 128 samples. Sample index ``s`` lies in
bank ``s[4]`` (``u_mem_analysis_0`` or ``_1``) at address
``{c[1:0], s[6:5], s[3:0]}``. The two taps of a cycle are ``l`` and ``l + 1``,
which differ in bit 4 and therefore lie in different banks. Lane pair ``k``
reads bank ``k`` and takes the coefficient of whichever tap that bank holds.

The architecture plan writes the branch as ``x[8m - p - 16 l]`` with frames 1
to 8. That is the same bank, with the frames and the samples they take
counted from 0 here, which puts every delay-line index one sample lower.

Analysis FFT
------------

Each 16-point transform is a radix-4 decimation in frequency in two stages,
with index ``n = 4 n1 + n2`` and ``k = k1 + 4 k2``. ``W`` is the twiddle table
``W[e] = (min(32767, round(32768 cos(2 pi e / 16))), min(32767, round(-32768
sin(2 pi e / 16))))`` for ``e`` = 0 to 15.

Stage 1, for each ``n2`` and ``k1``::

    b = sat16(rnd(sum over n1 of v[4 n1 + n2] * (-j)^(n1 k1), 2))
    t[n2][k1] = sat16(rnd(b * W[n2 k1], 15))      # every e, including 0

Stage 2, for each ``k1`` and ``k2``::

    X[k1 + 4 k2] = sat16(rnd(sum over n2 of t[n2][k1] * (-j)^(n2 k2), 2))

Multiplication by a power of ``-j`` is exact (swap and negate). The complex
twiddle product rounds the real part ``ar br - ai bi`` and the imaginary part
``ar bi + ai br`` separately. The output is then modulated:
``X_k(m) = sat16(-X_k)`` where ``k m`` is odd, else unchanged. The RTL
negates an odd bin without saturation, because it never holds -32768, and
asserts that case.

The synthesis IFFT uses the same structure with ``(+j)`` in place of ``(-j)``
and the conjugate twiddle ``(W_re, -W_im)``, and no modulation. Both
transforms scale by 1/16 in total. The conjugate of ``W[4]`` has the
imaginary part +32768, which a 16-bit operand cannot hold. The product uses
that value exactly, so the hardware flips the signs with which the two
products of ``W_im`` are summed instead of negating the operand.

Equalizer
---------

For the reference channel ``Y_ref,k(m) = X_ref,k(m)`` exactly. For each
adapted channel ``c`` and subband ``k``, with ``x(m) = X_c,k(m)``::

    y = conj(w0) x(m) + conj(w1) x(m - 1)
    Y_c,k(m) = sat16(rnd(y, 14))            # real and imaginary parts alike
    e = sat16(X_ref,k(m) - Y_c,k(m))

with the four exact products of each part summed before rounding. The weights
``w0``, ``w1`` and the history ``x(m - 1)`` are those in force for data block
``m``. ``x(m)`` is then stored as the new history.

The adapted channels occupy slots 0 to 2 of the weights and covariance
memories. Slot ``s`` holds channel ``(ref + 1 + s) mod 4``, where ``ref`` is
the reference channel of the data block.

RLS update
----------

Subband ``k`` of every adapted channel is updated from data block ``m`` when
``k mod 4 = m mod 4``, the pair is not held for block ``m``, and the
regressor energy reaches the floor. In release 1.6 a pair is held when the
hold setting is 1, or when the channel hold bit of its own channel or of the
block's reference is set (interface specification, section Channel hold). With ``u1 = x(m)``, ``u2 = x(m - 1)``
(Q1.15), ``e`` from the equalizer and ``P`` in Q4.28::

    E      = |u1|^2 + |u2|^2                          # Q4.30, exact
    skip if E < ENERGY_FLOOR

    Pop    = P >> 14 for P11, P22, Re P12, Im P12     # Q4.14 operands
    pi1    = sat18(rnd(P11op u1 + P12op u2, 16))      # Q5.13
    pi2    = sat18(rnd(conj(P12op) u1 + P22op u2, 16))
    alpha  = (lambda << 12) + Re(conj(u1) pi1 + conj(u2) pi2)   # Q.28
    alphac = max(alpha, 2^27 + 1)
    r      = floor(2^44 / alphac)                     # Q2.16, < 2^17
    k1     = sat18(rnd(pi1 r, 16))                    # Q5.13
    k2     = sat18(rnd(pi2 r, 16))
    w0     = sat16(w0 + rnd(k1 conj(e), 14))          # Q2.14
    w1     = sat16(w1 + rnd(k2 conj(e), 14))
    Q11    = P11 - (Re(k1 conj(pi1)) << 2)            # Q4.28, 32-bit sat
    Q22    = P22 - (Re(k2 conj(pi2)) << 2)
    Q12    = P12 - ((k1 conj(pi2)) << 2)
    N      = sat32(Q + rnd((Q >> 14) delta, 6))       # each of the 4 parts
    P      = Q  if N11 > P_INIT or N22 > P_INIT, else N

Every product above is exact before its rounding, and complex parts are
rounded separately. ``N`` is saturated to 32 bits like ``Q``, because
``Re P12`` and ``Im P12`` can grow past the range by the factor ``1 + delta``,
and the comparison with ``P_INIT`` uses the saturated diagonals. The last line
keeps ``P`` bounded and positive semidefinite: when the growth by
``1/lambda`` would take a diagonal past its initial value, the whole matrix
keeps ``P - k pi^H`` instead of clamping one element. ``alphac`` keeps the
reciprocal finite if rounding has made ``alpha`` small.

An update from data block ``m`` is first used by the equalizer for data block
``m + 1``. The engine has one complex multiplier (four 18 x 18 real
multipliers) and one reciprocal unit. It starts the 12 updates of a block at
fixed offsets 21 cycles apart at four lanes and 42 at two, and each update
takes at most 36 cycles from its covariance read to its last write. The
engine's reservation table is free of conflicts at the separations that occur,
21 and 25 at four lanes and 42 and 50 at two, and the RTL asserts it.

Update ``i`` of a block (``i`` = 0 to 11) serves slot ``i mod 3`` and subband
``4 (i div 3) + (m mod 4)``. It reads ``P11`` of its pair in block cycle
``9 + 21 i`` (``15 + 42 i`` at two lanes) and takes its inputs from the
engine's input queue, which holds one entry per slot. The equalizer takes
subband ``(p + (m mod 4)) mod 16`` at position ``p`` and starts the pair of
slot ``s`` in cycle ``16 p + 3 + 4 s``, so the group updated from block ``m``
is equalized at positions 0, 4, 8 and 12, just ahead of its updates. The group
of block ``m - 1``, whose last update ends in cycle 14, comes at positions 3,
7, 11 and 15.

The table gives each resource's use in cycles after the update's read of
``P11``, at both lane counts. No two offsets of one resource differ by 21 or
25, so two updates in flight at four lanes never meet on it. At two lanes the
separations of 42 and 50 exceed the last offset, and only one update is in
flight at a time. An update takes 31 cycles from its covariance read to its
last write-back (offsets 0 to 30).

=======================  ========================================================
resource                 offsets
=======================  ========================================================
covariance read port     0 to 3 (``P11``, ``P22``, ``Re P12``, ``Im P12``)
input queue, early read  3 to 5, 7, 8 (``u1``, ``u2``)
input queue, late read   22 and 27 (``e``), 24 (``w0``), 29 (``w1``)
multiplier               4 to 6 (``pi``), 8 (``alpha``), 9 (energy), 19 (``k``),
                         21 and 22 (``k pi^H``), 23 (``w0``), 24 (growth), 28
                         (``w1``)
sum stage                5 to 7, 9, 10, 20, 22 to 25, 29, a cycle after each product
reciprocal unit          9 (divisor), 10 (first quotient bit), 11 to 18 (two bits a
                         cycle)
weights write port       25 (``w0``), 30 (``w1``)
covariance write port    27 to 30 (``P11``, ``P22``, ``Re P12``, ``Im P12``)
=======================  ========================================================

The input queue has two read selects. The early select takes the slot of the
update whose offset lies in 0 to 20 and drives ``u1`` and ``u2``, and the late
select takes the slot of the update at offset 21 to 30 and drives ``e``,
``w0`` and ``w1``. Starts at least 21 cycles apart put at most one update in
each range, so each select serves one update. The reads of each select span
at most 8 cycles, so no two of them differ by 21 or 25. A single select for all
five fields would be needed by two updates at 21 (offsets 3 and 24, 8 and 29)
and at 25 (offsets 4 and 29).

The equalizer writes the queue entry of slot ``s`` for the pair at position
``p`` (0, 4, 8 or 12) in cycles ``16 p + 4 s + 5`` (``u1``, ``w0``),
``+ 7`` (``u2``), ``+ 10`` (``w1``) and ``+ 11`` (``e``), with ``32 p`` in
place of ``16 p`` at two lanes. Update ``i = 3 (p / 4) + s`` reads that entry.
The equalizer's groups are 64 cycles apart at four lanes against the engine's
63 (128 against 126 at two lanes), so the offset of a write from the update's
read of ``P11`` moves by one cycle from group to group, and by two at two
lanes. A write takes effect at the end of its cycle. So an entry must be
written at an offset below its first read, and the next write of the same
slot, for update ``i + 3`` or the first group of the next block, must not come
before its last read. The table gives the offsets over all twelve updates of
a block. The spare cycles are those by which the reads of the tightest update
could move earlier (against its own write) or later (against the next write)
and still see the same entry.

=====  ==========  ============  ==========  =====  ============  ==========  =====
field  reads       written,      next write  spare  written,      next write  spare
                   four lanes    from                two lanes     from
=====  ==========  ============  ==========  =====  ============  ==========  =====
u1     3 to 5, 7,  -38 to -1     26          3      -86 to -4     42          6
       8
u2     3 to 5, 7,  -36 to 1      28          1      -84 to -2     44          4
       8
w0     24          -38 to -1     26          2      -86 to -4     42          18
w1     29          -33 to 4      31          2      -81 to 1      47          18
e      22, 27      -32 to 5      32          5      -80 to 2      48          19
=====  ==========  ============  ==========  =====  ============  ==========  =====

At four lanes ``u2`` of update 9 is written at offset 1 (cycle 199) and read
at offset 3 (cycle 201), and ``w0`` and ``w1`` of update 2 are read two cycles
before the equalizer writes the entry of update 5 over them (cycles 75 and 77,
80 and 82). Every entry is therefore read whole before it is replaced, and
the queue needs no more than one entry per slot at either lane count. The
engine asserts both selects and the order of every write and read of every
entry.

A restart clears a valid bit of each of the 48 pairs in the first cycle of its
block and drops the write-backs of the update still in flight, which happens
only at four lanes. Until its next update is written, a pair reads as
``w0`` = (1, 0), ``w1`` = 0 and ``P = P_INIT I`` in both the equalizer and the
engine.

Synthesis bank
--------------

In time block ``m + 4``, frame ``j`` works on positions ``q = j`` and
``q = j + 8`` of data block ``m`` for every channel::

    acc[8m + q + 16 l] = sat16(acc[8m + q + 16 l] + rnd(h[q + 16 l] u_m[s(q)], SHIFT_SYNTHESIS))

for ``l`` = 0 to 7, with ``s(q) = (-q) mod 16`` for even ``m`` and
``(8 - q) mod 16`` for odd ``m``. The accumulator index is taken modulo 128.
Position ``8m + j`` receives its last term in frame ``j``. Its value is the
output sample of frame ``8(m + 4) + j`` and it is written back as zero. Bank
and address follow the delay-line rule (bit 4 selects the bank).

The prototype serves both banks. With ``SHIFT_ANALYSIS`` = 15,
``SHIFT_SYNTHESIS`` = 11 and the default prototype of the reference model, the
reference path returns the input delayed by ``LATENCY`` = 161 samples with
unity gain.

Memories
--------

The eight SRAMs are ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros behind the
``sram_256x32`` wrapper. Port 1 only reads and port 0 only writes. The counts
are per block of 256 cycles, after the sweep, with ``m`` the data block.

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 8 14 14

   * - Instance
     - Unit
     - Contents and address
     - Words
     - Port 1 reads
     - Port 0 writes
   * - ``u_mem_analysis_0``, ``u_mem_analysis_1``
     - analysis bank
     - delay lines, sample ``s`` of channel ``c`` at ``{c, s[6:5], s[3:0]}`` in bank ``s[4]``
     - 256 each
     - 256 each
     - 32 into the bank of ``s[4]`` (bit 1 of T), none into the other
   * - ``u_mem_fft_analysis``
     - analysis FFT
     - v and X at ``{region, c, index}``, regions 0 to 2
     - 192
     - 64 engine, 64 equalizer
     - 64 analysis bank, 64 engine
   * - ``u_mem_weights``
     - equalizer
     - ``w0``, ``w1`` and ``x(m - 1)`` at ``{slot, k, word}``, words 0 to 2
     - 144
     - 144 equalizer
     - 48 history, up to 24 RLS
   * - ``u_mem_covariance``
     - RLS engine in the equalizer
     - ``P11``, ``P22``, ``Re P12`` and ``Im P12`` at ``{slot, k, part}``
     - 192
     - 48 RLS
     - up to 48 RLS
   * - ``u_mem_fft_synthesis``
     - synthesis FFT
     - Y and u at ``{region, c, index}``, regions 0 to 2
     - 192
     - 64 engine, 64 synthesis bank
     - 64 equalizer, 64 engine
   * - ``u_mem_synthesis_0``, ``u_mem_synthesis_1``
     - synthesis bank
     - accumulators, position ``n`` of channel ``c`` at ``{c, n[6:5], n[3:0]}`` in bank ``n[4]``
     - 256 each
     - 256 each
     - 256 each

Port 1 of the delay-line and accumulator banks reads in every active cycle,
and port 0 of the accumulator banks writes in every one. The readback packet
takes its weights from the equalizer's own reads, and the RLS engine takes
``w0`` and ``w1`` from its input queue. Neither adds a read of the weights
memory. An update that is held, skipped for low energy or dropped by a
restart writes nothing.

No address is read and written in the same cycle. The wrapper asserts this in
every simulation. Every read is captured in a register beside the macro, as
described under Schedule between units.

The sweep writes these values, and the coefficient store holds zero after it:

=================================================  ====================================================
SRAM                                               value after the sweep
=================================================  ====================================================
delay lines, both FFT buffers, accumulators        0
weights                                            ``w0`` = (1, 0) (``0x00004000``) at word 0, 0 at
                                                   words 1 to 3
covariance                                         ``P11`` = ``P22`` = ``P_INIT`` (``0x40000000``),
                                                   ``Re P12`` = ``Im P12`` = 0
=================================================  ====================================================

Output queue
------------

The output queue holds 16 sample beats ahead of the east-edge output register.
A beat is in flight from the start of its frame until the synthesis bank
delivers it, four for every frame started whose samples have not all arrived.
``frame_credit`` is a register that is 1 when the free places minus the beats
in flight are at least 4. It counts a frame that starts in the current cycle
at once, and a beat that leaves in the current cycle one cycle late, so it
never runs ahead of the queue. A frame therefore starts only if its four
samples find room even while ``m_axis_tready`` stays low.

The readback buffer holds the 33 words of one packet, written at
``readback_index``. ``readback_room`` is 1 while it is empty, falls with the
first word and rises again after the last beat has left. After
``readback_done`` the packet leaves as 33 contiguous beats with ``tuser`` =
{1, channel} and ``tlast`` on beat 32. It goes out at the next boundary
between sample sets, ahead of queued samples. Sample beats leave with
``tuser`` = {0, channel} and ``tlast`` on channel 3. The queue asserts that it
never overflows, that no sample arrives without a frame and that no readback
word falls outside the packet.

Configuration timing
--------------------

Control beats are decoded only between frames. A coefficient written between
frames ``n - 1`` and ``n`` is used from frame ``n`` on, by both banks. The
reference select, adaptation hold, channel hold, forgetting factor and
restart are sampled at the first frame of each block ``T`` and travel with data block ``T``
through the pipeline. A change of reference, or a restart, applies to data
block ``T`` and all later blocks: their pairs start again from ``w0 = (1, 0)``,
``w1 = 0``, ``x(m - 1) = 0`` and ``P = P_INIT I``, and updates from earlier
blocks are dropped.

The initialization sweep after a core reset writes every SRAM word, with the
values given under Memories, and zero into every coefficient. The forgetting
factor starts at lambda = 64881 (0.99) with delta = 10592, the reference at
channel 0, and adaptation is not held. The default delta is 1/0.99 - 1
exactly, 10591.7 in UQ0.20 rounded to 10592. It does not come from the
rounded lambda, whose 1/lambda - 1 would give 10586.

Stall readback
--------------

Release 1.1 adds a stall reader, a unit on the ungated ``clk_core``, which
answers readback requests while the input is stalled (interface
specification, section Readback during an input stall). It is an ECO on
release 1.0's layout, so the change is kept to this unit and a few terms in
the units around it:

* The stall reader counts starved cycles while a request is unanswered
  (pending, or with its packet being built), reads w0 and w1 of the channel's
  16 pairs through port 1 of the weights memory in 32 cycles, and writes the
  header and the 32 words into the readback buffer with its own strobe, index
  and done. It substitutes (1, 0) and 0 for the reference channel and for
  pairs whose valid bit is clear, as the equalizer does.
* Port 1 of the weights memory and its capture register move from the
  equalizer's frame clock to a clock gate of their own, enabled by the frame
  gate's enable or by the stall read. Port 0 stays on the frame clock, and so
  do the equalizer's counters, the RLS engine and the covariance memory, so
  a stall read advances none of them.
* The output queue withholds the frame credit while a stall read runs, so no
  frame starts and the datapath never drives the read port during the read.
* The answered request is cleared in the stage that holds it: the decoder's
  flag, one of the sequencer's three request stages, or ``eq_readback``, which
  also stops the equalizer's readback words for the rest of its block.

Every datapath read of the weights memory comes by cycle 13 of its position
and has its data used by cycle 15, and a frame ends with a position at either
lane count. Nothing is in flight at a frame boundary, so the stall read's use
of the port and the capture register changes no later output.

Reference model
---------------

The Python package ``model`` is the bit-exact reference for this
specification. ``model.core.EqualizerCore`` takes the input beats in stream
order and collects the output sample beats and readback packets. It runs one
frame for every complete sample set, so its results do not depend on pacing or
backpressure, and it assumes that the readback buffer is empty whenever a
request is first eligible. The functions in ``model.datapath`` (``fft16``,
``analysis_branch``, ``equalize``, ``rls_update``, ``synthesis_term``) give
single steps of the arithmetic for unit tests of the RTL.

Run ``python3 -m pytest -q`` from the repository root for the model tests, and
``python3 model/generate_vectors.py`` to write the testbench vectors into
tests/cases/. The seeds are fixed, so the vectors change only when the model
does.

The model decodes packets and sample sets as the interface specification
describes. Where that leaves a choice, the model takes the one that needs the
least logic:

* Control beats and sample beats are decoded separately. Sample beats that
  arrive while a control packet is open go to the sample set, and the packet
  goes on with the next control beat.
* A restart request is cleared when the first frame of a block samples it, so
  it restarts exactly one data block.
* A readback request is sampled with the other settings at the first frame of
  block T. It stays pending, and later requests are ignored, until the first
  frame of time block T + 2, where the equalization of data block T starts.

Default prototype
~~~~~~~~~~~~~~~~~

With the taps at (1, 0) the two transforms cancel. Input sample ``x[i]`` then
reaches accumulator position ``n`` through the products ``h[a] h[b]`` with
``a`` congruent to ``n`` modulo 8, ``a + b`` a multiple of 16 and
``n - i = a + b + 1``, divided by 2^(``SHIFT_ANALYSIS`` + ``SHIFT_SYNTHESIS``
+ 4). The reference path is therefore a pure delay of 129 samples to the
accumulator when, for every residue r = 0 to 7::

    sum over a = r (mod 8) of h[a] h[128 - a]  = 2^(SHIFT_ANALYSIS + SHIFT_SYNTHESIS + 4)
    sum over a = r (mod 8) of h[a] h[16 s - a] = 0       for s = 0 to 15 except 8

The output of frame ``n`` is accumulator position ``n - 32``, which gives
``LATENCY`` = 129 + 32 = 161. A linear-phase prototype meets these conditions
only when it is centred on a multiple of 8, so the default prototype is
centred on tap 64 (``h[64 + i] = h[64 - i]``, with ``h[0]`` unpaired) and not
on 63.5.

The design starts from the frequency-sampled amplitude ``cos(8 pi f)`` for
``|f| < 1/16``, zero above, centred on tap 64 and windowed by a Kaiser window
with beta 4. A Gauss-Newton least-squares fit of the 128 sums above then refines it,
with the energy of the response above f = 5/64 added to the cost at equal
weight, and keeps it symmetric. The result is scaled so that the first sum is
2^30 and rounded to Q1.15. ``model/prototype.py`` holds the design and the
table, whose largest coefficient is ``h[64]`` = 27151.

======================================  =========
prototype figure                        value
======================================  =========
reconstruction error, Kaiser start      -54.7 dB
reconstruction error, refined design    -119.0 dB
reconstruction error, Q1.15 table       -88.8 dB
stopband above f = 5/64, Q1.15 table    -93.1 dB
======================================  =========

The reconstruction error is the power of the difference between the reference
path and a pure delay, relative to the power of a white input.

``SHIFT_ANALYSIS`` + ``SHIFT_SYNTHESIS`` = 26 follows from the largest
coefficient, because a prototype scaled by the next power of two would exceed
Q1.15. The split 15 + 11 makes the branch output ``v`` the plain sum of
``h x`` in Q1.15. A split of 14 + 12 saturates the branch outputs from about
-3 dBFS, and 16 + 10 adds 6 dB of rounding noise.

Reference path
~~~~~~~~~~~~~~

The bit-exact reference path (every channel at taps (1, 0), adaptation held)
gives these errors against the input delayed by ``LATENCY``, measured after
200 sets:

=========================================  ========
input                                      error
=========================================  ========
four complex tones, 0 dBFS                 -34.1 dB
four complex tones, -1 dBFS                -70.1 dB
four complex tones, -20 dBFS               -51.3 dB
uniform noise in I and Q, 0 dBFS           -48.8 dB
uniform noise in I and Q, -6 dBFS          -62.7 dB
uniform noise in I and Q, -20 dBFS         -48.7 dB
=========================================  ========

The floor of about -71 dBFS comes from the 1/16 scaling of each transform,
well above the prototype's own -88.8 dB. At 0 dBFS the overlap-add partial
sums pass the 16-bit range before the negative side lobes of the prototype
bring them back, so ``sat16`` clips them. Inputs up to -1 dBFS do not clip.

Adaptation speed
~~~~~~~~~~~~~~~~

The P rule caps the diagonals at ``P_INIT`` = 4.0. P can only settle below the
cap when the power of a subband sample exceeds about (1 - lambda) / ``P_INIT``,
which is 0.0025 at lambda = 0.99. Below that each update acts like a
normalized LMS step of about ``P_INIT |u|^2``. Broadband noise at -9 dBFS gives
a subband power of about 0.0012, and in the adaptation test vectors the output
error of the adapted channels against the reference falls by 8 to 14 dB over
6,000 sets.

Latency
-------

Every output has the latency ``LATENCY`` = 161 samples, the 129 samples of
the prototype's delay to the accumulator plus the 32 positions between the
accumulator and the output of a frame (Reference model, Default prototype).
The latency in samples holds at any pacing, because output set ``n`` comes
only from frame ``n``.

At full rate the frames follow each other every 32 cycles, and frame
``n + 161`` starts 161 x 32 = 5,152 cycles after frame ``n``. Within its frame
the synthesis bank delivers the sample of channel ``c`` in cycle ``4 c + 6``,
the output queue stores it at the end of that cycle and the east-edge register
drives it on ``m_axis`` from cycle ``4 c + 8``. From the ``frame_start`` cycle
that takes set ``n`` to the output beat of channel ``c`` of set ``n + 161`` is
therefore ``5,160 + 4 c`` cycles, which is 68.8 us for channel 0 at 75 MHz,
with the output queue empty and ``m_axis_tready`` high. The four samples of a
set enter the datapath together, and the four outputs of a set leave 4 cycles
apart.

At two lanes the frames follow each other every 64 cycles, frame ``n + 161``
starts 161 x 64 = 10,304 cycles after frame ``n``, and the sample of channel
``c`` is delivered in cycle ``8 c + 6`` of its frame. The output beat of
channel ``c`` of set ``n + 161`` then leaves ``10,312 + 8 c`` cycles after the
``frame_start`` cycle of set ``n``, which is 137.5 us for channel 0, and the
four outputs of a set leave 8 cycles apart.

The input crossing ahead of ``frame_start`` takes a time that depends
on the phase of ``clk_fe``, and holds, backpressure and readback packets add
cycles. None of these changes the latency in samples.

Resets
------

What each reset does alone and what both do together, the minimum length of
each reset and the recovery of both streams are specified in the Subband
channel equalizer interface, section Resets. Inside the core, the core reset
clears the counters and the control state of every unit, and the sweep then
writes every SRAM word and every coefficient (Schedule between units).
Datapath registers have no reset.

Size
----

The first synthesis at ``LANES`` = 4 gave 49,888 standard cells, 9,891 of them
registers (run record First synthesis and placement). The largest differences from
the plan's unit estimates are these:

==================  ========  ======================
unit                planned   first synthesis
==================  ========  ======================
coefficient store   3,500     about 7,600, flattened
RLS engine          7,500     about 10,000
whole block         36,300    49,888
==================  ========  ======================

The coefficient store needs a 128-to-1 multiplexer of 16 bits for each of its
read ports. The planned size was corrected to 50,000 cells after this
synthesis, and the locked ceiling of 72,000 cells is unchanged.

With both lane counts built, the size rule was applied to their synthesized
counts (run record Lane count by the size rule):

=================  ===============  ===============
``LANES``          standard cells   cell area
=================  ===============  ===============
4                  50,203           0.5027 mm2
2                  49,520           0.4725 mm2
=================  ===============  ===============

Two lanes come nearer 36,000, so ``LANES`` = 2 is the design of record. The
filter banks shrink by one lane pair each, but the coefficient store keeps its
registers, and the units that keep their speed grow slightly, so the two
counts differ by little.

Floorplan
---------

Outline
~~~~~~~

Utilization is the area of standard cells, tap cells and SRAMs over the core
area, as sign-off counts it, taken after the scan swap. The outline follows
from 48% at an aspect of 1.6:

======================  ================================================================
quantity                value
======================  ================================================================
cells                   0.5382 mm2 after the scan swap, with the 320 SRAM pin drivers
SRAMs                   1.5257 mm2, 8 x 479.78 x 397.50 um
tap cells               0.0472 mm2
total                   2.1111 mm2
core at 48%             4.3981 mm2, 2,652.8 x 1,658.0 um at aspect 1.6
core in sites and rows  5,767 sites of 0.46 um and 610 rows of 2.72 um, 2,652.82 x
                        1,659.20 um (4.4016 mm2)
die                     2,663.86 x 1,670.08 um, with margins of 5.52 um (12 sites)
                        and 5.44 um (two rows)
utilization             48.0%
======================  ================================================================

The flow's floorplan settings hold the site and row counts. The floorplan
check accepts a utilization within 1.5 points of 48% after the scan swap.

The RTL was first frozen at commit 9b33e54, at four lanes. The size rule then
moved the design to two lanes, and the RTL is frozen again at commit 03057c1
with the outline above: a die of 2,663.86 x 1,670.08 um (``die_area_um2``
4,448,859, aspect 1.595), whose width and height the sign-off configuration
holds as goals. After the freeze an RTL
change needs a reason from a report, a review finding or a failing test, and
the run record that gives it.

SRAMs
~~~~~

The SRAMs stand in two rows of four in data-flow order, from west to east.
The north row (``u_mem_analysis_0``, ``u_mem_fft_analysis``,
``u_mem_weights``, ``u_mem_synthesis_0``) is mirrored (MX), and the south row
(``u_mem_analysis_1``, ``u_mem_covariance``, ``u_mem_fft_synthesis``,
``u_mem_synthesis_1``) is not (R0). The port-1 edge of every macro
(``dout1``, ``clk1``, ``addr1[0]``) therefore faces the central band, where
the datapath lies, and the port-0 edge (``din0``, ``wmask0``, ``addr0[0]``,
``clk0``, ``addr1[7:4]``) faces the outer channel. The side pins are reached
through the column channels, ``addr0[7:1]``, ``csb0`` and ``web0`` on the
west side and ``addr1[3:1]`` and ``csb1`` on the east side.

================  ====================================================  =======================================
item              derivation                                            result
================  ====================================================  =======================================
columns           four macros and three 125 um channels span            x = 193.49, 800.69, 1,405.13 and
                  2,294.12 um, centred on the core, each origin moved   2,009.57 um
                  to the nearest x = 0.29 + 2.76 i um
column channels   differences of the origins less 479.78 um             127.42, 124.66 and 124.66 um
south row         60 um above the core, top edge raised to 0.8 um       y = 65.60 um, outer channel 60.16 um
                  above a multiple of 6.9 um
north row         60 um below the top of the core, top edge lowered     y = 1,217.90 um, outer channel 60.12 um
                  to 0.8 um above a multiple of 6.9 um
central band      1,670.08 - 2 x 397.50 - 2 x 60 = 755.08 um before     754.80 um, y = 463.10 to 1,217.90 um
                  the rows are moved
================  ====================================================  =======================================

The origins at x = 0.29 um modulo 2.76 um put the fewest SRAM pins on
reserved met4 tracks (Design review, section Architecture). The top-edge offset of
0.8 um above the 6.9 um grid is one at which these SRAMs have routed on this
kit. Every macro has a halo of 3 um.

Each of the 160 address and mask pins (``addr0``, ``addr1`` and ``wmask0``
of the eight macros) is driven by a pair of ``clkinv_8`` placed beside it,
because of the macro's 0.04 ns slew limit. Every ``dout1`` pin drives a
single register within 100 um. The placer spreads the logic over the central
band and the channels at a target density of 0.60, with a soft blockage 50 um
deep at the inner mouth of each column channel, where the SRAM side pins meet
the buses of the band.

Pins
~~~~

=====  ============================================================  =====  =================================================
side   ports                                                         layer  place
=====  ============================================================  =====  =================================================
west   ``s_axis_*`` (38 pins)                                        met3   y = 463.10 to 1,217.90 um, the central band
east   ``m_axis_*`` (38 pins)                                        met3   y = 463.10 to 1,217.90 um, the central band
south  ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``,     met2   x = 1,280.47 to 1,405.13 um, the column channel
       ``scan_in[7:1]``, ``scan_out[7:1]`` (18 pins)                        between the covariance and synthesis FFT SRAMs
south  ``clk_fe``, ``rst_fe_n``, ``scan_in[0]``, ``scan_out[0]``     met2   x = 5.52 to 193.49 um, west of the first column
       (4 pins)
north  none
=====  ============================================================  =====  =================================================

Compact outline
~~~~~~~~~~~~~~~

The compact block holds the design of record's netlist in a smaller core.
Its outline follows from the SRAM columns and the channels between them, not
from a utilization target, because the routed design of record uses 19% of
the core area that its SRAMs leave free. Its settings stand in the flow's
settings folder ``compact``, whose files replace the shared ones of the same
name for this block only.

=====================  ================================================================
quantity               value
=====================  ================================================================
cells                  0.4984 mm2 after the scan swap, with the 320 SRAM pin drivers
SRAMs                  1.5257 mm2, 8 x 479.78 x 397.50 um
tap cells              0.0281 mm2 (0.0471 mm2 in the frozen outline, since taps
                       follow the free core area)
total                  2.0521 mm2
columns                4 x 479.78 um of SRAM, three 80 um column channels and 60 um
                       at the west and east edges: 2,279.12 um
core in sites          4,955 sites of 0.46 um, 2,279.30 um
core in rows           2,279.30 / 1.6 = 1,424.6 um, 524 rows of 2.72 um, 1,425.28 um
core                   3.2486 mm2
die                    2,290.34 x 1,436.16 um with the design of record's margins,
                       3,289,295 um2 (aspect 1.595), 26% below the frozen outline
utilization            63.2% after the scan swap, 65.0% routed
=====================  ================================================================

A column channel carries the write port of its two neighbouring SRAMs
(``din0``, ``wmask0``, ``addr0``, ``csb0``, ``web0`` and ``clk0``, 47 pins a
macro, with ``dout0`` unused) and ``addr1[7:4]`` from their outer edges, about
half of each macro's outer-edge pins, and the side pins that face it: about
110 signals, 55 to 75 in each row's half. An 80 um channel gives about 160
tracks in each direction at the router's gcell capacity. The middle channel
also carries the south pin group and the clock trunk. The outer channels carry
the rest of the port-0 edge along the row.

=================  ====================================================  =======================================
item               derivation                                            result
=================  ====================================================  =======================================
columns            four macros and three 80 um channels span             x = 66.53, 624.05, 1,184.33 and
                   2,159.12 um, centred on the core, each origin moved   1,744.61 um
                   to the nearest x = 0.29 + 2.76 i um
column channels    differences of the origins less 479.78 um             77.74, 80.50 and 80.50 um
south row          40 um above the core, top edge raised to 0.8 um       y = 51.80 um, outer channel 46.36 um
                   above a multiple of 6.9 um
north row          40 um below the top of the core, top edge lowered     y = 990.20 um, outer channel 43.02 um
                   to 0.8 um above a multiple of 6.9 um
central band       1,436.16 - 2 x 397.50 - 2 x 40 - 2 x 5.44 = 550.28    540.90 um, y = 449.30 to 990.20 um
                   um before the rows are moved
=================  ====================================================  =======================================

The west and east pins lie in the central band (y = 449.30 to 990.20 um),
the south ``clk_core`` group in the middle column channel (x = 1,103.83 to
1,184.33 um) and the ``clk_fe`` group west of the first column
(x = 5.52 to 66.53 um), on the same layers as in the frozen outline. The
grid has the same layers, widths and pitches, and its met5 straps span the
compact die, so the feed points at their ends are the compact block's own.

The placer fills each column channel of the compact block with logic unless
it is blocked. With the design of record's 50 um channel-mouth blockage, the
first global route found 7 gcell edges at capacity, 6 of them in the south
half of the middle channel, where RLS multiplier logic from the smaller band
met the south pins and the clock trunk. The compact block therefore has a
soft placement blockage over the full length of every column channel, and its
first global route has no congested edge. The 80 um column channels and 40 um
outer channels stand, so the outline needs neither of the widenings that its
die area goal of 3,400,000 um2 allows (outer channels of 60 um, 539 rows and
3,382,741 um2, or column channels of 100 um, 5,086 sites and 3,375,838 um2).
The placement density of 0.60 and the SRAM read registers beside their
``dout1`` pins are those of the design of record.

The floorplan check takes its targets from the block's settings: a
utilization of 64.0% +- 1.5 (the after-swap and routed figures above), column
channels within 2.76 um of 80 um, outer channels of at least 35 um and a
central band of at least 530 um.

Spare cells
~~~~~~~~~~~

Each block holds spare cells in its base layers, so that a fix or a late
functional change can be made on new metal and via masks alone. The spares
stand in clusters on a regular grid over the central band. A flow stage places
them after the first global placement and before the chains are stitched, fixed
in place, and every spare but the two flops is also kept from repair
(dont_touch). The tree builder stops on a dont_touch flop, so the spare flops are
only fixed.

===========  =====================================  =====  ==========  ====================================
function     cell                                   count  area, um2   pins
===========  =====================================  =====  ==========  ====================================
inv          ``inv_2``                              3      11.26       input tied low, output open
nand         ``nand2_1``                            3      11.26       inputs tied low, output open
nor          ``nor2_1``                             2      7.51        inputs tied low, output open
aoi          ``a21oi_1`` (AND-OR-invert)            2      10.01       inputs tied low, output open
oai          ``o21ai_1`` (OR-AND-invert)            2      10.01       inputs tied low, output open
mux          ``mux2_1``                             2      22.52       inputs tied low, output open
xor          ``xor2_1``                             2      17.52       inputs tied low, output open
buf          ``buf_2``                              2      10.01       input tied low, output open
delay        ``dlygate4sd3_1``                      1      10.01       input tied low, output open
diode        ``diode_2``                            2      5.00        open
tie          ``conb_1``                             1      3.75        ``LO`` and ``HI`` drive the cluster
flop         ``sdfxtp_1``                           1      26.28       see below
rflop        ``sdfrtp_1``                           1      31.28       see below, reset tied high
total                                               24     176.42
===========  =====================================  =====  ==========  ====================================

The gate kinds are the design of record's most used ones of their function
(``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``buf_2``)
and the scan flops that the scan swap makes of ``dfxtp_1`` and ``dfrtp_1``.
A metal-only change adds no clock gate, so a new register's enable takes a
spare multiplexer, two in each cluster. The buffers serve setup repair, the
delay cell hold repair and the diodes antenna repair.

Every gate input is tied through the net ``spare_<cluster>_low`` of its
cluster's tie cell, and the reset flop's reset through ``spare_<cluster>_high``.
Both tie nets are kept from repair. Each spare has an empty site at either side
within its cluster. The tie cell and the reset flop, which break npc.2 beside
some cells, stand inside their rows, with a plain spare at each end. Instances
are named ``spare_<cluster>_<function>_<n>``, the cluster as ``xCCyRR`` by its
column and row of the grid.

The spare flops take ``clk_core`` ahead of the tree, so the tree builder gives
them leaves on an ungated branch, and ``scan_en`` on their scan enable. Their
data input is tied low. The stitching takes them into the ``clk_core`` chains
like every other scan flop, so the chains stay balanced and the design stays
full scan. A register that a change maps onto a spare flop keeps the flop's
clock and its place on its chain.

Grid
....

The band is divided into equal columns and rows, and a cluster stands on the
four rows nearest the centre of each part.

======================  ==========================  ==========================
quantity                frozen outline              compact outline
======================  ==========================  ==========================
central band            741.0 um, y = 463.10 to     540.9 um, y = 449.30 to
                        1,204.10 um                 990.20 um
grid                    18 x 5 = 90 clusters        15 x 4 = 60 clusters
pitch                   147.4 x 148.2 um            152.0 x 135.2 um
spares                  2,160                       1,440
area                    15,878 um2                  10,585 um2
utilization             +0.36 points                +0.33 points
======================  ==========================  ==========================

The column channels and the channel-mouth blockages lie outside the band, so
they hold no spare. The clusters add 0.36 points in the frozen outline, inside
the floorplan check's routed ceiling of 49.5% with the design of record at
48.4% and the four-lane grade at 49.0% before spares, and 0.33 points in the
compact outline, inside its ceiling of 65.5% with the block at 65.0%. The
check's settings are unchanged. The spare flops add 180 sinks to ``clk_core``
in the frozen outline and 120 in the compact one.

With the clusters fixed in the band, repair grew in two blocks, so each has
repair settings of its own (run record of the spare cells). The four-lane
grade's repair on the global routes keeps the logic as built at a 0.5 ns
setup margin with 35% of slew in hand, and its ECO stage aims the routed
setup at 1.15 ns. The compact block keeps 0.6 ns after the tree and 1.0 ns on
the global routes. The routed layouts then stand at 48.82% (design of record),
49.45% (four-lane grade) and 65.38% (compact).

ECO capacity
............

=========  ==============================  ================
function   design of record, four-lane     compact
=========  ==============================  ================
inv        270                             180
nand       270                             180
nor        180                             120
aoi        180                             120
oai        180                             120
mux        180                             120
xor        180                             120
buf        180                             120
delay      90                              60
diode      180                             120
flop       90 (and 90 rflop)               60 (and 60 rflop)
rflop      90                              60
=========  ==============================  ================

A register without a reset can take either flop: the reset flop's reset stays
tied high. Every logic cell of the band lies within about 150 um, Manhattan,
of a spare of every function. Port buffers, scan output buffers and SRAM pin
drivers at the die's edges and in the column channels lie farther, up to about
606 um in the frozen outline and 569 um in the compact one.

The spare reach check (``make check-spares``, placed, and
``check-spares-routed``) measures, for every function, the Manhattan distance
from each placed logic cell's centre to the nearest unused spare's and reports
the largest, within the central band and for any cell. It fails above
160 um in the band or above 620 um (frozen) or 590 um (compact) for any cell,
and it is seen to fail with a cluster on the band's south edge taken out
(``make spares-test``). The routed layouts of release 1.5 give, in um, the
band's largest distance and the largest for any cell:

=========  ==================  ==================  ==================
function   design of record    four-lane grade     compact
=========  ==================  ==================  ==================
inv        146.3 / 600.8       146.1 / 602.4       146.0 / 562.6
nand       145.2 / 596.0       143.4 / 598.5       146.1 / 560.4
nor        145.9 / 598.8       145.9 / 597.2       148.3 / 562.3
aoi        145.7 / 599.2       145.9 / 599.4       141.6 / 558.3
oai        147.0 / 603.3       146.8 / 601.7       143.9 / 560.6
mux        148.0 / 598.7       151.0 / 597.8       142.1 / 562.6
xor        146.6 / 606.0       146.3 / 603.7       143.0 / 560.3
buf        140.3 / 591.6       139.9 / 591.2       135.4 / 545.5
delay      148.6 / 603.1       148.4 / 602.2       145.5 / 558.7
diode      147.3 / 603.5       147.3 / 601.0       151.3 / 569.3
flop       150.3 / 602.9       150.3 / 597.4       144.8 / 554.4
rflop      151.6 / 598.3       150.0 / 593.7       149.4 / 562.9
=========  ==================  ==================  ==================

The farthest cells of all are the scan output buffers and port buffers at the
south edge and the SRAM pin drivers in the column channels. A change there
reaches a spare over the channel, or takes a spare buffer for the long net.

Channel hold in metal
~~~~~~~~~~~~~~~~~~~~~

Release 1.6 is the first change made in metal alone. It adds the channel hold
(interface specification, section Channel hold) to all three blocks, wired
into the spares of their release 1.5 routed databases, so every base layer
stays release 1.5's. The RTL change is a patch in ``eco/channel_hold``;
``rtl/`` keeps the base, and ``make metal-eco`` applies the patch to a copy.

================================  ==========  =============================================
register                          bits        loads
================================  ==========  =============================================
``config_channel_hold``           4           last beat of an 0x08 packet (decoder)
``current_channel_hold``          4           ``block_start`` (sequencer)
``previous_channel_hold``         4           ``block_start``
``eq_channel_hold``               4           ``block_start``, the block being equalized
``pair_hold``                     3           every cycle (RLS engine)
``start_hold``                    1           every cycle (RLS engine)
================================  ==========  =============================================

Every register has the core reset, so the 20 bits take spare reset flops.
The settings registers of record that load at ``block_start`` are clocked
from ``clk_core`` without a clock gate, with the load enable as logic ahead
of the D pin, and synthesis of the patched sources builds the 12 stage
registers the same way. Each therefore maps onto a spare reset flop, which
also runs on the ungated clock, with a spare multiplexer as its enable. Where
a change adds a register to a gated bank instead, the stage keeps the gate of
record and its registers, and the multiplexer's select is the gate's enable
net.

The RLS engine registers ``pair_hold``, for each slot s the equalized
block's channel hold bit of the reference OR of channel ``(ref + 1 + s) mod
4``, and ``start_hold``, the hold setting OR the ``pair_hold`` bit of
``next_slot``. The starts take slots 0, 1 and 2 in turn from slot 0 at each
block's first start, so ``next_slot`` is the next start's slot. A start sets
its pair's commit flag to the inverse of ``start_hold`` where it took the
inverse of the hold setting, so the commit logic of record stays as it is
with one input moved from the hold setting to the new register, and no gate
of the change lies on a path from the start logic or the update's energy
check. The two registers follow the settings two cycles late, and the
settings change only at a block start, ``FIRST_READ - 1`` cycles ahead of the
block's first start (14 at two lanes, 8 at four). An assertion in the engine
checks at every start that ``start_hold`` is the hold setting OR the started
pair's own hold. Both registers run on the engine's frame clock, behind the
clock gate of record, so each takes a spare multiplexer on that gate's
enable. Earlier forms of the change put gates between the start logic or the
energy check and the commit flag, and missed setup by up to 3.5 ns once
mapped onto spares (run record of the channel hold).

Stall readback mend in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 mends two rules of the readback during an input stall in metal
alone, with the channel hold: ``eco/stall_readback/rtl.patch`` applies after
the channel hold's patch, and the metal-only stage wires both into the spares
of each block's release 1.5 routed database of record. The release 1.5 base
layouts therefore hold the faults, and the locked stall_two case fails on
their sources.

* The decoder takes a readback request only when it holds none and the
  sequencer holds none (``readback_queued``), so a request that arrives while
  another is pending is never latched.
* The stall reader reads bit 32 of the FIFO word as well as bit 35, and
  counts a cycle with the reset marker (``last`` without ``control``) at the
  head as starved.

The change adds no register. Its gates are the decode condition and the
starved term.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. The grid uses met1, met4 and met5.

=====  =================  =======  ==================================  ======================================
layer  shapes             width    pitch of each net                   place
=====  =================  =======  ==================================  ======================================
met1   rails on the rows  0.48 um  5.44 um (two rows)                  every row edge
met4   vertical straps    1.6 um   27.6 um, ``VDD`` 13.8 um east of    centred between reserved tracks, at
                                   ``VSS``                             x = 1.84 + 2.76 i um
met5   horizontal straps  1.6 um   27.2 um (ten rows), ``VDD``         across the block and over the SRAMs
                                   13.6 um above ``VSS``
=====  =================  =======  ==================================  ======================================

The met4 straps connect to the rails, and the met5 straps to the met4 straps
and, over each SRAM, to the macro's met4 supply pins (``vccd1``, ``vssd1``).
The met5 straps are the block's supply pins over their full length. The
reserved met4 tracks are blocked after the grid is built.

The reserved tracks lie every 2.76 um and are 0.30 um wide, which leaves
2.46 um between two of them. Less the met4 spacing of 0.30 um on each side,
1.86 um remain, which limits a strap to 1.8 um. The 1.6 um straps keep
0.43 um from each reserved track.

The IR drop below is an estimate. A vectorless power estimate of the placed
design at the typical corner (tt, 1.80 V, 25 C) with a toggle rate of 0.1 on
every net gives about 64 mW in the standard cells, 44 mW of it in the 9,891
registers, which take a clock edge in every active cycle at full rate. With 5 mW
for each of the eight SRAMs the block takes about 105 mW, or 58 mA from
1.80 V. The limit of 3% is 54 mV on each rail. The clock tree and repair add
cells that this figure leaves out.

The chip's grid joins the met5 straps at the west and east edges of the block,
and sign-off feeds each net at those points, both ends of every strap. Each
``VDD`` strap then carries the current of a band 27.2 um high, 58 mA x 27.2 /
1,670.08 = 0.95 mA, through 0.0285 ohm/sq x 2,672.14 um / 1.6 um = 47.6 ohm.
With the load spread evenly and both ends fed, the drop in the middle is ``I R
/ 8`` = 5.7 mV, or 0.3%. The drop grows in proportion to the strap pitch, and
54 mV would allow a met5 pitch of 27.2 x 54 / 5.7, about 260 um. The grid's
pitch is a tenth of that. The block therefore takes little of the 3% that it
shares with the chip's grid. The estimate spreads the current evenly over the
core and leaves out the vias.

Clocks
------

Each clock has its own tree from its port. The ``clk_core`` tree reaches the
ungated registers directly, and the datapath registers, the output queue's
storage and the 16 SRAM clock pins through the clock gates listed in section
Clock gates. The tree has a ``clkbuf_16`` at the root and
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` buffers, and it balances the
arrival at the register and SRAM clock pins behind the gates.

The tree builder is given a skew bound of 0.3 ns, half the 0.6 ns target, so
that routing and repair keep the other half. Clock nets are routed on met3
and met4, which meets the trunk rule (Product rules). They get no wide-spacing rule,
because twice the spacing on met4, where every third track is reserved, made
the router leave trunks on met2 for long runs. After the tree the port
budgets are timed from the mean clock arrival at the registers.

Clock gates
-----------

Every clock gate that the RTL places is a ``clock_gate`` wrapper around
``sky130_fd_sc_hd__sdlclkp_4`` and takes its clock from a clock port, never
from another gate. Each gate's
enable is formed from registers on a clock that runs whenever the gate must
open, and its test enable is ``scan_en``, so every register shifts in
``shift`` mode. In the table, *hold* stands for the unit's frame-hold enable
``frame_run | ~reset_n``.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Instance
     - Clock in
     - Enable
     - Clocks
   * - ``u_analysis.u_clock_gate``
     - ``clk_core``
     - hold
     - analysis bank registers
   * - ``u_analysis_fft.u_frame_gate``
     - ``clk_core``
     - hold
     - analysis FFT registers
   * - ``u_analysis_fft.u_engine.u_engine_gate``
     - ``clk_core``
     - ``frame_run & ~sweep``, transform steps only
     - analysis FFT engine
   * - ``u_coefficients.u_clock_gate``
     - ``clk_core``
     - coefficient write, or sweep in an active cycle
     - coefficient store
   * - ``u_equalizer.u_frame_gate``
     - ``clk_core``
     - hold
     - equalizer and RLS engine registers
   * - ``u_equalizer.u_weights_capture_gate``
     - ``clk_core``
     - hold ``| stall_read_clock``
     - ``weight_capture``
   * - ``u_synthesis_fft.u_frame_gate``
     - ``clk_core``
     - hold
     - synthesis FFT registers
   * - ``u_synthesis_fft.u_engine.u_engine_gate``
     - ``clk_core``
     - ``frame_run & ~sweep``, transform steps only
     - synthesis FFT engine
   * - ``u_synthesis.u_clock_gate``
     - ``clk_core``
     - hold
     - synthesis bank registers
   * - ``<sram>.u_write_gate``, eight
     - ``clk_core``
     - ``write_enable & write_run``
     - the macro's ``clk0``
   * - ``<sram>.u_read_gate``, eight
     - ``clk_core``
     - ``read_enable & read_run``
     - the macro's ``clk1``
   * - ``u_output.u_queue_gate``
     - ``clk_core``
     - ``sample_take``
     - the 16 sample queue entries
   * - ``u_output.u_readback_gate``
     - ``clk_core``
     - ``buffer_write``
     - the 33-word readback buffer
   * - ``u_input_fifo.u_write.u_storage_gate``
     - ``clk_fe``
     - ``write_enable``
     - the 16 FIFO words

``<sram>`` is each of the eight ``u_mem_*`` instances, 28 gates in all. A
port's gate pulses its clock pin exactly in the cycles that select the port,
so ``dout1`` holds between reads. The macro's own model makes ``dout1``
unknown after every rising ``clk1`` edge, selected or not, and the
testbench's SRAM model does the same.

The frame hold is folded into each port gate through the wrapper's
``write_run`` and ``read_run`` inputs, which every unit drives with its hold.
A port gate therefore never sits behind the unit's frame-hold gate. The
weights memory is the one exception to a plain hold, because a stall read
runs its read port while ``frame_run`` is low. Its ``read_run`` is
``hold | stall_read`` and its ``read_enable`` is ``weight_read | stall_read``,
so the gate's enable is ``(weight_read & hold) | stall_read``. No datapath
read of the weights memory is in flight at a frame boundary (Stall readback),
so ``weight_read`` is low through every hold.

A port gate clocks only the macro's clock pin. Every register that captures
``dout1`` keeps a clock that ticks in the cycle after each read. The capture
registers of the delay-line, accumulator and FFT memories stay on their
unit's frame-hold gate. ``weight_capture`` has a gate of its own, open in
every active cycle and while ``stall_read_clock`` is high, which covers the
edge after the last stall word (step 32). ``covariance_capture`` stays on the
RLS engine's frame clock and loads in every cycle, because ``dout1`` must
drive its D pin alone (no multiplexer in front of it).

The port registers of both streams, and every register whose load follows
``m_axis_tready``, stay on the ungated clocks. The port budgets count from
the mean clock arrival, and a register behind a gate would arrive early and
shift that mean. Synthesis must not infer a gate on these registers:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Registers
     - Reason
   * - ``u_framer.beat``, ``u_framer.beat_valid``, ``u_framer.aligned``
     - ``s_axis`` capture on the west edge
   * - ``u_input_fifo.u_write.write_ready``
     - drives ``s_axis_tready``
   * - ``u_output.m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - east edge registers, which load on ``m_axis_tready``
   * - ``u_output.queue_head``, ``queue_count``, ``send_index``,
       ``sending_readback``, ``readback_full``, ``readback_room``, ``mid_set``
     - load on ``m_axis_tready``

Other banks that load on a few cycles of a frame or an update are written as
``if (load) q <= d``, so that synthesis can gate banks of eight or more flops
on their load: the RLS stage registers and the multiplier's product, the
equalizer's pipeline, the configuration registers and the FIFO words.

Synthesis infers a gate (``sdlclkp_4``) for every other bank of eight or more
flops that shares a load enable, including banks behind a unit's frame-hold
gate, whose inferred gate then takes the frame-hold gate's output as its
clock. On the two-lane RTL it infers about 340 gates over about 5,000 flops,
and the enable multiplexers that they replace take about 7,000 cells out of
the netlist (Inferred clock gates and the trial tree, run record). The
registers in the table above are excepted by name. Synthesis reads
constraints of its own for this (``constraints/synthesis.sdc``): the
functional constraints with the reset pins' exceptions taken off, the reset
and test pins timed and the two clocks set apart, because an enable behind an
untimed clear gets no gate.

Every gate's test pin must be on ``scan_en``, so that every bank shifts in
``shift`` mode. The scan stage connects the test pin of every gate cell,
instantiated or inferred, to ``scan_en`` and stops on any gate whose test pin
is elsewhere afterwards.

The clock tree is built through the gates. A clock net that feeds a clock
buffer, an inverter or a gate's clock pin is a trunk, in the flow and in the
rule check alike (Product rules), so nets between gates and leaf buffers are
held to met3 and met4 too. The tree's sink clusters hold up to 64 sinks
within 200 um, because the gates drive a median of 16 and a mean of 23
sinks, so that a small gated bank stays whole under its gate. The builder
also holds the clock slew at the register pins to 0.20 ns at the slow corner,
which splits the larger clusters again, so that the slew at the typical
corner stays within sign-off's 150 ps.

Product rules
-------------

The three product rules tighten the kit's rules. Each allows zero violations
on the routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rule
     - How the flow meets it
     - How the check measures it
   * - Reserved met4 tracks
     - Every third met4 track, at x = 0.46 + 2.76 i um from the die's west
       edge and 0.30 um wide, is blocked after the grid is built, and the
       met4 straps lie between the tracks. The track is exempt inside an SRAM
       and within 2 um of the SRAM's long edges at x = 7 to 473 um of the
       macro, where the macro's own met4 obstruction already blocks it.
     - Every met4 wire, via, strap and pin shape of the block that overlaps a
       reserved track outside the exemption is a violation.
   * - Clock trunks on met3 and met4
     - Clock nets are routed on met3 and met4, apart from pin access.
     - The check traces each clock from its port through buffers, inverters
       and clock gates. Every shape of a net that drives one of them, below
       met3 and more than 2 um from a pin of that net, is a violation.
   * - Padding
     - One site is kept free on each side of every cell with six or more
       signal pins, from a rule table that the flow writes from the Liberty.
     - The check confirms that the table covers every such cell in the
       Liberty, then counts such cells whose neighbour in the row stands
       closer than one site. Fill, decap and tap cells may stand in the
       padding.

The check fails when a rule has nothing to judge, such as a layout without
routed wires or without a clock tree.

Verification
------------

The reference model is the bit-exact reference for every output beat
(Reference model). The self-checking top-level testbench feeds its vectors
and compares every sample beat and readback packet with them, in twelve runs
that the Testbench test plan gives in its section Runs. Unit benches compare
the filter banks, the FFT units and the equalizer with the RLS engine and the
reciprocal unit with single steps of the model, and test the control units
(configuration decoder, input FIFO, output queue, sequencer and
synchronizers) on their own.

These assertions in the RTL are active in every simulation, and any of them
fails the run:

======================  =====================  ===============================================
assertion               unit                   rule
======================  =====================  ===============================================
RLS reservation table   RLS engine             no two updates on the multiplier, the
                                               reciprocal unit, a covariance port or the
                                               weights write port in one cycle, and no start
                                               into a busy context, checked in every cycle
                                               and, once a block, for the whole table at
                                               both start separations of the lane count
                                               (21 and 25, or 42 and 50)
RLS update latency      RLS engine             every write-back within 36 cycles of the
                                               covariance read, at both lane counts
same address            SRAM wrapper           no read and write of one address in one cycle
slot rule               both FFT units         no access from the other unit in an even
                                               cycle or in the sweep
region rule             both FFT units         no read of the region under transform, and no
                                               write into it from cycle 12
odd bins                FFT engine             no odd bin of an odd data block at -32768
equalizer slots         equalizer              X reads and Y writes in odd cycles, and no late
                                               history write against an RLS write-back
output credit           output queue           no overflow, no sample without a frame and no
                                               readback word outside the packet
frame alignment         sequencer, both banks  ``frame_start`` and ``sweep`` only in active
                                               cycles, active cycles only in a frame,
                                               ``frame_start`` only at frame cycle 0, IFFT
                                               reads only in cycle 1 of a group
======================  =====================  ===============================================

Sign-off is the installed ``signoff`` command with the locked limits. It
runs the testbench on the RTL and the netlists with coverage and mutants, and
checks equivalence, the crossings, timing in both modes at the slow and fast
corners, the electrical rules, the layout, power, IR drop, DRC and LVS. The
project's own checks cover the targets that it does not measure:

=====================  ================================  ==============================================
check                  command                           target
=====================  ================================  ==============================================
floorplan and scan     ``make check-floorplan``          utilization, macro rows, orientations, origins
                                                         and channels, halos, reserved-track blockages,
                                                         padding, SRAM read registers, pins by side and
                                                         layer, eight scan chains balanced within 10%
                                                         with every scan flop on one, signal layers
product rules          ``make check-rules``              zero violations of each rule on the routed
                                                         database
skew                   ``make check-clock-tree``         ``clk_core`` skew at most 0.6 ns at the slow,
                                                         typical and fast corners, with extracted
                                                         parasitics
scan shift             ``make check-scan``,              every chain shifts in exactly its length, in
                       ``make check-scan-routed``        the placed and the routed netlist
four-state simulation  ``make check-four-state``         no control output unknown after reset
grid current           ``make check-current-density``    every grid segment of sign-off's IR run within
                                                         the kit's average current limit
violation classes      ``make eco-gate-test``            the ECO stage stops on a net named like an
                                                         instance, an unbuffered port or an abutting
                                                         npc pair
RLS starts             ``make bench-test``               twelve RLS starts in every block, each on its
                                                         pair, in the project's bench build
hand-off views         ``make handoff-test``             every view present and consistent, and each
                                                         constraint file loads alone and agrees with the
                                                         project's constraints within 5 ps
=====================  ================================  ==============================================

In release 1.1's commits, ``make eco-checks`` ran the same checks on the readback ECO's layout and
netlist. Its scan shift ran through the chains that the ECO's DEF held, its
four-state run took the patched RTL and the ECO netlist, and its floorplan
check judged utilization on the routed layout without fill. It also read
the static IR drop from the ECO's sign-off run, which must have judged the
same DEF with the feed points of release 1.0, and took the RLS update
latency (at most 36 cycles) from every testbench run of the patched copy,
with the RTL's latency assertion in the build. ``make eco-checks-test``
showed the new checks failing on bad inputs. Main no longer holds the ECO
flow; its layout is built in full from the sources.

A release is ``make signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=NAME`` from a
clean checkout of the release commit. It rebuilds the layout, runs sign-off
with its release bars, the project's checks and the hand-off views with their
check, and the manifest of the views names the commit and the run. From
release 1.1 on it does the same for the readback ECO's layout after release
1.0's. Release 1.0 and its run are given in the README.

You run the model tests with ``make model-test``, the testbench runs with
``make bench`` and each check with its command above. ``make checks-test``
shows each check failing on a bad input. The run records give the results.
