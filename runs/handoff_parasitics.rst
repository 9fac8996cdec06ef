Hand-off views against sign-off
===============================

The hand-off views of the trial layout of commit b8323d5 timed the block
slower than sign-off did. Each view's session prints the block's worst slack
under the corner's ``func`` constraints, and at the slow corner it read
+0.938 ns of setup slack where ``signoff run --only slack`` read +1.219 ns. The
flow's own routed report read +0.940 ns.

Cause
-----

Both ended on the same path, from ``u_analysis_fft.cycle[2]`` to
``u_analysis_fft.u_engine.second_result[21]``. In the view the data path took
11.308 ns against 10.993 ns in sign-off, with 595 fF of load on its 27 stages
against 566 fF. The clock paths differ too (launch 4.196 against 4.401 ns,
capture 3.753 against 3.909 ns, in part because the view has no driver on the
clock port), but with the reconvergence credit (0.172 against 0.191 ns) they
net 32 ps in the view's favour. The uncertainty (0.4 ns) and derates (5%, and
10% on the SRAM) are the same lines in both sets of constraints.

The views' parasitics came from the router's own extraction of the database.
With the same maximum RC rules it gives 553.3 pF of wire capacitance over
46,750 nets, and sign-off's extraction 509.0 pF. The gap is largest on short
nets:

=====================  ======  ==========  ============  ============
net capacitance        nets    router, pF  sign-off, pF  median ratio
=====================  ======  ==========  ============  ============
below 2 fF             16,179  19.9        14.9          0.74
2 to 10 fF             21,039  93.1        78.7          0.83
10 to 50 fF            6,502   156.2       144.8         0.92
above 50 fF            3,030   284.1       270.6         0.94
=====================  ======  ==========  ============  ============

The ratio is sign-off's capacitance over the router's, net by net.

Sign-off also sets the kit's cut resistance before it extracts (mcon 9.3, via
4.5, via2 3.41, via3 3.41, via4 0.38 ohm). The technology LEF gives none, so
the database carried the platform's estimates from the stages' wire settings,
with 0.377 ohm on via3 and 0.0058 ohm on via4.

The parts were separated in scratch sessions of the router on the same
database and the delivered ``func`` constraints of the slow corner:

=====================================================  ==============
parasitics and constraints                             setup slack, ns
=====================================================  ==============
router's extraction, delivered constraints (the view)  0.938
router's extraction with the kit's cut resistance      0.938
sign-off's parasitics, delivered constraints           1.218
sign-off's parasitics, the project's constraints       1.218
sign-off                                               1.219
=====================================================  ==============

The capacitance makes the whole gap. The vias move the worst path by 1 ps,
the constraints by nothing, and the timers differ by 2 ps. None of the
router's extraction options that were tried (its older engine versions, a
coupling reach of 10 tracks with a context of five layers) came nearer than
526 pF.

Fix
---

The parasitics views are now extracted by OpenROAD from the delivered DEF, with
the kit's cut resistance, as sign-off extracts. The views then read:

================  ===========  ===========  ==========  ==========
corner            view setup   sign-off     view hold   sign-off
================  ===========  ===========  ==========  ==========
``ss_100C_1v60``  1.218        1.219        0.385       0.386
``tt_025C_1v80``  4.751        4.750        0.185       0.164
``ff_n40C_1v95``  5.697        5.706        0.094       0.090
================  ===========  ===========  ==========  ==========

The hold differences lie on the input stream, which the views time without
the port driver. The 9 ps at the fast corner lie on a read of the covariance
SRAM and were not traced.

With the new parasitics the constraints check failed once: scan_out hold at
the slow corner read 1.036 ns under the delivered constraints and 1.152 ns
under the project's. The delivered file gave all seven ``clk_core`` scan
outputs the reconvergence credit of the group's worst path, and the credits of
those ports differ by up to 0.24 ns, so one port was 45 ps optimistic and
another 191 ps pessimistic. The check compared only each group's worst slack,
which had hidden this. Each port now gets the credit of its own worst path,
and the check compares every port. All 558 port slacks then agree within
0.8 ps, and ``make handoff-test`` sees the check fail on a delay 0.1 ns off on
one port of a group.

Not done
--------

The flow's stages still extract with the router and keep the platform's via
estimates, so their routed reports read about 0.28 ns slower than sign-off on
this layout. Release 1.1's views were not rebuilt, so the cause of their gap
(0.304 against 0.501 ns) is likely the same but was not checked.
