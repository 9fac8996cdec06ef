Power estimate at the clock tree
================================

``make power-estimate`` gives the power of a stage database of the flow on the
testbench's workload run, so that a layout change can be judged before routing.
By default it reads the clock tree stage (``build/flow/tree/tree.odb``), and
``POWER_STAGE`` names another stage. It takes these steps:

#. The router writes the stage's netlist (``flow/stage_netlist.tcl``).
#. The RTL workload run prints the steady window (``FIGURE steady_from_ns`` and
   ``steady_to_ns``).
#. Verilator builds the locked testbench on that netlist, with cell models made
   from the typical Liberty's functions, the SRAM model of ``tb/models`` and the
   project's clock gate model at every gate size. The harness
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

Glitch power is left out, because the netlist runs without delays. The stage
netlist was not proven equal to the RTL here. Only the tree stage was run, and
the estimate was not compared with sign-off on the same layout.
