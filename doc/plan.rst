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
``clk_fe`` at 37.5 MHz. The port list and the packet formats are in the
interface specification (doc/interface.rst). This document gives the number
formats, the schedule, the memories, the resets and the physical plan.

Parameters
----------

===================  =====  ==============================================
name                 value  meaning
===================  =====  ==============================================
``LANES``            4      real multiply-accumulate lanes per filter bank
``FRAME``            32     core cycles per frame, 128 / ``LANES``
``BLOCK``            256    core cycles per block, 8 frames
``M``                16     subbands
``D``                8      decimation, samples per block
``TAPS``             128    prototype length
``P_INIT``           2^30   initial diagonal of P, 4.0 in Q4.28
``ENERGY_FLOOR``     2^10   regressor-energy floor, Q4.30 units
``SHIFT_ANALYSIS``   15     rounding shift of the analysis branches
``SHIFT_SYNTHESIS``  11     rounding shift of the synthesis terms
``LATENCY``          161    reference-path delay, input set to output set
===================  =====  ==============================================

``LANES`` = 2 is accepted by the plan (``FRAME`` 64, ``BLOCK`` 512) but only
``LANES`` = 4 is built and verified.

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
alpha                       Q?.28       40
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
each buffer always work in different regions.

Analysis bank
-------------

Branch ``p`` (0 to 15) of data block ``m`` for channel ``c`` is::

    acc = sum over l = 0..7 of h[p + 16 l] * x_c[8m - 1 - p - 16 l]
    v_p(m) = sat16(rnd(acc, SHIFT_ANALYSIS))

computed separately for the real and imaginary parts, with exact 32-bit
products and an exact 40-bit sum. Frame ``j`` of block ``m`` computes branches
``15 - 2j`` and ``14 - 2j`` of all four channels, oldest taps (l = 7) first.
At the end of frame ``j`` the new sample ``x_c[8m + j]`` is written into the
delay line over ``x_c[8m + j - 128]``, which only branch ``15 - j`` still
needed, and that branch was finished in frame ``j div 2``.

The delay line of channel ``c`` holds 128 samples. Sample index ``s`` lies in
bank ``s[4]`` (``u_mem_analysis_0`` or ``_1``) at address
``{c[1:0], s[6:5], s[3:0]}``. Even and odd ``l`` differ in bit 4, so lane pair
A (even l) and lane pair B (odd l) read different banks in every cycle.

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
``X_k(m) = sat16(-X_k)`` where ``k m`` is odd, else unchanged.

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
``k mod 4 = m mod 4``, adaptation is not held for block ``m``, and the
regressor energy reaches the floor. With ``u1 = x(m)``, ``u2 = x(m - 1)``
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
fixed offsets 21 cycles apart, and each update takes at most 36 cycles from
its covariance read to its last write. The engine's reservation table is free
of conflicts at the separations 21 and 25, and the RTL asserts it.

Update ``i`` of a block (``i`` = 0 to 11) serves slot ``i mod 3`` and subband
``4 (i div 3) + (m mod 4)``. It reads ``P11`` of its pair in block cycle
``9 + 21 i`` and takes its inputs from the engine's input queue, which holds
one entry per slot. The equalizer takes subband ``(p + m) mod 16`` at position
``p`` and starts the pair of slot ``s`` in cycle ``16 p + 3 + 4 s``, so the
group updated from block ``m`` is equalized at positions 0, 4, 8 and 12, just
ahead of its updates. The group of block ``m - 1``, whose last update ends in
cycle 14, comes at positions 3, 7, 11 and 15.

The table gives each resource's use in cycles after the update's read of
``P11``. No two offsets of one resource differ by 21 or 25, so two updates in
flight never meet on it. An update takes 31 cycles from its covariance read to
its last write-back (offsets 0 to 30).

=======================  ========================================================
resource                 offsets
=======================  ========================================================
covariance read port     0 to 3 (``P11``, ``P22``, ``Re P12``, ``Im P12``)
input queue              3 to 8 (``u1``, ``u2``), 22 and 27 (``e``), 24 (``w0``),
                         29 (``w1``)
multiplier               4 to 6 (``pi``), 8 (``alpha``), 9 (energy), 19 (``k``),
                         21 and 22 (``k pi^H``), 23 (``w0``), 24 (growth), 28
                         (``w1``)
sum stage                5 to 7, 9, 10, 20, 22 to 25, 29, a cycle after each product
reciprocal unit          9 (divisor), 10 (first quotient bit), 11 to 18 (two bits a
                         cycle)
weights write port       25 (``w0``), 30 (``w1``)
covariance write port    27 to 30 (``P11``, ``P22``, ``Re P12``, ``Im P12``)
=======================  ========================================================

A restart clears a valid bit of each of the 48 pairs in the first cycle of its
block and drops the write-backs of the update still in flight. Until its next
update is written, a pair reads as ``w0`` = (1, 0), ``w1`` = 0 and
``P = P_INIT I`` in both the equalizer and the engine.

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

Configuration timing
--------------------

Control beats are decoded only between frames. A coefficient written between
frames ``n - 1`` and ``n`` is used from frame ``n`` on, by both banks. The
reference select, adaptation hold, forgetting factor and restart are sampled
at the first frame of each block ``T`` and travel with data block ``T``
through the pipeline. A change of reference, or a restart, applies to data
block ``T`` and all later blocks: their pairs start again from ``w0 = (1, 0)``,
``w1 = 0``, ``x(m - 1) = 0`` and ``P = P_INIT I``, and updates from earlier
blocks are dropped.

The initialization sweep after a core reset writes every SRAM word: zero
delay lines, FFT buffers and accumulators, ``w0 = (1, 0)``, ``w1 = 0``,
``x(m - 1) = 0`` and ``P = P_INIT I``. It also writes zero into every
coefficient. The forgetting factor starts at lambda = 64881 (0.99) with delta
= 10592, the reference at channel 0, and adaptation is not held.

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
