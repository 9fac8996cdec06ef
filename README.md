# Mirach-EQ subband channel equalizer

This block equalizes the four digitized channels of a phased-array radar tile
against one reference channel. Each channel is split into 16 subbands by a
2x-oversampled polyphase DFT filter bank, the three other channels are
filtered in every subband by two complex taps that a shared RLS engine adapts,
and a matching synthesis bank rebuilds the four streams with one fixed latency.
It is built on sky130hd with eight 256 x 32 SRAMs and a 75 MHz core clock.

The design comes in three blocks built from the same sources, for the chip
to choose from. Two of them share the frozen outline, with the same pins,
SRAM placement and supply feed points, so either fits the same place; the
third holds the design of record's netlist in an outline 26% smaller:

| block | lanes per filter bank | sample rate per channel | outline | design file | cell in the hand-off views |
|---|---|---|---|---|---|
| design of record | 2 | 1.17 MS/s, one sample every 64 cycles | frozen, 4,448,859 um2 | design.json | `subband_equalizer` |
| four-lane speed grade | 4 | 2.34 MS/s, one sample every 32 cycles | frozen, 4,448,859 um2 | designs/subband_equalizer_four_lane.json | `subband_equalizer_four_lane` |
| compact outline | 2 | 1.17 MS/s, one sample every 64 cycles | compact, 3,289,295 um2 | designs/subband_equalizer_compact.json | `subband_equalizer_compact` |

Two lanes are the value that the size rule gives (runs/lane_count.rst). The
lane count of a block is its design file's define `EQUALIZER_LANES`, which
the RTL top's `LANES` default reads. Make's `BLOCK` selects the block, and
each block builds in its own folder (`build/`, `build/four_lane/` and
`build/compact/`). The compact block's floorplan settings stand in
flow/settings/compact and replace the shared ones of the same name for that
block alone.

| design of record (release 1.2, run 48) | four-lane speed grade (run 51) | compact outline (run 59) |
|---|---|---|
| ![Routed layout, two lanes](doc/images/routed.png) | ![Routed layout, four lanes](doc/images/routed_four_lane.png) | ![Routed layout, compact outline](doc/images/routed_compact.png) |

The pictures show the routed layouts, each drawn at the same scale of its
own die: the eight SRAMs in two mirrored rows in data-flow order, the logic
in the central band, the input stream on the west edge and the output stream
on the east edge. `make routed-image` draws them.

Main holds release 1.4: release 1.2's design of record and release 1.3's
four-lane speed grade, unchanged down to their routed DEFs, and the compact
outline beside them, all three signed off in one release run (run 61).

## Targets and results

The figures of all three blocks are from run 61, release 1.4's release run:
`make -j 3 signoff` with the release bars from a clean checkout of commit
c26f69f. It rebuilt the design of record's routed DEF of release 1.2 and the
four-lane grade's of release 1.3 exactly, and the compact layout of runs 58
and 59. Later commits change only documents and run records
(runs/compact.rst). The SRAMs have a typical-only timing model, so every
timing figure that involves them is an estimate.

| target | limit | design of record | four-lane grade | compact outline | source |
|---|---|---|---|---|---|
| throughput, cycles per sample times lanes | at most 128 | 64 x 2 = 128 (1.17 MS/s per channel) | 32 x 4 = 128 (2.34 MS/s per channel) | 64 x 2 = 128 (1.17 MS/s per channel) | testbench workload run |
| power, testbench workload, typical corner | at most 88 mW for the design of record and the compact outline; none for the four-lane grade | 75.44 mW | 91.68 mW | 75.00 mW | sign-off |
| latency, identical on all four outputs | fixed | 161 samples on every output | 161 samples on every output | 161 samples on every output | testbench latency and tone runs |
| readback during a stall, request to last beat | N + FRAME + 80 | 1,167 of 1,168 cycles; second request 69 cycles later | 1,135 of 1,136 cycles; second request 69 cycles later | 1,167 of 1,168 cycles; second request 69 cycles later | testbench stall runs |
| RLS update, covariance read to write-back | at most 36 cycles | 31 cycles, starts 42 and 50 apart | 31 cycles, starts 21 and 25 apart, two in flight | 31 cycles, starts 42 and 50 apart | RTL assertions, `make check-rls` |
| setup, func / shift, slow corner with OCV | met | +1.234 ns / +7.225 ns | +1.336 ns / +7.655 ns | +1.293 ns / +7.342 ns | sign-off |
| hold, both modes, every corner | met | +0.088 ns | +0.077 ns | +0.086 ns | sign-off |
| clk_core skew over flops and SRAM clock pins, gated sinks counted | at most 0.6 ns | 0.449 ns slow, 0.256 typical, 0.167 fast | 0.354 ns slow, 0.195 typical, 0.129 fast | 0.472 ns slow, 0.253 typical, 0.158 fast | scripts/check_clock_tree.py |
| insertion delay of clk_core, slow corner, mean | reported | 4.29 ns | 4.24 ns | 4.34 ns | scripts/check_clock_tree.py |
| static IR drop per rail, 5 mW per SRAM | at most 3% | 0.23% | 0.27% | 0.20% | sign-off |
| grid current against the kit's average limits | within limits | worst 0.56 of the limit (via4, per via) | worst 0.68 of the limit (via4, per via) | worst 0.67 of the limit (via4, per via) | scripts/check_current_density.py |
| reserved met4 tracks, clock trunks, padding | 0 violations | 0, 0 and 0; 0 mixed gate and leaf nets | 0, 0 and 0; 0 mixed gate and leaf nets | 0, 0 and 0; 0 mixed gate and leaf nets | scripts/check_rules.py |
| DRC, LVS, antennas, router markers | clean | clean (SRAMs as black boxes, density not checked) | clean (the same) | clean (the same) | sign-off |
| utilization, routed | 48% after the scan swap in the frozen outline; 64% +- 1.5 in the compact one | 48.4% | 49.0% | 65.0% (63.2% after the scan swap) | scripts/check_floorplan.py |
| outline | aspect 1.55 to 1.65; die area at most 3,400,000 um2 for the compact outline | die 2,663.86 x 1,670.08 um (aspect 1.595), `die_area_um2` 4,448,859, frozen with the RTL | the same | die 2,290.34 x 1,436.16 um (aspect 1.595), `die_area_um2` 3,289,295 | sign-off goals |
| standard cells | planned 50,000 (first estimate 36,000), ceiling 72,000 | 40,383 synthesized, 46,012 placed | 42,177 synthesized, 47,897 placed | 40,383 synthesized (the design of record's netlist), 46,265 placed | sign-off |
| scan | every chain shifts, chains within 10% | 8 of 8 chains, 9,714 flops | 8 of 8 chains, 9,951 flops | 8 of 8 chains, 9,714 flops, its own order | scripts/check_scan_shift.py |
| coverage, mutants | sign-off bars | 99.0% lines, 97.7% branches; 29 of 30 and 17 of 20 | 99.7% lines, 98.9% branches; 29 of 30 and 17 of 20 | 99.0% lines, 97.7% branches; 29 of 30 and 17 of 20 | sign-off |

Sign-off: the release run (run 61) gave **SIGNOFF PASS** with the release
bars for all three blocks, and the project's checks and the hand-off views
with their check passed for each. Each block's sign-off ran 30 checks with the
figures within 2% of the record (frozen, rebuilt, levels and faults had
nothing to judge), and the design of record's and the four-lane grade's
routed DEFs equal their DEFs of record by SHA-256.

## Release 1.0

Release 1.0 is commit 24acddb, signed off by its release run, run 32
(runs/release.rst). It holds the design of record at two lanes, routed at the
frozen outline with all three product rules clean and every violation class
kept at zero before the ECO stage. What is closed and what is open is listed
under Status below. To rebuild the release and its views from a clean
checkout of that commit:

    make signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.0

Its release run gave setup +1.172 ns and hold +0.084 ns, `clk_core` skew
0.324, 0.165 and 0.110 ns, IR drop 0.32%, 48,847 synthesized and 53,444
placed cells, and 107 mW on the workload (runs/release.rst).

Commits from release 1.1 on build other sources, so release 1.0 is rebuilt
only from its own commit.

The views land in `build/handoff/` with a manifest that names the commit and
the run; doc/integration.rst describes them.

RTL freeze: the RTL is frozen at commit 03057c1, which made two lanes the
design of record, and the outline with it (runs/rtl_freeze.rst). The
sign-off configuration holds the die's width, height and area as goals. An
RTL change now needs a reason from a report, a review finding or a failing
test.

## Release 1.1

Release 1.1 answers a weight readback request while the input is stalled
(doc/interface.rst, Readback during an input stall). It was built as an ECO on
release 1.0's routed database: the RTL and test changes were patches that make
applied to a copy, and the ECO flow synthesized the copy, carried the changed
cones into the routed database with every release cell held, inserted the
weights memory's own read clock gate, routed only what changed and wrote the
GDS. Main now carries those changes in the sources themselves, and the ECO
flow is retired from main; it stays in the release's own commits.

![ECO routed layout](doc/images/routed_eco.png)

Release 1.1 is commit c0c32c4, signed off by run 35 (runs/readback_eco.rst). To
rebuild it with its views, check out commit bc79c9f, which holds release 1.1's
design and flow with the mended make rule named below, and run:

    make eco-signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.1

Run 35, `make eco-signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.1`
from a clean checkout of that commit, gave **SIGNOFF PASS** with the release bars (31
checks passed). Its project checks and hand-off step then stopped on a wrong
run-folder path in the IR check's make rule. Commit 23125e1 mended that rule
alone, and the checks and views ran on the same build: all passed. Run 34,
the first release run, had failed only `record`, on two unrecorded stall
figures.

| target | limit | release 1.1 (run 35) |
|---|---|---|
| readback during a stall, request to last beat | N + 144 = 1,168 cycles | 1,167 cycles; second request 69 cycles after the first packet |
| latency, throughput, sample values | as release 1.0 | 161 samples, 64 x 2 = 128, bit-exact in every bench run |
| setup, func / shift, slow corner | met | +0.501 ns / +6.923 ns |
| hold, worst corner | met | +0.084 ns |
| clk_core skew, slow, typical, fast | at most 0.6 ns | 0.350, 0.181, 0.110 ns, new branch within +0.06 ns of the mean |
| static IR drop, same feed points | at most 3% | 0.32% (VDD), 0.30% (VSS) |
| grid current against the kit's average limits | within limits | worst 0.75 (via4) |
| reserved tracks, clock trunks, padding | 0 | 0, 0, 0; npc pairs 0 |
| scan shift | every chain | 8 of 8 chains, 9,715 flops |
| four-state run | no unknown control output | 0, on the patched RTL and the ECO netlist |
| RLS update | at most 36 cycles | 31 cycles |
| ECO size | goals from the patch | 2,932 cells added (at most 3,222), 2,033 removed, 0 moved, 0 resized, 7,492 nets rerouted (at most 7,680) |
| coverage, mutants | sign-off bars | 99.1% lines, 98.5% branches; 29 of 30 and 17 of 20 |

The setup slack falls from +1.172 ns because the synthesis FFT's twiddle
product, which resynthesis builds anew, is carried into the layout so that
equivalence closes. Its worst path ends there.

## Release 1.2

Release 1.2 keeps release 1.1's function bit for bit and cuts the power that
the design controls (doc/plan.rst, Clock gates). Each of the 16 SRAM ports has
a clock gate enabled by exactly its select, with the frame hold folded in, so
a macro's clock pin pulses only in the cycles that access it. The output
queue's entries and readback buffer and the input FIFO's words have gates of
their own, and synthesis infers a gate for every other bank of eight or more
flops that shares a load enable, 344 in all. Every gate's test pin is on
`scan_en`. The clock tree is built through the gates, with sink clusters set
from the gated banks' sink counts, and one trunk definition holds for the
flow and the rule check.

| part of the workload's power | release 1.1, mW | release 1.2, mW |
|---|---|---|
| SRAMs, fixed 5 mW each | 40.00 | 40.00 |
| SRAM clock pins | 22.64 | 6.75 |
| flip-flops | 20.37 | 8.38 |
| clock tree buffers and inverters | 11.75 | 6.64 |
| clock gates | 0.05 | 0.56 |
| combinational logic | 13.21 | 13.11 |
| total | 108.02 | 75.44 |

The split by part and by unit, the gates' duties and the tree's figures are in
runs/power_recovery.rst and runs/power.rst. The mean insertion delay of
`clk_core` at the slow corner rose from 4.00 to 4.29 ns and the skew from
0.350 to 0.449 ns; doc/integration.rst gives what changes for the chip.

Release 1.2 is commit 8edbd1a, signed off by its release run, run 49. To
rebuild the release and its views from a clean checkout of that commit:

    make signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.2

The RTL change after the freeze has its reason from the power report
(runs/rtl_freeze.rst, Changes after the freeze). Open points of release 1.2
are listed under Status.

## Release 1.3

Release 1.3 adds the four-lane speed grade, `subband_equalizer_four_lane`,
beside the unchanged design of record (runs/four_lane.rst). It runs the same
sources with `LANES` = 4, set by its design file's define, and delivers a
sample per channel every 32 cycles, 2.34 MS/s per channel, at 91.7 mW on the
workload. It fits the design of record's footprint: the frozen outline, the
same macro and pin placement and the same supply feed points. Its hand-off
views name the cell `subband_equalizer_four_lane`. The RTL gained
assertions on the RLS input queue, which change no netlist
(runs/rls_queue_four_lanes.rst).

Release 1.3 is commit b378dbc, signed off by its release run, run 53. To
rebuild both blocks and their views from a clean checkout of that commit:

    make -j 2 signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.3

The run took 52 minutes with the blocks side by side. Open points are
listed under Status.

## Release 1.4

Release 1.4 adds the compact outline, `subband_equalizer_compact`, beside the
design of record and the four-lane speed grade, which stay as they were down
to their routed DEFs (runs/compact.rst). It holds the design of record's
netlist, byte for byte, in a die of 2,290.34 x 1,436.16 um, 3,289,295 um2,
26% below the frozen outline, at 65% routed utilization. Its column channels
are 80 um and its outer channels 40 um, as first planned; each column channel
is blocked for placement over its full length, because the placer otherwise
filled the middle channel, which carries the south pins and the clock trunk.
Its pins, supply straps, feed points and scan chains are its own, and its
hand-off views name the cell `subband_equalizer_compact`; the integration
notes give what differs for the chip (doc/integration.rst, section Compact
outline).

Release 1.4 is commit c26f69f, signed off by its release run, run 61. To
rebuild the three blocks and their views from a clean checkout of that
commit:

    make -j 3 signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.4

The run took 61 minutes, with the three layouts side by side and at most two
sign-off runs at a time, since three need more memory than the build machine's
47 GB (run 60 lost one that way). Open points are listed under Status.

## Status

Closed:
- The specification (doc/plan.rst), the interface specification
  (doc/interface.rst) and the design review table (doc/design_review.rst),
  with the findings of the second review and of the closure.
- The bit-exact reference model and its vectors (model/, tests/cases/).
- The whole RTL at full size (rtl/) at two and at four lanes, with unit
  benches under tb/unit/ at both.
- The self-checking testbench (tb/): all twelve runs pass at both lane
  counts; coverage 99.1% of lines and 98.4% of branches and mutants 29 of 30
  and 17 of 20 at two lanes (doc/testplan.rst lists the survivors and why); a
  monitor of the RLS starts of every block in the project's bench build.
- The size rule applied to synthesized counts of both lane counts
  (runs/lane_count.rst), and the cell growth from synthesis to routing
  explained and cut from 25% to 9% (runs/cell_growth.rst).
- Constraints by mode, synthesis, floorplan, power grid, scan swap and
  stitching of eight chains, placement, clock trees, routing, fill, GDS, and
  an ECO stage that checks the four violation classes that earlier stages now
  keep at zero (runs/upstream_fixes.rst) and mends timing only if a scene
  misses.
- Equivalence of the synthesized and placed netlists to the RTL; the early
  sign-off run on the placed design.
- The project's own checks: floorplan and scan targets, product rules, skew,
  scan shift through all eight chains, a four-state run with no unknown
  control output after reset, and grid current density.
- Static IR drop with the supply fed where the chip's grid joins the block.
- Hand-off views (routed DEF and database, GDS, abstract, netlists,
  constraints by mode and corner that stand alone, timing views and
  parasitics at three corners, the rule check's report, the scan chains and a
  manifest) and the integration notes (doc/integration.rst).
- `make signoff` from a clean checkout, end to end.
- Release 1.1's readback change in the sources, with its stall runs in the
  bench at both lane counts.
- Clock gating for power (release 1.2): the power split of sign-off's report
  by part and by unit (`make power-split`), the duties of the workload run
  (`make power-duty`), 16 SRAM port gates and 12 more gates in the RTL,
  inferred gates in synthesis, every gate's test pin on `scan_en` with a
  stage that stops otherwise, one trunk definition, the tree through the
  gates, the power estimate at the tree stage (`make power-estimate`), and
  sign-off with the power goal of 88 mW met at 75.44 mW.
- Hand-off views whose parasitics are extracted as sign-off extracts them,
  so that their timing agrees with sign-off's (runs/handoff_parasitics.rst).
- Unit benches of every unit in CI (`make unit`), and the clock gate tests of
  doc/testplan.rst, section Clock gates.
- The four-lane speed grade (runs/four_lane.rst): the lane count selected by
  the design file's define with one source per block and synthesis stopping
  on a mismatch (`make synth-lanes-test`), its own design file, testbench top
  and sign-off configuration, its layout at the frozen outline with the flow
  and settings of release 1.2, sign-off at run 51 (SIGNOFF PASS), the
  project's checks on its routed database, its power split and duties, and
  the design of record's netlist and routed DEF unchanged
  (`make record-def-check`).
- The RLS input queue at four lanes: two read selects whose offsets never
  meet at starts 21 and 25 apart, in the specification's reservation table
  and in RTL assertions seen to fail on seven mutants
  (runs/rls_queue_four_lanes.rst).
- CI runs the two blocks' level-specific steps side by side.
- The four-lane grade's hand-off views under the cell name
  `subband_equalizer_four_lane`, with a check that compares them with the
  signed-off views and fails on a view that keeps the old name.
- Release 1.3: both blocks signed off with the release bars in one release
  run from a clean checkout (run 53), with the project's checks and hand-off
  views of each, and the design of record's routed DEF equal to release 1.2's.
- The compact outline (runs/compact.rst): settings and feed points per
  block, chosen by make's `BLOCK`, with the earlier blocks' files and stage
  stamps unchanged; the floorplan check's targets in each block's settings,
  seen to fail on the compact block with the shared ones (`make
  floorplan-settings-test`); a DEF of record for each earlier block, release
  1.3's taken from a rebuild of its commit, with `make record-def-test`; the
  outline derived in the specification (section Compact outline); trial
  layouts read at the global route (runs 54 to 57); the compact layout and its
  sign-off with SIGNOFF PASS and its goals (runs 58 and 59); the project's
  checks on its routed database; its power split beside release 1.2's; where
  the FFT transpose multiplexers stand (`make transpose-report`).
- CI runs the three blocks' level-specific steps side by side. The compact
  block's bench, coverage and mutants stand on the design of record's run
  while `make design-same` shows that the two design files hold the same
  sources, defines and bench; `make design-same-test` sees that comparison
  fail on a changed design file. A last step compares the two blocks'
  synthesized netlists byte for byte.
- The compact block's hand-off views under the cell name
  `subband_equalizer_compact`, with its own chain file, and the hand-off
  check failing on a view that keeps the old name.
- Release 1.4: all three blocks signed off with the release bars in one
  release run from a clean checkout (run 61), with each block's project
  checks and hand-off views, and both earlier blocks' routed DEFs equal to
  their DEFs of record.

Open:
- The compact outline's `clk_core` insertion delay is not lower than the
  design of record's, as the plan expected over 26% less area: 4.34 ns mean
  at the slow corner against 4.29 ns, with skew 0.472 ns against 0.449 ns
  (limit 0.6 ns). Its tree has 1,043 buffers and inverters against 935, and
  the trial without full-length channel blockages (run 54) had the lower
  latency at the global route; no run separated the cause.
- The compact layout's final global route left one gcell edge one track over
  its capacity, in the band below the north SRAM row; detailed routing
  finished with no marker. The router rewrites the first route's congestion
  report during repair, so only the stage's counts of the first routes are
  kept.
- The four-lane and compact blocks' delivered databases are read back from
  their renamed DEFs, so they hold only what a DEF carries; the hand-off check
  confirms that each writes its signed-off DEF exactly, but for the cell name.
- The power estimate at the tree stage (`make power-estimate`) has not been
  run on the four-lane or the compact block; their power comes from
  sign-off's report.
- `make -j 3 signoff` runs at most two whole sign-off runs at a time
  (`SIGNOFF_SLOTS`), because three side by side need more than the build
  machine's 47 GB; the layouts, checks and hand-off views of the three blocks
  run side by side.
- The cell count is over the plan's first estimate of 36,000: 40,383
  synthesized in release 1.2 (12% over), after 48,847 in release 1.0, where
  the planned size became 50,000 (runs/first_placement.rst,
  runs/lane_count.rst).
- Adaptation converges slowly for subband powers below about 0.0025, because
  the covariance bound keeps P at or below its initial value of 4.0
  (doc/plan.rst, Reference model).
- One stall-reader mutant survives, and a request waiting for the readback
  buffer cannot be produced from the ports (release 1.1).
- Release 1.2: the mean insertion delay of `clk_core` rose to 4.29 ns and
  the skew to 0.449 ns, where the plan expected both to fall; the tree has
  935 buffers and inverters against release 1.1's 587, because the clock-pin
  slew limit needs them. Sign-off's equivalence rests 693 of 29,640 compare
  points on 20,000 random cycles rather than a proof. The flow's own routed
  timing reads about 0.28 ns below sign-off's, because the router's
  extraction gives more wire capacitance. Two gate mutants that close a gate
  and one that opens a gate are caught only by unit benches, and gate
  mutants that open a gate change only power, which the bench cannot see
  without the RTL assertions (doc/testplan.rst, Clock gates).
- DRC and LVS treat the SRAMs as black boxes, and the SRAMs have a
  typical-only timing model, so every SRAM path's slack is an estimate.
- Metal density is not checked, and the block has no metal fill: sign-off's
  density rules are off for a block, and fill is left to the chip
  (doc/integration.rst).
- Current density is checked against the kit's average limits only, read per
  via for cut layers as the kit's LEF states them. Read per square micron of
  cut, the worst via4 would be at 1.16 of its limit. The RMS limits are not
  judged.
- Four mutants survive, with the reasons in doc/testplan.rst. The RLS start
  monitor that catches one of them cannot be part of sign-off's bench, which
  must not reach inside the design.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the project's testbench build of the design of
record and its failing tests on mutants, the unit benches and the lane-count
test. Then, for the three blocks side by side, each in its own build and
sign-off folder, it runs the sign-off checks that need only the sources
(lock, design, testbench, coverage and mutants), the flow through placement,
the equivalence proof of the placed netlist, the early sign-off run on the
placed DEF and the floorplan check. The compact block's sign-off stops at
lock and design only when `make design-same` has passed in the same run,
since its bench, coverage and mutants are then the design of record's; it
also runs the floorplan check with the shared settings, which must fail. CI
ends by comparing the two two-lane netlists and with a count of passed and
failed steps and the time taken: 24 steps in 15 min 55 s on a clean clone
of commit a16df31 (runs/compact.rst).

Every make target below works on the design of record;
`BLOCK=subband_equalizer_four_lane` selects the four-lane speed grade, built
under `build/four_lane`, and `BLOCK=subband_equalizer_compact` the compact
outline, built under `build/compact`.

| command | what it does |
|---|---|
| `make model-test` | reference model tests |
| `make vectors` | regenerate tests/cases from the model |
| `make bench` | build the testbench of the block's design file once and run every run |
| `make synth-lanes-test` | four-lane synthesis with make's `LANES` at 2, and a two-lane netlist against the four-lane define, each seen to stop |
| `make check-rls` | every testbench run of the block with the RTL assertions, and the longest RLS update against 36 cycles |
| `make bench-test` | the RLS start monitor, seen to fail on a thirteenth RLS start, and the first_outputs run from zeros, seen to fail on the FFT clock-enable reset mutant at five seeds |
| `make bench-capture-test` | the equalizer unit bench, seen to fail when the weights capture register is clocked by the read port gate |
| `make bench-gate-test` | clock gate enable mutants judged by the testbench alone; survivors listed in doc/testplan.rst |
| `make bench-gate-assert-test` | the gate mutants that open a gate, judged with the RTL assertions |
| `make unit` | the unit benches of every unit |
| `make place` | synthesis, floorplan, grid, scan and placement under build/flow |
| `make gate-pins-test` | the scan stage's clock gate test-pin check, seen to fail with one test pin tied low |
| `make unit-cells` | cells and area by unit from a synthesis that keeps the units whole |
| `make gds` | clock trees, routing, ECO, fill and GDS |
| `make equiv-place` | prove the placed netlist equal to the RTL |
| `make early` | early sign-off run on the placed DEF |
| `make check-floorplan` | hold the placed design to the floorplan and scan targets of the block's settings (`check-floorplan-routed` on the routed layout) |
| `make floorplan-settings-test` | the compact block's placed design judged with the shared settings, seen to fail |
| `make design-same` | the two two-lane design files' sources, defines and bench compared (`make design-same-test` for its failing cases) |
| `make transpose-report` | where the FFT transpose multiplexers stand and the congested gcell edges near them |
| `make checks` | product rules, skew, scan shift, four-state, current-density and RLS update checks |
| `make power-split` | sign-off's power report split by part and by unit (`make power-split-test` for its failing tests) |
| `make power-duty` | duties of every SRAM port, clock gate and register over the workload run |
| `make power-estimate` | power of a stage database (`POWER_STAGE`, the clock tree by default) at the typical corner, with the activity of the workload run on its netlist, by group; see runs/power_estimate.rst |
| `make power-estimate-test` | the estimate, seen to fail when the activity annotates no pin |
| `make handoff` | hand-off views of the routed layout under build/handoff, and their check |
| `make handoff-test` | the hand-off check, seen to fail on seven broken inputs (a missing pin, an empty folder, a sourced file, an unknown port and command, a changed checksum, a swapped chain, a moved port delay) |
| `make feed-points` | rewrite the sign-off supply feed points from the routed DEF |
| `make signoff` | for the three blocks: layout to GDS, the whole sign-off run, the project's checks and the hand-off views, and the two earlier blocks' DEFs against their DEFs of record; `make -j 3 signoff` runs the blocks side by side, and `SIGNOFF_OPTIONS=--release HANDOFF_RUN=NAME` makes a release run |
| `make block-signoff` | the same for one block |
| `make record-def-check` | the block's routed DEF against its DEF of record by SHA-256: release 1.2's (run 48) for the design of record, release 1.3's for the four-lane grade; `make record-def-test` sees it fail on a changed DEF and on the compact block |
| `make` | the layout to GDS |

The project needs the `signoff` command (the sign-off of record), Verilator 5,
OpenROAD, KLayout, Python 3 with NumPy and pytest, the sky130A kit under
`$PDK_ROOT` and the sky130hd platform files under `$FLOW_HOME`. The synthesis,
place-and-route, equivalence and four-state simulation tools, their versions
and the step each runs are listed in tools/README.rst. Build results go to
`build/`, which is never committed.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, simulation models, unit, scan and four-state benches |
| model/ | bit-exact reference model and vector generator |
| tests/ | model tests, generated vectors, inputs of the check tests |
| constraints/ | SDC by mode |
| flow/ | floorplan, grid, scan, placement, clock, routing and ECO scripts and settings, the compact block's in flow/settings/compact |
| tools/ | tool-specific make include, synthesis script and notes |
| signoff/ | sign-off configurations, feed points and locked limits of the three blocks |
| designs/ | design files of the four-lane speed grade and the compact outline |
| scripts/ | CI steps, testbench runner, the project's own checks |
| doc/ | specification, interface, integration notes, design review, test plan |
| runs/ | run table, run records and the recorded sign-off figures |
