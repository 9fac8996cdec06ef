First clock tree and routing
============================

These runs took the placed design of run 2 through the clock tree, repair,
global and detailed routing. They decided the order of the constraints, the
global routing capacity and the modes that the repairs see. Timing is at the
slow corner (ss, 1.60 V, 100 C, maximum RC) and the fast corner (ff, 1.95 V,
-40 C, minimum RC) in one session, which is safe here because the design has
no generated or divided clock.

Run 3: clock nets unknown to the router
---------------------------------------

The tree built in 4 s with 568 buffers on ``clk_core`` (9,258 sinks, depth 10
to 13) and 51 on ``clk_fe``. Global routing then ran before the constraints
were read again, and the router saw no clock at all, so the trunks were
routed as signals::

   [INFO GRT-0019] Found 0 clock nets.
   [INFO GRT-9010] 422 gcell edges exceed the adjusted capacity by 467 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1297.2, 648.6) (1324.8, 676.2) um: 104% of what detailed routing can fill

The router learns the clock nets from the timer, so the global routing stage
now estimates parasitics and reads the constraints on the tree before it
routes (610 clock nets found). The overflow lay in the central band around the
RLS engine's buses (x 1,180 to 1,440 um, y 600 to 800 um), mostly on met2 and
met1, at an overall usage of 26%. The cell density there is 50%, no higher than
elsewhere, so the crowding is in the multiplier's wiring, not in the placement.

Runs 4 and 5: capacity kept back per layer
------------------------------------------

The stock adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4 left 452
edges over, 0.30, 0.25, 0.05 and 0.05 left 14 (run 4), and 0.20, 0.10, 0 and 0
left none (run 5). met3 and met4 keep nothing back, because their reserved
tracks and straps are blocked already. Detailed routing closed in 8 s in both
runs (3,018 markers at the first pass, none from the fifth on).

Run 5 met timing in ``func`` at both corners, but two misses showed:

* 24 pins over the SDC's 0.75 ns slew limit after extraction (worst 0.84 ns),
  although repair on the global routes had left none. That repair now keeps
  20% of the slew limit and 10% of the load limit in hand.
* A separate session in ``shift`` mode found hold missed by 38 ps at the fast
  corner, from ``scan_in[4]`` into the first flop of chain 4. The functional
  constraints cut hold from the scan inputs, so no repair had seen the path.

Run 6: both modes in every stage
--------------------------------

Every stage after placement now times ``func`` and ``shift`` at both corners
in one session (four scenes, each mode's constraints read into its own), so
that the repairs see scan shift too. Run 6 met setup and hold in all four
scenes with no slew miss, and is continued in ``clock_trunk_layers.rst``.

=====  ============  ============  ============  ==========  =======  ========
run    setup ns      hold ns       hold ns       overflow    router   slew
       func, slow    func, fast    shift, fast   edges       markers  misses
=====  ============  ============  ============  ==========  =======  ========
3      not routed    not routed    not timed     422         --       --
4      +0.963        +0.078        not timed     14          0        --
5      +1.140        +0.100        -0.038        0           0        24
6      +0.808        +0.077        +0.113        0           0        0
=====  ============  ============  ============  ==========  =======  ========

Setup and hold of runs 4 to 6 are from the final stage's own extraction with
the kit's maximum and minimum RC rules. The shift figure of run 5 comes from
the separate session on its final database.
