Lane count by the size rule
===========================

The specification accepts two or four multiply-accumulate lanes per filter
bank, and the size rule sets ``LANES`` to the value whose synthesized cell
count comes nearer 36,000. Until now only four lanes elaborated, and the
two-lane figure in First synthesis and placement was an estimate. With the
two-lane RTL complete (commit 0f99bca), both values were synthesized with the
settings of record: flat, every register kept under its own name, slow corner
(runs 22 and 23, commit c3f5acd, ``make synth LANES=N``).

============================  ===================  ===================
flat netlist                  ``LANES`` = 4        ``LANES`` = 2
============================  ===================  ===================
standard cells                50,203               49,520
without buffers and ties      49,564               48,954
registers                     9,890, 0.2010 mm2    9,655, 0.1963 mm2
logic                         39,666, 0.2925 mm2   39,291, 0.2684 mm2
buffers                       637, 0.0090 mm2      564, 0.0076 mm2
standard cell area            0.5027 mm2           0.4725 mm2
distance from 36,000          14,203               13,520
============================  ===================  ===================

Two lanes come nearer 36,000, by 683 cells, so ``LANES`` = 2 is the design of
record. Its throughput is one sample set every 64 ``clk_core`` cycles, or
1.17 MS/s per channel, and the sign-off goal on ``bench_sample_cycles`` times
``bench_lanes`` is still met at 128. Four lanes stay a bench-verified build
(``make bench LANES=4``, run by CI).

Counts by unit
--------------

The flat netlist keeps unit names only on its registers, so the count by unit
comes from a second synthesis that keeps each unit whole
(``make unit-cells``, same commit and settings). Optimization across the unit
borders is lost there, so its totals differ from the flat ones.

==========================  ===============  ===============  ===============  ===============
unit                        cells, 4 lanes   um2, 4 lanes     cells, 2 lanes   um2, 2 lanes
==========================  ===============  ===============  ===============  ===============
equalizer and RLS engine    15,651           140,709          15,802           142,109
coefficient store           7,661            84,594           7,516            83,675
synthesis FFT               5,474            52,643           5,410            51,981
analysis FFT                5,239            51,897           5,688            53,451
output queue                4,857            59,587           4,962            60,697
analysis lanes              3,919            38,090           2,523            24,581
synthesis lanes             3,581            35,379           2,066            20,530
input FIFO                  1,861            23,759           1,934            23,370
configuration decoder       505              6,534            509              6,528
sequencer                   379              5,715            383              5,778
input framer                42               801              42               801
top level                   31               308              25               245
total                       49,200           500,016          46,860           473,746
==========================  ===============  ===============  ===============  ===============

The filter banks lose one lane pair each, about 2,900 cells. The coefficient
store keeps its 2,048 registers and loses only two of its four read
multiplexers, and the units that keep their speed and wait out the longer
frame (FFT engines, equalizer, output queue, input FIFO) grow slightly with
their 9-bit cycle counters and longer sweep. In the flat netlist the
difference shrinks to 683 cells, because at four lanes synthesis shares more
logic between the two lane pairs of each bank.

Both values stay about 37% over the planned 36,000. The planned size was
already corrected to 50,000 cells in the specification, and the locked
ceiling of 72,000 cells holds at both.

Consequences
------------

The RTL freeze is declared again at the two-lane design (RTL freeze and
outline), and the outline is derived anew from its cells at 48% utilization
after the scan swap and an aspect of 1.6: a core of 5,767 sites by 610 rows
(2,652.82 x 1,659.20 um) and a die of 2,663.86 x 1,670.08 um. The floorplan
settings, the sign-off configuration's outline goals, the integration notes
and the specification follow it.
