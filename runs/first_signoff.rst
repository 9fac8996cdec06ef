First sign-off run and its ECO
==============================

Run 9 was the first whole sign-off run (``signoff run ... -j 8``) on the routed
database, with the layout read from the final stage's DEF and GDS. It took 98
minutes, 90 of them in a DRC run that timed out, and ended in SIGNOFF FAIL
with 18 checks passed. Timing, skew and routing passed:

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
run was cut at 90 minutes.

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
* it moves the two cells that a complete DRC run of the deck found too close
  to a neighbour (npc.2, ``and2_0`` abutting ``o21ai_1``, listed beforehand by
  ``flow/npc_pairs.py`` from the kit's cell layouts) one site east;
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
npc.2 markers (deck, own run)          2           0
=====================================  ==========  ==========

The rerun of the changed checks on run 10 is recorded below.
