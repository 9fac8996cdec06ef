Runs
====

Every run of the flow is a row here. Timing is ``func`` mode at the slow corner
(ss, 1.60 V, 100 C) with 5% derates, the SRAM's 10% derate and the setup
uncertainty, with ideal clocks before the clock tree. Area is the core area.
A run that decided something has a record in this folder.

===  =======  ==============  ======  ======  ======  ========  =====  ========  ======  ==========================
run  commit   stage reached   WNS ns  TNS ns  hold    overflow  DRC    core mm2  cells   record
===  =======  ==============  ======  ======  ======  ========  =====  ========  ======  ==========================
1    (tree)   placement       +0.676  0.000   n/a     n/a       n/a    4.462     49,888  first_placement.rst
2    3f73fed  placement       +0.262  0.000   n/a     n/a       n/a    4.462     49,801  first_placement.rst
3    (tree)   global route    n/a     n/a     n/a     422       n/a    4.462     n/a     first_routing.rst
4    (tree)   final           +0.963  0.000   +0.078  14        0      4.462     n/a     first_routing.rst
5    (tree)   final           +1.140  0.000   +0.100  0         0      4.462     n/a     first_routing.rst
6    (tree)   final           +0.808  0.000   +0.077  0         0      4.462     n/a     first_routing.rst
7    (tree)   final           +1.105  0.000   +0.085  2         0      4.462     n/a     clock_trunk_layers.rst
8    (tree)   final           +0.161  0.000   +0.080  0         0      4.462     n/a     channel_mouths.rst
9    (tree)   sign-off        +0.999  0.000   +0.082  0         0      4.462     62,859  first_signoff.rst
10   (tree)   ECO, sign-off   +0.999  0.000   +0.102  0         0      4.462     62,865  first_signoff.rst
11   (tree)   ECO, sign-off   +0.897  0.000   +0.102  0         0      4.462     62,866  first_signoff.rst
12   1c953b9  whole sign-off  +1.070  0.000   +0.099  0         0      4.462     62,866  whole_signoff.rst
13   9385f7d  SIGNOFF PASS    +1.070  0.000   +0.099  0         0      4.462     62,866  whole_signoff.rst
14   (tree)   IR drop         n/a     n/a     n/a     n/a       n/a    4.462     62,866  ir_feed_points.rst
15   f32e039  SIGNOFF PASS    +1.070  0.000   +0.099  0         0      4.462     62,866  clean_signoff.rst
16   7bc1004  SIGNOFF PASS    +1.070  0.000   +0.099  0         0      4.462     62,866  clean_signoff.rst
17   7b9df5e  SIGNOFF PASS    +1.070  0.000   +0.099  0         0      4.462     62,866  clean_signoff.rst
F1   (tree)   final           +0.482  0.000   +0.096  0         0      4.462     n/a     upstream_fixes.rst
F2   (tree)   ECO             +0.482  0.000   +0.096  0         0      4.462     62,808  upstream_fixes.rst
F3   2e869ef  ECO, sign-off   +0.482  0.000   +0.096  0         0      4.462     62,808  upstream_fixes.rst
F4   (tree)   ECO trial       +0.482  0.000   +0.149  n/a       0      4.462     63,413  upstream_fixes.rst
===  =======  ==============  ======  ======  ======  ========  =====  ========  ======  ==========================

Hold, overflow and DRC count are not applicable before the clock tree and
routing. From run 4 on, WNS and TNS are the worst and total setup slack in
``func`` at the slow corner, and hold the worst hold slack in ``func`` at the
fast corner (ff, 1.95 V, -40 C), both from the final stage's extraction (the ECO
stage's from run 10 on) with the kit's maximum and minimum RC rules and
propagated clocks. Overflow counts
the gcell edges over their adjusted capacity on the last global routes, and
DRC the detailed router's markers at the end of routing. From run 9 the cell
count is that of the routed layout, without filler and tap cells; earlier
routed runs did not record it.

Run 1 ran on RTL that was not yet committed, in the state just before the
commit of the control units; run 2 is the committed design. Runs 3 to 10 ran on
the RTL of commit 9f232e7 and run 11 on that of a687ad7, whose RTL differs only
in assertions, all with layout scripts that were not yet committed. Run 12 is a
whole sign-off run on run 11's layout, which ``make gds`` rebuilds exactly from
the scripts of commit 1c953b9; its WNS and hold are sign-off's own figures.
Run 14 took power and IR drop on the same layout, with the supply fed at the
block's edges as the sign-off configuration has done since. Runs 15 and later
are ``make signoff`` from a clean checkout of the commit given, which rebuilds
that layout exactly.

Runs F1 to F3 fix the four violation classes in the stages that make them.
F1 stopped before the ECO stage on one padding miss, and F2 differs from F3
only in the names of the port buffers. F3 is rebuilt exactly by ``make gds``
at its commit, and its sign-off run covered the layout and timing groups
only. The WNS and hold of these rows are the ECO stage's own figures. F4 ran the ECO stage alone on F3's final database with a hold margin of
0.12 ns, to exercise its repair round, and its database is not used.
