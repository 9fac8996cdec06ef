First sign-off run and its ECO
==============================

Run 9 was the first whole sign-off run (``signoff run ... -j 8``) on the routed
database, with the layout read from the final stage's DEF and GDS. It took 100
minutes, most of them in a DRC run that was cut after 90, and ended in
SIGNOFF FAIL with 18 checks passed. Timing, skew and routing passed:

=================================  ==========
figure                             run 9
=================================  ==========
setup slack, func, ss_100C_1v60    +1.211 ns
setup slack, shift, ss_100C_1v60   +7.565 ns
hold slack, func, ff_n40C_1v95     +0.075 ns
hold slack, shift, ff_n40C_1v95    +0.095 ns
clock skew (sign-off's figure)     0.200 ns
port skew                          0.102 ns
clock slew at typical              128 ps
router markers                     0
utilization                        50.2%
wire length                        2.914 m
=================================  ==========

Misses and their causes
-----------------------

``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim``, ``power``, ``ir``
could not run, because Yosys refused the netlist that sign-off wrote from the
DEF::

   final.v:257174: ERROR: Failed to detect width for identifier \sram_drive_u_mem_analysis_0_addr0_0_b!

The floorplan stage names each SRAM driver's output net after the driver
itself, and a Verilog module cannot declare a net and an instance of one name.
320 nets are affected.

``lvs`` and ``drc`` failed their first item, ``gds/cells``: the four SRAMs of
the north row lay one macro height (397.5 um) too low in the GDS. The merge
script passed the SRAM's LEF by a relative path, which KLayout's DEF reader
takes from the DEF's folder. It missed the file with only a warning, made an
empty macro, and mirrored it about its origin::

   Warning: Macro not found in LEF file: sky130_sram_1kbyte_1rw1r_32x256_8 - creating dummy macro

The deck then ran on that GDS, where the north SRAMs overlapped the central
band's cells, and its li.3 spacing rule had not finished after an hour, so the
run was cut at 90 minutes. A complete run of the same deck outside sign-off,
on a GDS of this layout with the port buffers below, merged with absolute
paths, took 26 minutes and found two markers, both npc.2 between an ``o21ai_1`` and an ``and2_0`` that
abut (``_063240_`` and ``_063241_``, ``_082774_`` and ``_081957_``).

``electrical:port_buffers`` failed on six inputs whose pins meet logic
directly: ``m_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[0..2]`` and
``s_axis_tvalid``.

``bench`` failed two runs with random initial state
(``+verilator+rand+reset+2``, tests ``resets`` and ``first_outputs``) on the
synthesis FFT's assertion ``access from outside in cycle 48 (sweep 1)``. This
is a matter of the RTL and its testbench, not of the layout.

``record`` had no row in ``runs/signoff.csv``.

ECO
---

The ECO stage (``flow/eco.tcl``) works on the routed database of the final
stage and changes only what the misses need:

* it renames the 320 nets that share a name with an instance;
* it puts a ``buf_4`` between each of the six ports and its logic;
* it moves the two ``and2_0`` cells one site east of their ``o21ai_1``
  neighbours; ``flow/npc_pairs.py`` lists such pairs beforehand by merging
  each abutting pair's npc from the kit's cell layouts and counting the
  spacing markers that neither cell has alone, and it finds exactly the two
  that the deck found;
* it blocks the reserved met4 tracks over the SRAMs' edge strips, where the
  project's rule check found six short met4 wires stepping off a macro edge
  onto a reserved track, and lets the router move them.

Only the new and moved cells are legalized, with every other cell locked. The
touched nets are routed again (18 nets, with the three on reserved tracks),
the fillers are put back and both corners are extracted again. The GDS merge
now passes absolute LEF paths and stops on a macro that is not where the DEF
places it.

=====================================  ==========  ==========
figure                                 run 9       run 10
=====================================  ==========  ==========
setup WNS, func, slow (flow)           +0.999 ns   +0.999 ns
hold WNS, func, fast (flow)            +0.082 ns   +0.102 ns
hold WNS, shift, fast (flow)           +0.101 ns   +0.101 ns
clk_core skew, slow (flow)             0.222 ns    0.222 ns
router markers                         0           0
antenna violations                     0           0
reserved track wires (project check)   6           0
clock trunk wires off met3, met4       0           0
npc.2 markers (deck)                   2           0
=====================================  ==========  ==========

Rerun of the changed checks
---------------------------

The checks that read the layout, the netlist or the bench were run again with
``--only`` (``bench``, ``gatesim``, ``equiv``, ``rtl``, ``structure``,
``crossings``, ``power``, ``ir``, ``drc``, ``lvs``, ``electrical``, ``record``,
``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``parasitics``,
``corners``, ``slack``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``),
on run 10 and again on run 11, which is the same flow rebuilt by ``make gds``
from the RTL of a687ad7. Each took about 26 minutes, over 20 of them in DRC,
which on the corrected GDS ends well inside its time limit. 22 of the 24 checks
passed, ``record`` wrote ``runs/signoff.csv``, and one item failed::

   FAIL  crossings    7 of 8 items passed, 89 s
         fail unlisted/shift: 101 crossings with no [[crossing]] entry: m_axis_tready (asynchronous) to
         u_output.sending_readback (clk_core), s_axis_tdata[9] (asynchronous) to u_framer.beat[9] (clk_fe), ...

The shift constraints bound the idle stream ports with ``set_max_delay`` and
cut their hold, so sign-off takes them as asynchronous inputs in that mode, and
the configuration listed no scheme for them there. Run 9 never reached this
item, because the check could not read the netlist. The configuration now has
a ``[[crossing]]`` entry of scheme ``other`` for ``s_axis_*`` and
``m_axis_tready`` in shift mode, and ``crossings`` alone, run again on run 11,
passed all 9 items. No open item is left, so ``signoff/pending`` holds no row.

=================================  ==========  ==========  ==========
figure (sign-off)                  run 9       run 10      run 11
=================================  ==========  ==========  ==========
setup slack, func, ss_100C_1v60    +1.211 ns   +1.194 ns   +1.070 ns
setup slack, shift, ss_100C_1v60   +7.565 ns   +7.565 ns   +7.565 ns
hold slack, func, ff_n40C_1v95     +0.075 ns   +0.099 ns   +0.099 ns
hold slack, shift, ff_n40C_1v95    +0.095 ns   +0.095 ns   +0.099 ns
clock skew                         0.200 ns    0.200 ns    0.214 ns
port skew                          0.102 ns    0.102 ns    0.109 ns
DRC markers                        timed out   0           0
LVS                                not run     pass        pass
IR drop                            not run     0.04%       0.04%
power                              not run     120.2 mW    120.4 mW
checks failed                      12          1           1, then 0
=================================  ==========  ==========  ==========

The project's own checks agree on run 11: ``scripts/check_rules.py`` finds no
shape on a reserved track, no clock trunk wire below met3 away from a pin and
no padding miss, ``make check-clock-layers`` finds none of its 751 trunk
wires on met1 and met2 beyond pin access, and ``scripts/check_clock_tree.py``
gives a ``clk_core`` skew of 0.244, 0.130 and 0.077 ns at the slow, typical and
fast corners against 0.6 ns.

The IR drop is fed over all 61 met5 strap pins of each supply, as sign-off
does for a block by default, so it says little about the drop that the chip's
own grid will add.

Not run again: ``lock``, ``design``, ``size``, ``coverage`` and ``mutants``,
which passed in run 9 and read nothing that the layout changed, and ``goals``.
No whole run has been made on run 11, so the design is not signed off.

Stage run times
---------------

Run 11, with four threads, after synthesis and placement (about 1 minute):

==================  ======
stage               time
==================  ======
place               8 s
tree                29 s
repair              26 s
groute              25 s
route               19 s
fill                1 s
final               15 s
eco                 31 s
gds                 9 s
==================  ======

Each stage after placement spends 5 to 10 s of its time on the reports of four
scenes and the skew of 9,257 sinks.
