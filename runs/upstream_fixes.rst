Violation classes fixed where they arise
========================================

Up to run 17 the ECO stage mended four classes of violation on the routed
database, each made by an earlier stage. Each would come back on any new
placement, so each is now fixed in the stage that makes it, and the ECO stage
only checks that the final database has none and mends timing if a scene
misses. Runs 18 to 20 ran the flow with these changes. Run 18 stopped at the ECO
stage, and run 20 is the layout of commit 2e869ef, which ``make gds`` rebuilds
without change.

Causes and fixes
----------------

Nets named like an instance. The floorplan stage named the two nets of each
SRAM address and mask driver pair after the inverters themselves, so 320 nets
shared a name with an instance, which a Verilog netlist cannot declare. The
nets are now named ``..._inverted`` and ``..._pin``.

Ports that meet logic directly. Synthesis wires each port to its logic, and
repair later buffered most ports only where it happened to need a buffer. In
run 17 six inputs were left bare. The placement stage now puts a ``buf_4``
between every switching port and its logic before timing-driven placement,
after the chains are stitched so that the scan inputs are included, and marks
it dont_touch. That is 87 ports, all but ``clk_core``, ``clk_fe`` and
``test_mode``.

Abutting cells that break npc.2. ``flow/npc_pairs.py`` now also lists, from
the kit's cell layouts, every pair of row-height cells whose merged npc breaks
the 0.27 um spacing when they abut in an ``N`` or ``FS`` row. There are 19
such pairs. The tie-cell and six-pin padding rules already part 10 of them,
and the other 9 all have ``and2_0`` as the eastern cell, so the padding rule
table pads ``and2_0`` by one site on its west side. The table is sourced
before every legalization (global placement, placement, tree, repair, global
routing and ECO). In run 18 the final database still had one padding miss::

   rules:   padding _080599_ at (1358.38, 603.84)
   rules: FAIL reserved tracks 0, clock trunks 0, padding 1 violations in build/flow/final/final.def

The router's own antenna cure had placed ``diode_2`` (``ANTENNA_454``) against
the east side of a padded ``a221oi_2``, because the routing stage had not read
the padding rules. It now reads them, and runs 19 and 20 have no miss.

Wires on reserved met4 tracks. The global routing stage has blocked the
reserved tracks over the SRAM edge strips before the first global route since
the layout scripts were first committed. In run 17 that stage added 40 strips
and the ECO stage added none, and the final database had no shape on a
reserved track. Nothing changed here except that the ECO stage no longer
calls the blockage procedure.

The ECO stage
-------------

Before the ECO stage starts, make runs ``flow/npc_pairs.py`` and
``scripts/check_rules.py`` on the final DEF and stops on any npc pair or rule
miss. The stage then counts the nets named like an instance and the bare
ports, and stops on either. It reads the final stage's parasitics, and when
every scene meets its margin (0.0 ns for setup and hold) and there is no
slew, load or fanout miss, it writes the hand-off netlist, parasitics and DEF
unchanged. Otherwise it runs one round of repair on the routed design,
legalizes only new and resized cells, routes their nets again and extracts
both corners. Run 20 ended with::

   npc pairs: 0 neighbour pairs break the npc spacing, of 406688 placed cells
   rules: reserved tracks 0, clock trunks 0, padding 0 violations in build/flow/final/final.def
   eco: 0 nets named like an instance
   eco: 0 ports meet logic directly
   eco: timing met in every scene, no change to the routed database

The ECO DEF of run 20 is identical to the final DEF, apart from its header.

The new checks were seen to fail. On the final database of run 17 the stage
stopped with::

   npc pairs: FAIL 2 neighbour pairs break the npc spacing, of 404777 placed cells
   eco: FAIL 320 nets named like an instance, 6 ports without a buffer

``make eco-gate-test`` runs the stage on the globally placed database, whose
ports have no buffers yet (79 ports reported), and ``npc_pairs.py`` on an
``o21ai_1`` abutting an ``and2_0``. Both must fail, and the same pair one
site apart must pass. The reserved-track count comes from the rule check,
which ``make checks-test`` already tests.

Run 21 tested the repair round once. It ran the ECO stage on run 20's final database
with the hold margin raised to 0.12 ns for that run only. It inserted 605
hold buffers, resized 126 cells and routed 1,188 nets again with no router
marker. Fast-corner hold in ``func`` rose from +0.096 to +0.149 ns, and the
npc check and the rule check found nothing on its DEF. Its database is not
used.

Before and after
----------------

Each class on the final database, before the ECO stage:

========================================  ===================  =========
class                                     run 17               run 20
========================================  ===================  =========
nets named like an instance               320                  0
ports that meet logic directly            6                    0
npc pairs (``flow/npc_pairs.py``)         2                    0
shapes on reserved met4 tracks            0                    0
what the ECO stage changed                320 nets renamed,    nothing
                                          6 buffers, 2 cells
                                          moved, 18 nets
                                          routed again
========================================  ===================  =========

The routed design. Flow figures come from the ECO stage. Sign-off figures
for run 17 are those of runs 11 and 13, whose layout run 17 rebuilt. For run 20
they come from ``signoff run ... --only layout,timing -j 4``, in which all 15
checks passed, ``electrical:port_buffers`` and ``placement`` among them.

========================================  ===================  =====================
figure                                    run 17               run 20
========================================  ===================  =====================
setup WNS, func, slow (flow)              +0.897 ns            +0.482 ns
hold WNS, func, fast (flow)               +0.102 ns            +0.096 ns
hold WNS, shift, fast (flow)              +0.098 ns            +0.124 ns
setup slack, func, ss_100C_1v60           +1.070 ns            +0.801 ns
hold slack, ff_n40C_1v95                  +0.099 ns            +0.095 ns
clock skew (sign-off)                     0.214 ns             0.363 ns
port skew (sign-off)                      0.109 ns             0.194 ns
clk_core skew, slow, typical, fast        0.244, 0.130, 0.077  0.359, 0.206, 0.141
placed cells (sign-off)                   62,866               62,808
cell area                                 669,502 um2          657,354 um2
utilization after the scan swap           48.0%                48.0%
utilization routed (sign-off)             50.3%                50.0%
antenna diodes                            478                  444
wire length                               2.916 m              2.900 m
power, testbench workload                 120.4 mW             119.6 mW
IR drop                                   0.34%                0.34% (6.08 mV)
router markers                            0                    0
product rules                             0, 0, 0              0, 0, 0
========================================  ===================  =====================

The skew line is from ``scripts/check_clock_tree.py``. ``make checks`` passed
on run 20: rules 0, 0 and 0, all eight chains shift in the placed and the routed
netlist, and the four-state run has no unknown control output. The placed
netlist of run 20 was proved equal to the RTL (``make equiv-place``),
``make check-floorplan`` met every target, and ``signoff --early`` on the
placed DEF passed.

Timing and skew are worse than in run 17 but met with margin. The worst
``func`` path at the slow corner is now an RLS operand select into
``u_equalizer.u_rls.u_multiplier.a[26]``, where two ``buf_2`` from repair
drive 53 fF with 0.41 ns slews. The clock tree was built on a different
placement and its ``clk_core`` skew rose to 0.36 ns against the 0.6 ns
target. No setting of the tree or of repair was changed to recover either.

Not run: ``drc``, ``lvs``, the function and logic groups of sign-off and the
hand-off views. The DRC deck has not seen run 20, so npc.2 rests on
``flow/npc_pairs.py``, which judges only neighbours in one row and found
exactly the deck's two markers on run 9's layout.

At two lanes
------------

The first two-lane layout with these fixes (run 29) stopped before the ECO
stage on five pairs of an ``o21ai`` or ``buf_1`` abutting an ``and2_0``::

   npc pairs: _068020_ (sky130_fd_sc_hd__o21ai_0) and _068063_ (sky130_fd_sc_hd__and2_0), 1 spacing markers
   npc pairs: FAIL 5 neighbour pairs break the npc spacing, of 397894 placed cells

None came from synthesis, which uses no ``and2_0``. Repair had sized an
``and2_1`` down in place, and the legalizer leaves a cell that is already
legal where it stands, whatever its padding asks. Loading the placed
database and legalizing it again, with the cell's padding set and every other
cell locked, did not move it. So repair no longer uses ``and2_0`` (the flow's
list of cells kept out of repair), which parts all nine remaining pairs of
the rule table, since ``and2_0`` is the eastern cell of each. The padding
rule for it stays. Run 30 and the layout of record (run 31) then had each
class at zero before the ECO stage, and the ECO stage changed nothing::

   npc pairs: 0 neighbour pairs break the npc spacing, of 393345 placed cells
   rules: reserved tracks 0, clock trunks 0, padding 0 violations in build/flow/final/final.def
   eco: 0 nets named like an instance
   eco: 0 ports meet logic directly
   eco: timing met in every scene, no change to the routed database
