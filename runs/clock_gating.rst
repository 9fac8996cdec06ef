Inferred clock gates and the trial tree
=======================================

Release 1.2 lowers power by gating clocks. Before the RTL gains the SRAM port gates, synthesis
infers gates on the register banks of release 1.1's RTL, and a trial layout to the repaired
tree shows what the tree builder makes of them. Runs 36 to 38 ran ``make repair`` (run 36 only
to the tree) at four threads on the two-lane RTL of commit 7feb1cd, with the flow of this
record's commit, and ``scripts/check_clock_tree.py`` judged each tree stage's database with
placement parasitics. These are trial figures, not routed ones, and every figure that counts
the SRAM clock pins rests on the SRAM's typical-only model.

No gates at first
-----------------

With the functional constraints, synthesis inferred no gate at all, while each unit
synthesized alone got gates (the equalizer 109 gates over 1,641 flops, the output queue 116
over 1,632). Two things in the constraints together caused it. The crossing constraints bound
the reset pins with ``set_max_delay`` and ``set_false_path -hold``, and ``scan_en``,
``test_mode`` and the reset pins have no input delay. The reset synchronizers' test muxes join
every clear to a reset pin, so each enable behind a clear counted as untimed or as covered by an
exception. Synthesis now reads ``constraints/synthesis.sdc``, which takes those exceptions off,
times the four pins and sets the two clocks apart. Layout and sign-off read the functional
constraints as before.

Trials
------

Run 37 lets synthesis gate registers behind the units' own frame gates. In run 38 synthesis
leaves those registers alone, so that only registers on the free clock get inferred gates. Run 36 is
main's flow and RTL, without inferred gates, as the reference. Every inferred gate is
``sdlclkp_4``. The port registers of both streams and the registers loaded through
``m_axis_tready`` have no gate in either trial: the 37 ``m_axis_*`` flops, the queue head, send
index, readback and ``mid_set`` flags, and the 38 flops of the input framer sit on the free
clock.

=====================================  ========  =========  =========
figure                                 run 36    run 37     run 38
=====================================  ========  =========  =========
inferred gates                         0         335        117
flops behind inferred gates            0         5,015      1,638
gates in all (9 from the RTL)          9         344        126
sinks a gate, least to most            33-2,086  8-2,048    11-2,086
sinks a gate, median                   421       16         16
cells after synthesis                  47,770    40,185     44,911
clock buffers and inverters (tree)     513       1,141      862
insertion delay, slow, mean (ns)       3.283     3.592      3.854
insertion delay, slow, latest (ns)     3.415     3.692      4.075
clk_core skew, slow (ns)               0.177     0.195      0.274
clk_core skew, typical (ns)            0.105     0.103      0.161
clk_core skew, fast (ns)               0.079     0.083      0.114
func setup, slow, after repair (ns)    n/a       +0.635     +1.066
func hold, fast, after repair (ns)     n/a       +0.100     +0.101
shift hold, fast, after repair (ns)    n/a       +0.100     +0.101
=====================================  ========  =========  =========

The skew rows count every flop and the 16 SRAM clock pins of ``clk_core``. Sign-off's
release 1.1 figures are 4.00 ns mean and 4.17 ns latest insertion delay at the slow corner, on
the routed and extracted layout, so they cannot be compared directly with these. Run 36
reached only the tree stage. Its tree stage read -0.302 ns of setup before repair, against
-0.496 ns in run 37 and +0.229 ns in run 38.

Run 37 is the setting of record. It gates three times the flops of run 38, leaves 4,700 fewer
cells, because the enable multiplexers go, and has the lower skew and insertion delay. In run
38 the frame gates of the units keep their banks of up to 2,086 sinks, and the builder's deep
subtrees under them arrive 0.26 ns later than in run 37. The cost of run 37 is 628 more clock
buffers and inverters than run 36. Most of them sit below gates, where they switch only while
their gate is open, but no power figure was taken.

Run 37 was taken on to global routing once the trunk definition was shared (``make groute``).
The router held 747 trunk nets to met3 and met4, left 1 congested gcell edge, and its repairs
kept setup at +0.720 ns (slow) and hold at +0.097 ns (fast) in ``func``. The flow's own skew
report on the global routes read 0.409 ns for ``clk_core`` at the slow corner (3.413 to
3.823 ns), against 0.186 ns with placement parasitics, so the gated branches take most of the
0.6 ns target once wires are routed.

Checks on run 37
----------------

- ``make equiv-place`` proved the placed, stitched netlist equal to the RTL, with the gates
  taken as the enables of their flops, as the synthesis hints ask.
- The scan stage moved 335 test pins to ``scan_en``, and its check read ``all 344 clock gates
  have their SCE pin on scan_en``. ``make gate-pins-test`` saw the check fail on the scanned
  database with one gate's test pin tied low.
- ``make check-scan`` shifted all eight chains of the placed netlist in exactly their lengths
  (9,713 flops). The netlist holds only ``sdlclkp_4`` gates, which ``tb/models`` models.

Not run or open
---------------

- The skew of the global routes was not judged by the project's skew check at three corners.
- No tree settings were tuned. The gates' placement near their sinks was not measured, and
  ``flow/place_near.tcl`` was not applied to them.
- The tree stage reported 159 slew, load and fanout misses in run 37 (8 in run 36), all
  cleared by the repair stage.
- The SRAM port gates of the RTL change were not in these runs.
- No routed layout, power figure, sign-off run or mixed-net count on a routed database was
  taken with inferred gates.
- The scan check was not seen to fail on a netlist whose gate test pin is tied low.
