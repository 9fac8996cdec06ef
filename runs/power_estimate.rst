Power estimate at the clock tree
================================

``make power-estimate`` gives the power of a stage database of the flow on the
testbench's workload run, so that a layout change can be judged before routing.
By default it reads the clock tree stage (``build/flow/tree/tree.odb``), and
``POWER_STAGE`` names another stage. It takes these steps:

#. The router writes the stage's netlist (``flow/stage_netlist.tcl``).
#. The RTL workload run prints the steady window (``FIGURE steady_from_ns`` and
   ``steady_to_ns``).
#. The simulator builds the locked testbench on that netlist through its
   Verilator interface (the tools guide names it), with cell models made from
   the typical Liberty's functions, the SRAM model of ``tb/models`` and the
   project's clock gate model at every gate size. The wires inside the cell
   models are left out of the trace, because power reads only the pins. The harness
   ``tb/power/activity_main.cpp`` runs the workload and writes SAIF over the
   window. The run must end in BENCH PASS and print the RTL's window.
#. The router loads the database at the typical corner (tt, 1.80 V, 25 C) with
   parasitics estimated from the placement, reads the ``func`` constraints to
   group the instances, removes the clocks, reads the SAIF and writes
   ``instances.tsv`` in the shape of sign-off's ``power/instances.tsv``.
#. ``scripts/power_groups.py`` adds the fixed 5 mW of each SRAM from the
   limits' ``power.macro_mw``, as sign-off does, and reports the total and the
   groups.

The clocks are removed before the activity is read because the timer would
otherwise run every clock pin without annotated activity at the full clock
rate. Every pin then takes its activity from the workload alone, so gated
clocks count. The estimate stops on a missing file, a failed or shifted
workload run, a cell without Liberty that drives a net, and fewer than 95% of
the connected pins annotated. ``make power-estimate-test`` reads the same
activity under the testbench's scope, which names no cell, and sees the split
fail at 0 of 210,203 pins. Under a scope that the file lacks, it sees the power
session stop.

``POWER_WINDOW=whole`` counts the whole run, as sign-off does. Results go to
``build/power/STAGE/WINDOW/`` (``summary.txt``, ``instances.tsv``,
``groups.tsv``).

To judge another clock tree, run ``make power-estimate POWER_WINDOW=whole
THREADS=4`` in its own worktree. Make builds the tree stage there first if it
is missing or out of date. On the gated tree the estimate took 2.7 minutes, of
which the simulator's build took 7 s and the workload run 144 s. The whole
window needs no RTL run, because the steady window is not used.

Gated tree of release 1.2
-------------------------

The estimate stopped on main's RTL with clock gates (commit 829002f, 28 gates
in the RTL and 344 inferred by synthesis) while it built the testbench::

   %Error: Internal Error: tb/subband_equalizer_tb.sv:1905:13: ../V3Localize.cpp:210: AstVarRef not under function

The fault is in Verilator 5.046 and needs tracing. The same build without
``--trace-saif`` passed, which is also why sign-off's gate runs pass, since
they do not trace. With tracing it failed with every other setting that was
tried. The cause inside Verilator was not found. The traced bench is now built
by the team's simulator through its Verilator interface, with the same options
and harness, and the workload run passes on the gated netlist (BENCH PASS).

A second fault was found on the way. The power split's make include set
``POWER_DIR`` and ``POWER_TEST_DIR`` after the estimate's, so every stage's
estimate went to ``build/power`` and its must-fail test to the checks folder.
The estimate's folders now have names of their own (``ESTIMATE_DIR``,
``ESTIMATE_RUN_DIR``, ``ESTIMATE_TEST_DIR``), and its must-fail test writes to
``build/power/STAGE/test`` again.

The tree stage was built from commit 829002f in a clean build folder with
``make tree`` (about one minute at four threads, slow-corner setup WNS
-0.332 ns before repair, clk_core skew 0.255 ns over 9,081 sinks). From
``build/power/tree/whole/summary.txt``::

   power tree whole: 181881 of 181881 pins annotated (100.00%)
   power tree whole: total 74.6 mW (internal 20.1, switching 14.4, leakage 0.076 mW in Liberty, fixed SRAM 40.0 mW)
   power tree whole:   clock gates            0.55 mW     372 instances

The sign-off column is sign-off's power check of the layout routed from the
same commit, with extracted parasitics over the whole run.

====================================  =================  =================  =====================
part                                  release 1.1, tree  release 1.2, tree  release 1.2, sign-off
====================================  =================  =================  =====================
total                                 106.7              74.6               75.59
SRAMs, fixed 5 mW each                40.0               40.0               40.0
SRAMs, Liberty                        22.64              6.75               6.75
flip-flops (sequential)               20.31              8.26               8.32
clock tree buffers, inverters, gates  11.33              7.65               7.61
combinational                         12.46              11.93              12.91
====================================  =================  =================  =====================

All figures are in mW at the typical corner, over the whole workload run. The
tree reads 1.0 mW (1.3%) below sign-off on the routed layout, nearly all of it
combinational, which has no hold buffers, repair or routed wires at the tree.
The clock group holds 1,380 instances, the 372 clock gates (0.55 mW) among
them. The SRAM figures rest on the macro's typical-only Liberty and on the
fixed 5 mW of the limits, so they are estimates.

Validation on release 1.1's RTL
-------------------------------

The flow of commit 7feb1cd was run to the tree stage in a clean build
(``make tree``, about one minute at four threads), which lays out release 1.1's
RTL as a new full layout. Sign-off measured 108.0 mW for release 1.1 on the
readback ECO's routed layout (run 33), a different layout of the same RTL, with
extracted parasitics over the whole run. The split of that run's per-instance
report is the one given in the power recovery plan for release 1.2 (section
Where the power goes).

From ``build/power/tree/whole/summary.txt``::

   power tree whole: 210203 of 210203 pins annotated (100.00%)
   power tree whole: total 106.7 mW (internal 48.9, switching 17.8, leakage 0.076 mW in Liberty, fixed SRAM 40.0 mW)
   power tree whole: sequential       20.31 mW    9715 instances with power
   power tree whole: clock            11.33 mW     572 instances with power

=========================================  ========  ===============  ================
part                                       sign-off  tree, whole run  tree, steady part
=========================================  ========  ===============  ================
total                                      108.0     106.7            109.0
SRAMs, fixed 5 mW each                     40.0      40.0             40.0
SRAMs, Liberty (clock pins nearly all)     22.6      22.64            23.11
flip-flops (sequential)                    20.4      20.31            20.78
clock tree buffers, inverters and gates    11.75     11.33            11.44
combinational, repair and pin buffers      13.2      12.46            13.70
=========================================  ========  ===============  ================

All figures are in mW at the typical corner. The whole run reads 1.2% below
sign-off. The tree stage has no hold buffers and no repair after the tree, and
its wires are estimated, which is the likely cause of most of the 0.7 mW of
combinational power that it lacks. The steady part (113,177 to 416,956 ns)
reads 2.3 mW above the whole run, which also counts reset, the initialization
sweep and the last frames. The 9 clock gates draw 0.06 mW, and the tree has
563 buffers and inverters against the 587 of release 1.1's layout. The SRAM figures rest on the
macro's typical-only Liberty and on the fixed 5 mW of the limits, so they are
estimates.

Runtime
-------

The first estimate of a stage took 9.5 minutes at four threads, 7.5 of them in
the C++ build of the traced netlist. The workload then ran in 115 s over the
steady window and in 149 s over the whole run, and the power session took
about 10 s. A second estimate of an unchanged netlist reuses the build and
took 1.9 minutes (``make power-estimate`` after the whole run).

Grouped by cell and instance names alone, as ``scripts/power_groups.py`` does
for a table that comes without ``groups.tsv``, the whole run gave the same
four groups to 0.01 mW. Sign-off's own table of release 1.1 was not at hand,
so the split was not run on it.

What failed
-----------

With the kit's functional cell models (``-DFUNCTIONAL -DUNIT_DELAY=``) the
workload failed on the tree stage's netlist. From output set 96 every sample
beat read zero::

   ERROR at 92697.683 ns: output.hex beat 384 (set 96, channel 0): expected 0000ffff user 0 last 0, got 00000000 user 0 last 0
   BENCH FAIL

The tree stage had resized three clock gates to ``sdlclkp_1`` and one to
``sdlclkp_2``, which then took the kit's gate model. The project's gate model
now stands in for every size, but the run still failed in the same way. The
cause was not found. Cell models made from the Liberty functions pass the
workload, so the estimate uses those.

Two faults of the first runs stopped the estimate, as they must. Verilator left
out of the SAIF every signal whose name begins with an underscore, most of
synthesis' names, until ``--trace-underscore`` was given, so the router
annotated only 54,969 of the 210,203 pins. The power session also counted only
activity that it found marked as set by the user, where the router marks it as
read from SAIF, and reported 0 of 210,203 pins.

Not checked
-----------

On the gated tree only the whole window was run. ``make power-estimate-test
POWER_WINDOW=whole`` saw the split fail there at 0 of 181,881 pins and the
power session stop under a scope that the file lacks. The simulator's own build check
covered only the first steps of the testbench, which it reports for a bench of
this size. The run with the cell models' inner wires left out of the trace took
144 s. One that traced them, built the same way, had not finished after
9.5 minutes and was stopped, so the two were not compared beyond that.

Glitch power is left out, because the netlist runs without delays. The stage
netlist was not proven equal to the RTL here. Only the tree stage was run, and
the estimate was not compared with sign-off on the same layout.
