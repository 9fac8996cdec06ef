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
third holds the design of record's netlist in an outline 26% smaller. Each
holds spare cells in its base layers, so that a change to a taped-out block
can be made on the metal masks alone:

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
flow/settings/compact, and the four-lane grade's routing settings in
flow/settings/four_lane; a file there replaces the shared one of the same name
for that block alone.

| design of record | four-lane speed grade | compact outline |
|---|---|---|
| ![Routed layout, two lanes](doc/images/routed.png) | ![Routed layout, four lanes](doc/images/routed_four_lane.png) | ![Routed layout, compact outline](doc/images/routed_compact.png) |
| ![Spare clusters, two lanes](doc/images/spares.png) | ![Spare clusters, four lanes](doc/images/spares_four_lane.png) | ![Spare clusters, compact outline](doc/images/spares_compact.png) |
| ![Spares used by the metal revision, two lanes](doc/images/spares_revision.png) | ![Spares used by the metal revision, four lanes](doc/images/spares_revision_four_lane.png) | ![Spares used by the metal revision, compact outline](doc/images/spares_revision_compact.png) |

The pictures show release 1.5's routed layouts, each drawn at the same scale
of its own die: the eight SRAMs in two mirrored rows in data-flow order, the
logic in the central band, the input stream on the west edge and the output
stream on the east edge. The second row shows the same layouts without their
wires, with the logic in grey and the spare clusters in yellow: 90 clusters
in the frozen outline and 60 in the compact one. `make routed-image` and
`make spare-image` draw them from the DEFs of record. The third row shows
release 1.7's metal revisions in the same way, with the spares that the
channel hold and the stall readback mend use in cyan; `make revision-spares`
draws them (run 108).

Main holds release 1.7: release 1.6's channel hold, a per-channel adaptation
hold, and a mend of two rules of the readback during an input stall, wired
together into the spares of all three blocks' release 1.5 databases in metal
alone (eco/channel_hold, eco/stall_readback) and signed off for all three
blocks in one release run from a clean checkout (run 111, commit 2a620ec).
The three revisions' routed DEFs are the revision DEFs of record. The
release 1.5 bases hold the stall readback faults, which the locked stall_two
case catches, so they are built and held to their DEFs of record as the
revisions' start but no longer signed off alone (Release 1.7, Status).

## Targets and results

The figures of all three blocks are those of their release 1.5 bases, from
run 82, release 1.5's first release run: `make -j 3 signoff` with the release
bars from a clean checkout of commit 44fbf47. It rebuilt the three routed
DEFs of runs 74, 78 and 80 exactly, and run 83, the same run repeated,
rebuilt them again. Release 1.6's release run (run 104, commit 05e6b3b)
rebuilt the same three DEFs once more from a clean checkout, and its base
sign-offs gave the same figures to the last digit, so the table stands for
both releases' bases. Release 1.7's release run (run 111) rebuilt them again
but did not sign the bases off, since the locked stall_two case fails on their
sources; the delivered blocks are the metal revisions below. The testbench
figures (throughput, latency, the stall readback) are the same on the
delivered sources. The SRAMs have a typical-only timing model, so every
timing figure that involves them is an estimate.

| target | limit | design of record | four-lane grade | compact outline | source |
|---|---|---|---|---|---|
| throughput, cycles per sample times lanes | at most 128 | 64 x 2 = 128 (1.17 MS/s per channel) | 32 x 4 = 128 (2.34 MS/s per channel) | 64 x 2 = 128 (1.17 MS/s per channel) | testbench workload run |
| power, testbench workload, typical corner | at most 88 mW for the design of record and the compact outline; none for the four-lane grade | 77.24 mW | 94.55 mW | 76.55 mW | sign-off |
| latency, identical on all four outputs | fixed | 161 samples on every output | 161 samples on every output | 161 samples on every output | testbench latency and tone runs |
| readback during a stall, request to last beat | N + FRAME + 80 with at most one set ahead of the request, waiting or with its frame running | 1,167 of 1,168 cycles; second request 69 cycles later | 1,135 of 1,136 cycles; second request 69 cycles later | 1,167 of 1,168 cycles; second request 69 cycles later | testbench stall runs |
| RLS update, covariance read to write-back | at most 36 cycles | 31 cycles, starts 42 and 50 apart | 31 cycles, starts 21 and 25 apart, two in flight | 31 cycles, starts 42 and 50 apart | RTL assertions, `make check-rls` |
| setup, func / shift, slow corner with OCV | met, and within 0.1 ns of release 1.4 (+1.234, +1.336, +1.293 ns) | +1.228 ns / +6.742 ns | +1.374 ns / +5.390 ns | +1.414 ns / +6.151 ns | sign-off |
| hold, both modes, every corner | met | +0.095 ns | +0.085 ns | +0.088 ns | sign-off |
| clk_core skew over flops and SRAM clock pins, gated sinks and spare flops counted | at most 0.6 ns | 0.510 ns slow, 0.252 typical, 0.152 fast | 0.465 ns slow, 0.236 typical, 0.149 fast | 0.344 ns slow, 0.167 typical, 0.114 fast | scripts/check_clock_tree.py |
| insertion delay of clk_core, slow corner, mean | reported | 4.35 ns | 4.62 ns | 4.47 ns | scripts/check_clock_tree.py |
| static IR drop per rail, 5 mW per SRAM | at most 3% | 0.23% | 0.28% | 0.20% | sign-off |
| grid current against the kit's average limits | within limits | worst 0.57 of the limit (via4, per via) | worst 0.68 of the limit (via4, per via) | worst 0.67 of the limit (via4, per via) | scripts/check_current_density.py |
| reserved met4 tracks, clock trunks, padding | 0 violations | 0, 0 and 0; 0 mixed gate and leaf nets | 0, 0 and 0; 0 mixed gate and leaf nets | 0, 0 and 0; 0 mixed gate and leaf nets | scripts/check_rules.py |
| DRC, LVS, antennas, router markers | clean | clean (SRAMs as black boxes, density not checked) | clean (the same) | clean (the same) | sign-off |
| utilization, routed | 48% +- 1.5 in the frozen outline; 64% +- 1.5 in the compact one | 48.82% | 49.45% | 65.41% | scripts/check_floorplan.py |
| outline | aspect 1.55 to 1.65; die area at most 3,400,000 um2 for the compact outline | die 2,663.86 x 1,670.08 um (aspect 1.595), `die_area_um2` 4,448,859, frozen with the RTL | the same | die 2,290.34 x 1,436.16 um (aspect 1.595), `die_area_um2` 3,289,295 | sign-off goals |
| standard cells | planned 50,000 (first estimate 36,000), ceiling 72,000 | 40,383 synthesized (release 1.4's netlist), 48,315 placed with 2,160 spares | 42,177 synthesized (release 1.4's netlist), 50,695 placed with 2,160 spares | 40,383 synthesized (the design of record's netlist), 49,105 placed with 1,440 spares | sign-off, `make netlist-check` |
| spare cells | a cluster about every 150 um of the band, about +0.4 points | 90 clusters, 15,878 um2, +0.36 points | 90 clusters, 15,878 um2, +0.36 points | 60 clusters, 10,585 um2, +0.33 points | doc/plan.rst, Spare cells |
| distance from a logic cell to a spare of each function | within the band about 150 um | at most 151.6 um in the band, 606.0 um for any cell | at most 151.0 um, 603.7 um | at most 151.3 um, 569.3 um | `make check-spares-routed` |
| scan | every chain shifts, chains within 10% | 8 of 8 chains, 9,894 flops with 180 spare flops | 8 of 8 chains, 10,131 flops | 8 of 8 chains, 9,834 flops | scripts/check_scan_shift.py |
| coverage, mutants | sign-off bars | 99.0% lines, 97.7% branches; 29 of 30 and 17 of 20 | 99.7% lines, 98.9% branches; 29 of 30 and 17 of 20 | 99.0% lines, 97.7% branches; 29 of 30 and 17 of 20 | sign-off |

The ECO capacity of each block, spare by function, is in doc/plan.rst, section
Spare cells, and doc/integration.rst.

Sign-off: both release runs (runs 82 and 83) gave **SIGNOFF PASS** with the
release bars for all three blocks, 30 checks each with the figures within 2%
of the record (frozen, rebuilt, levels and faults had nothing to judge), with
each block's synthesized netlist equal to release 1.4's, the project's checks
passing on all three and every routed DEF equal to its DEF of record. In
run 82 the disk filled up during two blocks' hand-off views; in run 83 the
design of record's hand-off check failed because its failing tests, running
beside it, overwrote its session logs. In both builds those views, their
check and tests and the DEF checks were made again one after the other and
passed (runs/spares.rst). Commit 25e29e4 runs the check and its tests in
order, and in release 1.6's release run (run 104) the bases' views, check and
tests passed within the run.

### Metal revisions of release 1.7

The figures of the three metal revisions, the channel hold and the stall
readback mend on the release 1.5 bases, are from release 1.7's release run
(run 111): `make -j 3 signoff` with the release bars from a clean checkout of
commit 2a620ec, beside release 1.5's. The targets of the change are release
1.6's (doc/plan.rst, sections Channel hold in metal and Stall readback mend
in metal).

| target | limit | design of record | four-lane grade | compact outline | source |
|---|---|---|---|---|---|
| cells added, removed, resized, moved; pins, pin order, outline, base layers | none | none | none | none | sign-off, frozen |
| setup, func, slow corner | within 0.1 ns of release 1.5 | +1.216 ns (1.5: +1.228) | +1.373 ns (1.5: +1.374) | +1.400 ns (1.5: +1.414) | sign-off |
| setup, shift, slow corner | met | +5.462 ns (1.5: +6.742) | +4.568 ns (1.5: +5.390) | +6.146 ns (1.5: +6.151) | sign-off |
| hold, every corner | met | +0.095 ns | +0.085 ns | +0.097 ns | sign-off |
| power, workload | within 0.5 mW of release 1.5; at most 88 mW for the two-lane blocks | 77.30 mW (1.5: 77.24) | 94.61 mW (1.5: 94.55) | 76.61 mW (1.5: 76.55) | sign-off |
| nets rerouted | at most twice the stage's count of run 96 | 274, at most 408 | 288, at most 420 | 324, at most 402 | sign-off, frozen |
| nets routed again by the stage | reported | 274 | 288 | 324 | flow/metal_eco.tcl |
| static IR drop | at most 3% | 0.23% | 0.28% | 0.20% | sign-off |
| DRC, LVS, antennas, router markers | clean | clean | clean | clean | sign-off |
| mutants of the patches, the changes' tests as commands | each caught | 8 of 8 | 8 of 8 | 8 of 8 | sign-off, faults |
| clk_core skew, slow, typical, fast | at most 0.6 ns | 0.523, 0.256, 0.156 ns | 0.487, 0.249, 0.156 ns | 0.327, 0.170, 0.123 ns | scripts/check_clock_tree.py |
| reserved tracks, clock trunks, padding | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | scripts/check_rules.py |
| scan | 8 chains shifting through the patched netlist | 8 of 8, 9,894 flops | 8 of 8, 10,131 flops | 8 of 8, 9,834 flops | scripts/check_scan_shift.py |
| four-state run on the patched netlist | no unknown control output | 0 in 2,368 cycles | 0 in 1,364 cycles | 0 in 2,368 cycles | tools/four_state.mk |
| the channel hold's testbench on the patched netlist | 9 of 9 cases | 9 of 9 | 9 of 9 | 9 of 9 | eco/channel_hold/run_test.sh |
| the stall readback mend's testbench on the patched netlist | 5 of 5 cases | 5 of 5 | 5 of 5 | 5 of 5 | eco/stall_readback/run_test.sh |
| spares used (reset flops) | within capacity | 158 (20 of 90) | 159 (20 of 90) | 149 (20 of 60) | spare list |
| masks that change | metal and vias only | mcon, met1 to met4, via to via3 | the same | the same | scripts/gds_masks.py |
| grid current against the kit's average limits | within limits | 0.567 (via4) | 0.684 (via4) | 0.673 (via4) | scripts/check_current_density.py |
| routed DEF of record, SHA-256 | rebuilt exactly | 0433264a... | 66448bd7... | a3ced637... | `make revision-def-check` |

## Release 1.7

Release 1.7 mends two faults of the readback during an input stall in all
three blocks, in metal alone and together with release 1.6's channel hold
(interface specification, section Readback during an input stall;
specification, section Stall readback mend in metal):

- A readback request that arrives while another is pending (section Weight
  readback) is ignored and gets no packet, also during a stall. Release 1.6
  answered such a request with a second stall packet once the stall had
  answered the first.
- The front-end reset marker is not a sample beat: it neither starts the
  starved count again nor ends a stall. In release 1.6 a front-end reset
  during the wait delayed the stall packet to up to 1,933 cycles after its
  request, and one during a lasting stall gave the next request a full new
  wait.

While sets keep arriving, no packet, sample or latency changes. The RTL mend
is a patch in eco/stall_readback that make applies after the channel hold's
to a copy of the sources; rtl/ stays release 1.5's. The reference model
ignores the request in the same way, and the locked stall_two case holds its
corrected vectors, so the locked testbench fails its stall run on the
sources of release 1.5 and 1.6 and passes 12 of 12 on the delivered sources
at two and four lanes. The mend's own testbench, written from the interface
specification, fails on the sources with the channel hold alone and passes
on the mended ones (doc/testplan.rst, Stall readback mend).

The metal-only stage's spare mapping gained two fixes for this change
(runs/stall_readback.rst): a group of loads within reach that no free buffer
can drive alone is split, where repeater chains of 13 to 15 spares had missed
setup by up to 7.2 ns, and a gate that takes over a net of record counts that
net's loads, where the four-lane grade's new starved term had stood 460 um
from its loads.

`make revision` makes each block's revision with both patches, and `make
revision-signoff` signs it off with its own configuration
(signoff/BLOCK_revision.toml: the locked limits, a `[frozen]` table against
the release 1.5 DEF, release 1.6's targets of the change, both changes'
testbenches as extra benches and four mutants of each patch as faults), runs
the project's checks on the patched database and netlist and both changes'
testbenches on the patched netlist, and makes the revision's hand-off views.
`make signoff` builds each base, holds its netlist and routed DEF to those of
record, and then makes and signs off its revision.

Release 1.7 is commit 2a620ec, signed off by its release run, run 111:
`make -j 3 signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.7` from a
clean checkout, in 106 minutes with exit status 0. Every step passed within
the run: each block's synthesized netlist equal to release 1.4's and its
routed DEF equal to release 1.5's DEF of record; then each block's revision:
the metal-only stage with its failing tests, sign-off with the release bars
(**SIGNOFF PASS**, 32 checks each, among them frozen, equivalence against the
resynthesized changed sources, both changes' testbenches as extra benches,
the eight mutants of the two patches as faults, the record within 2% of run
110 and the change's goals), the project's checks on the patched database and
netlist, both changes' testbenches on the patched netlist (9 of 9 and 5 of 5),
the hand-off views with their check, failing tests and the masks that change,
and the routed DEF equal to the revision DEF of record of run 108. The run's
build folder held 26 GB at its end. Each revision's hand-off views, under the
block's cell name, are release 1.7's delivery: the manifest names the
revision and its base DEF, `BLOCK.spares.txt` marks the spares used, and
`BLOCK.masks.txt` lists the masks that change (mcon, met1 to met4, via to
via3).

Open in release 1.7 (Status, Open): the four-lane revision still carries
release 1.6's needless edit of the input FIFO's reset gate; the bases are no
longer signed off alone; the model answers a request sent during a stall
behind a pending one, which only the mend's testbench sends.

## Release 1.6

Release 1.6 added the channel hold to all three blocks in metal alone:
opcode 0x08 with one hold bit per channel, so that the tile can calibrate
one element while the other channels go on adapting (interface
specification, section Channel hold; specification, section Channel hold in
metal). The RTL and its test change are a patch in eco/channel_hold that make
applies to a copy of the sources; rtl/, the scripts and settings of the
base, the synthesized netlists and the routed DEFs of record stay release
1.5's. The reference model gained the setting. The change's own testbench,
written from the interface specification, fails on the unchanged sources and
passes on the changed ones at two and four lanes, and passes on each
revision's patched netlist.

The stage gained, for this change, pairing of a patched clock gate with the
gate of record whose registers it contains (review finding H1), hold mending
with the clusters' delay cells, kept-pin moves found by their layout net
where repair swapped like pins, routing clock trunks again onto their layers,
electrical mending after routing, and held routing: every net of record is a
special net while the router routes the change, with its wire's shapes as
fixed shapes, so only the nets that the change destroyed or made, and the few
nets of record whose wires lie within 0.3 um of a pin that the change wires,
are routed (runs/channel_hold.rst, Held routing).

Release 1.6 is commit 05e6b3b, signed off by its release run, run 104:
`make -j 3 signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.6` from a
clean checkout, in 117 minutes with exit status 0, every step passing within
the run: each block's base (**SIGNOFF PASS**, 30 checks, figures as release
1.5's) and each block's channel hold revision (**SIGNOFF PASS**, 32 checks),
with the project's checks and hand-off views of both. Its revision figures,
beside release 1.5's:

| target | limit | design of record | four-lane grade | compact outline | source |
|---|---|---|---|---|---|
| cells added, removed, resized, moved; pins, pin order, outline, base layers | none | none | none | none | sign-off, frozen |
| setup, func, slow corner | within 0.1 ns of release 1.5 | +1.221 ns (1.5: +1.228) | +1.374 ns (1.5: +1.374) | +1.393 ns (1.5: +1.414) | sign-off |
| setup, shift, slow corner | met | +5.403 ns (1.5: +6.742) | +4.573 ns (1.5: +5.390) | +6.144 ns (1.5: +6.151) | sign-off |
| hold, every corner | met | +0.095 ns | +0.085 ns | +0.097 ns | sign-off |
| power, workload | within 0.5 mW of release 1.5; at most 88 mW for the two-lane blocks | 77.29 mW (1.5: 77.24) | 94.61 mW (1.5: 94.55) | 76.61 mW (1.5: 76.55) | sign-off |
| nets rerouted | at most twice the stage's count (run 96) | 231, at most 408 | 254, at most 420 | 282, at most 402 | sign-off, frozen |
| nets routed again by the stage | reported | 231 | 255 | 282 | flow/metal_eco.tcl |
| static IR drop | at most 3% | 0.23% | 0.28% | 0.20% | sign-off |
| DRC, LVS, antennas, router markers | clean | clean | clean | clean | sign-off |
| mutants of the patch, the change's test as command | each caught | 4 of 4 | 4 of 4 | 4 of 4 | sign-off, faults |
| clk_core skew, slow, typical, fast | at most 0.6 ns | 0.529, 0.261, 0.156 ns | 0.487, 0.249, 0.156 ns | 0.332, 0.170, 0.125 ns | scripts/check_clock_tree.py |
| reserved tracks, clock trunks, padding | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | scripts/check_rules.py |
| scan | 8 chains shifting through the patched netlist | 8 of 8, 9,894 flops | 8 of 8, 10,131 flops | 8 of 8, 9,834 flops | scripts/check_scan_shift.py |
| four-state run on the patched netlist | no unknown control output | 0 in 2,368 cycles | 0 in 1,364 cycles | 0 in 2,368 cycles | tools/four_state.mk |
| the change's testbench on the patched netlist | 9 of 9 cases | 9 of 9 | 9 of 9 | 9 of 9 | eco/channel_hold/run_test.sh |
| spares used (reset flops) | within capacity | 128 (20 of 90) | 136 (20 of 90) | 127 (20 of 60) | scripts/eco_map.py, spare list |
| masks that change | metal and vias only | mcon, met1 to met4, via to via3 | the same | the same | scripts/gds_masks.py |
| grid current against the kit's average limits | within limits | 0.567 (via4) | 0.684 (via4) | 0.673 (via4) | scripts/check_current_density.py |
| routed DEF of record, SHA-256 | rebuilt exactly | 67f25c0d... | 85fee044... | 7a5ccd4c... | `make revision-def-check` |

To rebuild release 1.6 with its views, check out commit 05e6b3b and run the
same command. Its revisions' configurations were
signoff/BLOCK_channel_hold.toml. With the locked stall_two case of release
1.7, its bases' and revisions' stall runs fail.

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

## Release 1.5

Release 1.5 puts spare cells into the base layers of all three blocks
(runs/spares.rst). Each block holds a cluster of 24 spares every 150 um or so
across its central band: inverters, two-input NAND and NOR, AND-OR-invert and
OR-AND-invert gates, multiplexers, XOR gates, buffers, a delay cell, antenna
diodes, a tie cell and two scan flops, 176.4 um2 a cluster. The spare flops
are clocked from `clk_core`'s tree on an ungated branch and stitched into the
chains with their data input tied, and every other spare is fixed and kept
from repair with its inputs tied low (specification, section Spare cells).
Each block's synthesized netlist is release 1.4's, held by checksum (`make
netlist-check`), and its outline, pins, SRAM places and feed points are
unchanged. The hand-off views carry the spares with a list of them for the
chip's later changes, and the integration notes say how to make such a change
(doc/integration.rst, section Spare cells and metal-only changes).

`make metal-eco` makes a change given as a patch to the sources on a block's
routed database of record, in metal alone: it synthesizes the patched sources,
finds the functional difference with the router's netlist adoption, maps each
new gate and register onto the nearest unused spare of its function, turns a
new clock gate into spare multiplexers, buffers far and heavy loads with spare
buffers, and reroutes the touched nets, stopping on any change to an instance,
the outline, the pins or the grid. The rehearsal (`make rehearsal-signoff`,
run 81) wired a frame stamp that is not released (eco/rehearsal) into 124
spares of the design of record and signed it off with SIGNOFF PASS, with
sign-off's frozen base layers and equivalence against the resynthesized
patched sources, and with the project's checks on the patched layout. It
missed one aim of its plan: no net that it reads has its driver 300 um or more
from the nearest spare it uses (157.9 um at most), because the stage puts a
repeater within each register's load limit (Status).

Release 1.5 is commit 44fbf47, signed off by its release runs, runs 82 and
83. To rebuild the three blocks and their views from a clean checkout of that
commit:

    make -j 3 signoff SIGNOFF_OPTIONS=--release HANDOFF_RUN=release-1.5

Run 83 took 61 minutes, with the three layouts side by side and at most two
sign-off runs at a time. With that commit the design of record's hand-off
check can meet its failing tests' session logs under `make -j 3`, as it did in
run 83; make its views again with `make handoff` and then `make
handoff-test`, or take the fix of commit 25e29e4. Open points are listed
under Status.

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
- Spare cells (runs/spares.rst): each block's synthesized netlist held to
  release 1.4's by checksum (`make netlist-check`, seen to fail on a changed
  netlist by `make netlist-test`); 24-spare clusters on a grid over the band
  of every block, placed by a flow stage after the first global placement,
  with the spare flops on ungated leaves of `clk_core` and on the chains, the
  specification's section Spare cells with each block's ECO capacity and
  reach; the spare reach check, placed and routed, seen to fail with a
  cluster taken out (`make spares-test`); all three layouts with spares signed
  off with SIGNOFF PASS (runs 74, 78 and 80) and their project checks passed,
  with repair settings of their own for the four-lane grade and the compact
  block; the placed netlists with spares proved equal to the RTL.
- The metal-only ECO stage (`make metal-eco`) with its stop on any change to
  the base layers seen to fire on an added cell (`make metal-eco-stop-test`),
  and its rehearsal on the design of record signed off with SIGNOFF PASS and
  the project's checks of the patched layout (run 81).
- Hand-off views with a list of the spares, held to the delivered DEF by the
  hand-off check and seen to fail on a list without one spare; the
  integration notes on spare cells and metal-only changes.
- CI runs each block's netlist check and spare reach test with its other
  level-specific steps.
- Release 1.5: all three blocks signed off with the release bars in the
  release run from a clean checkout (runs 82 and 83), with each block's
  project checks and netlist check, release 1.5's routed DEFs recorded as the
  DEFs of record (`make record-def-check`), and the hand-off views and their
  check passing once made one after the other in the same builds; with
  commit 25e29e4 they passed within release 1.6's release run (run 104).
- Release 1.6's work (runs/channel_hold.rst, runs/spare_clock_power.rst): the
  channel hold in the specification, the interface specification and the
  integration notes; the reference model with the setting and the change's
  nine cases; the patch (eco/channel_hold) with its own testbench written from
  the interface specification, its failing run on the unchanged sources, the
  locked testbench of that release 12 of 12 on the changed sources at two and
  four lanes, and the four-state run on the changed RTL, all in CI; four
  mutants of the patch
  as sign-off faults, each seen to fail the change's test at both lane counts;
  the metal-only stage's pairing by containment with its stop seen to fire
  (`make metal-eco-gate-test`), hold mending with spare delay cells seen to
  act (`make metal-eco-hold-test`), and its kept-pin, clock-trunk and
  electrical fixes; the nets of record held while the change routes, which
  brought the rerouted nets within the goal (231, 254 and 282 against at
  most 408, 420 and 402); the three metal revisions made on the release 1.5
  databases of record; the masks that change, seen layer by layer against the
  base GDS (`make gds-masks`, failing on a moved cell in `make
  gds-masks-test`); design review H1 to H5 (doc/design_review.rst).
- CI with the change's RTL testbench and its failing run on the unchanged
  sources and the stage's gate test: 32 passed, 0 failed in 12 min 30 s on a
  clean clone of commit 0a775d5 with an empty home folder, the source steps
  running as a lane beside the three blocks (25 min 29 s with them before the
  blocks, on commit 878ab38 on the same machine).
- Release 1.6: all three blocks' bases and channel hold revisions signed off
  with the release bars in one release run from a clean checkout (run 104,
  commit 05e6b3b), every step passing within the run: SIGNOFF PASS for all
  six, with the revisions' goals, equivalence against the resynthesized
  changed sources and the patch's four mutants as faults; the project's
  checks and the change's testbench on each patched database and netlist;
  each revision's hand-off views with its spare list and the masks that
  change; the revisions' routed DEFs recorded as release 1.6's revision DEFs
  of record (commit 878ab38). This also closes release 1.5's caveat: the
  base hand-off views, their check and tests passed within the run.
  Release 1.6's revisions' rows of the sign-off record (runs/signoff.csv)
  hold run 105's figures, a sign-off with `--record` on run 104's build.
- Release 1.7's work (runs/stall_readback.rst): the reference model and the
  locked stall_two case with a request ignored while another is pending; the
  stall readback mend as a patch (eco/stall_readback) on top of the channel
  hold, with the locked testbench failing its stall run on the sources
  before it and passing 12 of 12 on the delivered sources at two and four
  lanes; the mend's own testbench from the interface specification, failing
  on the sources before the mend, with its checks seen to fail on a broken
  copy, and four mutants of the patch as sign-off faults, each seen to fail
  its test; the interface specification's stall bound with a running frame,
  one meaning of pending and the points that a user had to guess, with the
  integration notes, the specification and the test plan in agreement; the
  metal-only stage's patch lists and its two mapping fixes; the three metal
  revisions with both changes, their DEFs rebuilt exactly by a second stage
  run; `make bench`, its failing tests and CI's function checks on the
  delivered sources.
- CI on the delivered sources with the stall readback mend's test: 36
  passed, 0 failed in 18 min 49 s on a clean clone of commit e360e5e with an
  empty home folder (18 min 14 s on commit e76b3f8).
- Release 1.7: all three blocks' metal revisions with the channel hold and
  the stall readback mend signed off with the release bars in one release run
  from a clean checkout (run 111, commit 2a620ec), every step passing within
  the run: SIGNOFF PASS for all three with 32 checks, the project's checks
  and both changes' testbenches on each patched database and netlist, each
  revision's hand-off views with its spare list and the masks that change,
  and the revisions' routed DEFs equal to the revision DEFs of record.
- Release 1.5's open points: one run at the tree stage separated the
  four-lane grade's insertion-delay and power rise (the spare flops'
  ungated leaves, not the grade's routing settings), and the power split by
  part compares release 1.4 with 1.5 for each block
  (runs/spare_clock_power.rst).

Open:
- The release 1.5 bases are no longer signed off alone: they hold the stall
  readback faults, and the locked stall_two case fails on their sources.
  Each release run builds them and holds their netlists and routed DEFs to
  those of record before it makes and signs off the revisions.
- The revisions' shift-mode setup slack fell by 1.28 ns (design of record)
  and 0.82 ns (four-lane) against the bases, met at +5.462 and +4.568 ns. In
  the design of record the worst shift path is new: the reset input's
  max-delay path through the reset tree to one of the channel hold's spare
  reset flops. In the four-lane revision it is the base's worst path, from
  the reset input to an SRAM write gate, made slower by a needless edit: the
  patched synthesis gives the input FIFO's reset gate (`_59745_`, an and2 of
  `rst_core_n` and `rst_fe_n`) its two inputs in the other order, the
  router's netlist difference reports that as two inputs that move, and the
  stage joins them to the port buffers' nets instead of their buffered nets
  of record, adding 185 fF to the `rst_core_n` port buffer. The logic is
  unchanged (sign-off's equivalence passed), but the stage does not yet see
  that swapped inputs of a symmetric gate need no edit.
- The locked vectors' own notes (tests/cases/README.rst) still describe the
  stall_two case as two requests pending at set 178; the case's vectors hold
  the ignored request, and the locked file is not edited here.
- The reference model answers a request sent during a stall while an earlier
  request is still pending, which the RTL ignores. Only the mend's testbench
  sends one (ignored_in_wait), with its own checks; no locked vector does.
- Three bounds of the mend's testbench are its own reading of the interface
  specification: FRAME + 80 cycles for a request in a lasting stall ("no new
  wait of N cycles"), N + FRAME + 80 counted from the last input beat where
  the request came earlier, and at least N cycles before a stall packet.
- The change needed 20 spare reset flops where the plan counted 16: the RLS
  engine registers the slot holds, because every form that put new gates on
  the start logic's or the energy check's path into the commit flag missed
  setup by up to 3.5 ns on spares (runs/channel_hold.rst). The design of
  record's settings registers run on the ungated clock, so the case of review
  finding H1 arose only for the engine's four registers behind its frame gate.
- The stage's load estimate reads a net's box, about half of a multi-pin
  net's route; electrical mending after routing covers what the stage's own
  report finds. The four-lane grade has its own load share of 0.6.
- The tree-stage trial (run 85) leaves 0.23 ns of the four-lane grade's
  insertion-delay rise and all of its skew rise unexplained, and the spare
  stage fails on a cluster without its reset flop (run 84).
- The rehearsal reads no net whose driver lies 300 um or more from the
  nearest spare that it uses, as its plan asked: the farthest is 157.9 um.
  The stamp registers take the sequencer's `eq_block` bits from 450 to
  590 um away, but over repeaters that the stage puts within each register's
  load limit; the first rehearsal (run 77), which read those registers
  directly, failed sign-off's slew and load limits.
- The metal-only stage's spare diodes for antennas and its spare buffers for
  a setup miss did not act in the revisions of record (run 108); spare
  buffers for a setup miss acted in the compact block's run 92, and hold
  mending only in its test.
- The compact block's `clk_core` insertion delay stays above the design of
  record's: 4.47 ns mean at the slow corner against 4.35 ns. Run 65 separated one suspect: with its
  column channels open for placement the insertion delay rose by 0.08 to
  0.29 ns and the congestion came back, so the full-length blockages are not
  the cause; the difference already stands at the tree stage, before routing.
- The four-lane grade's routed utilization is 49.45%, 0.05 points under its
  floorplan check's ceiling, and the compact block's 65.38%, 0.12 under its
  own. The first layouts with spares reached 49.83% and lost 0.35 ns of
  compact setup, and both blocks now have repair settings of their own.
- The compact layout's final global route leaves 3 gcell edges over capacity;
  detailed routing finished with no marker. The router rewrites the first
  route's congestion report during repair, so only the stage's counts of the
  first routes are kept.
- Cells outside the central band, chiefly port buffers, scan output buffers
  and SRAM pin drivers, lie up to 606 um (frozen outline) or 569 um (compact)
  from a spare; the band's cells lie within about 150 um.
- The four-lane and compact blocks' delivered databases are read back from
  their renamed DEFs, so they hold only what a DEF carries; the hand-off check
  confirms that each writes its signed-off DEF exactly, but for the cell name.
- The power estimate at the tree stage (`make power-estimate`) fails on the
  four-lane grade: the activity run's trace depth reaches only the ports
  under the four-lane bench top, so no pin is annotated and the estimate
  stops, as it must. Run 85 used a deeper copy outside the repository. It
  has not been run on the compact block; both blocks' power comes from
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

It first copies and patches each block's revision sources (`make
revision-sources`), and then runs four lanes side by side, each with its own
log and build folders. The source lane runs the model tests, the project's
testbench build of the design of record on the delivered sources and its
failing tests on mutants, the channel hold's test
(`eco/channel_hold/run_test.sh`: the change's testbench failing on the
unchanged sources and passing on the changed ones at two and four lanes), the
stall readback mend's test (`eco/stall_readback/run_test.sh`: its testbench
failing on the sources with the channel hold alone and passing on the mended
ones at two and four lanes, its checks failing on a broken copy, and the
locked testbench on the delivered sources at both lane counts) and the unit
benches. Each of the three blocks' lanes, in its own build and sign-off
folder, runs the sign-off checks of its revision's configuration that need
only the sources (lock, design, testbench, coverage and mutants), the flow
through placement, the netlist check against the netlist of record with its
failing test, the equivalence proof of the placed netlist with its spares,
the early sign-off run on the placed DEF, the floorplan check and the spare
reach test. The design of record's lane begins with the lane-count test,
which synthesizes in its build folder, and ends with the metal-only stage's
gate test. The compact block's sign-off stops at lock and design only when
`make design-same` has passed in the same run, since its bench, coverage and
mutants are then the design of record's; it also runs the floorplan check
with the shared settings, which must fail. CI ends by comparing the two
two-lane netlists and with a count of passed and failed steps and the time
taken: 36 passed, 0 failed in 18 min 49 s on a clean clone of commit e360e5e
with an empty home folder and environment.

Every make target below works on the design of record;
`BLOCK=subband_equalizer_four_lane` selects the four-lane speed grade, built
under `build/four_lane`, and `BLOCK=subband_equalizer_compact` the compact
outline, built under `build/compact`.

| command | what it does |
|---|---|
| `make model-test` | reference model tests |
| `make vectors` | regenerate tests/cases from the model |
| `make bench` | build the testbench of the block's design file once on the delivered sources, rtl/ with the revision's patches, and run every run |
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
| `make checks` | product rules, skew, scan shift, four-state, current-density, RLS update, floorplan and spare reach checks |
| `make power-split` | sign-off's power report split by part and by unit (`make power-split-test` for its failing tests) |
| `make power-duty` | duties of every SRAM port, clock gate and register over the workload run |
| `make power-estimate` | power of a stage database (`POWER_STAGE`, the clock tree by default) at the typical corner, with the activity of the workload run on its netlist, by group; see runs/power_estimate.rst |
| `make power-estimate-test` | the estimate, seen to fail when the activity annotates no pin |
| `make handoff` | hand-off views of the routed layout under build/handoff, and their check |
| `make handoff-test` | the hand-off check, seen to fail on broken inputs (a missing pin, an empty folder, a sourced file, an unknown port and command, a changed checksum, a swapped chain, moved port delays, a spare list without one spare) |
| `make feed-points` | rewrite the sign-off supply feed points from the routed DEF |
| `make signoff` | for the three blocks: the netlist check, the base layout to GDS and its routed DEF against the DEF of record, and then the metal revision's stage with its failing tests, sign-off, the project's checks, hand-off views and DEF check; `make -j 3 signoff` runs the blocks side by side, and `SIGNOFF_OPTIONS=--release HANDOFF_RUN=NAME` makes a release run |
| `make block-signoff` | one block's base, from release 1.5's sources: sign-off, the project's checks and its hand-off views (its stall run fails on the locked stall_two case) |
| `make record-def-check` | the block's routed DEF against release 1.5's DEF of record by SHA-256; `make record-def-test` sees it fail on a changed DEF and without a checksum |
| `make netlist-check` | the block's synthesized netlist against release 1.4's by SHA-256; `make netlist-test` sees it fail on a changed netlist |
| `make check-spares` | the spare reach check on the placed layout (`check-spares-routed` on the routed one); `make spares-test` sees it fail with a cluster taken out |
| `make spare-image` | picture of the spare clusters of the routed layout |
| `make metal-eco ECO_PATCH="FILE ..." ECO_BUILD=DIR` | a change given as patches to the RTL, applied in order, made in metal alone on the block's routed database of record; `make metal-eco-stop-test` sees its stop fire on an added cell |
| `make metal-eco-gate-test` | a register added to a gated bank: the gate of record kept by containment, and the stage's stop seen to fire with pairing by equal register sets |
| `make metal-eco-hold-test` | the stage's hold mending seen to act with spare delay cells on the rehearsal change at a 0.095 ns margin |
| `make revision-sources` | rtl/ with the patches of eco/channel_hold and eco/stall_readback, under `BUILD/revision/rtl` |
| `make revision` | both changes made in metal on the block's routed database of record, under `BUILD/revision`, with the stage's failing tests |
| `make revision-signoff` | the revision's sign-off, the project's checks on the patched database and netlist, both changes' testbenches on the patched netlist, the revision's hand-off views with the masks that change, and its routed DEF against the revision DEF of record |
| `make revision-def-check` | the revision's routed DEF against release 1.7's revision DEF of record by SHA-256 |
| `make gds-masks MASKS_GDS=FILE MASKS_DIR=DIR` | the base and revision GDS compared layer by layer; `make gds-masks-test` sees it fail on a GDS with one cell moved |
| `make rehearsal` | the metal-only stage on the design of record with the rehearsal change of eco/rehearsal |
| `make rehearsal-signoff` | the rehearsal, its sign-off and the project's checks of its patched layout, and `make rehearsal-spares`, the spares it used and the picture |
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
| flow/ | floorplan, grid, scan, spare, placement, clock, routing, ECO and metal-only ECO scripts and settings, the compact block's in flow/settings/compact and the four-lane grade's in flow/settings/four_lane |
| eco/ | the channel hold change of release 1.6 (patch, testbench, the model's cases, mutants), the stall readback mend of release 1.7 (patch, testbench, mutants), the design files of the revision with both, and the rehearsal change of release 1.5 (not released) |
| tools/ | tool-specific make include, synthesis script and notes |
| signoff/ | sign-off configurations, feed points and locked limits of the three blocks, of their metal revisions, and the rehearsal's configuration |
| designs/ | design files of the four-lane speed grade and the compact outline |
| scripts/ | CI steps, testbench runner, the project's own checks |
| doc/ | specification, interface, integration notes, design review, test plan |
| runs/ | run table, run records and the recorded sign-off figures |
