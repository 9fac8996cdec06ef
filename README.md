# Mirach-EQ subband channel equalizer

This block equalizes the four digitized channels of a phased-array radar tile
against one reference channel. Each channel is split into 16 subbands by a
2x-oversampled polyphase DFT filter bank, the three other channels are
filtered in every subband by two complex taps that a shared RLS engine adapts,
and a matching synthesis bank rebuilds the four streams with one fixed latency.
It is built on sky130hd with eight 256 x 32 SRAMs and a 75 MHz core clock.

![Placed layout](doc/images/placed.png)

The picture shows the placed design of run 2 (commit 3f73fed): the eight SRAMs
in two mirrored rows in data-flow order, the logic in the central band, the
input stream pins on the west edge and the output stream on the east edge. It
is drawn by `make layout-image`.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst), all on the
RTL of commit 3f73fed unless stated. The SRAMs have a typical-only timing model,
so every timing figure that involves them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles per sample times lanes | at most 128 | 32 x 4 = 128 | testbench workload run |
| latency, identical on all four outputs | fixed | 161 samples on every output | testbench latency and tone runs |
| RLS update, covariance read to write-back | at most 36 cycles | 31 cycles, asserted in every run | testbench, RTL assertion |
| setup on clk_core, slow corner, at placement | worst slack at least -0.67 ns | +0.262 ns, TNS 0 | run 2 |
| setup on clk_fe, slow corner, at placement | met | +12.1 ns | run 2 |
| setup and hold in both modes, slow and fast corners with OCV | met | not measured: no clock tree yet | |
| clk_core skew | at most 0.6 ns | not measured: no clock tree yet | |
| static IR drop per rail, 5 mW per SRAM | at most 3% | not measured | |
| reserved met4 tracks, clock trunks, padding | zero violations on the routed database | not measured on a routed database; at placement 0 grid shapes on reserved tracks and 0 padding violations | run 2 |
| utilization, cells, taps and macros over the core | 48% | 48.0% after the scan swap | run 2 |
| outline aspect | about 1.6 | core 2,672.14 x 1,670.08 um (1.600) | run 2 |
| standard cells | planned 36,000, ceiling 72,000 | 49,801 (49,164 without buffers and ties) | run 2 |

The block is **not signed off**. What is closed and what is open is listed
below.

## Status

Closed:
- The specification (doc/plan.rst), the interface specification
  (doc/interface.rst) and the design review table (doc/design_review.rst).
- The bit-exact reference model and its vectors (model/, tests/cases/), with
  49 model tests.
- The whole RTL at full size (rtl/), with unit benches under tb/unit/.
- The self-checking testbench (tb/): all ten runs pass on the RTL.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, power
  grid, scan swap and stitching of eight chains, and timing-driven placement,
  with every floorplan and scan target of the project's check met.
- Equivalence of the synthesized and the placed netlists to the RTL.
- The early sign-off run on the placed design: lock, sdc, constrained,
  exceptions and placement pass.

Open:
- Clock trees, routing, GDS and the whole sign-off run in both modes.
- The product-rule check, skew, scan shift simulation and four-state
  simulation scripts, which need the routed database.
- Coverage in CI, and the RTL freeze with its final outline.
- The cell count is 38% over the planned 36,000 (runs/first_placement.rst).
  `LANES` = 2 is not built.
- Adaptation converges slowly for subband powers below about 0.0025, because
  the covariance bound keeps P at or below its initial value of 4.0
  (doc/plan.rst, Reference model).
- A weight readback request is answered only while sample sets keep arriving
  (doc/interface.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the sign-off checks that need only the sources
(lock, design, testbench and mutants), the flow through placement, the
equivalence proof of the placed netlist, the early sign-off run on the placed
DEF and the floorplan check, and ends with a count of passed and failed steps.

Other targets:

| command | what it does |
|---|---|
| `make model-test` | reference model tests |
| `make vectors` | regenerate tests/cases from the model |
| `make bench` | build the testbench once and run all ten runs |
| `make place` | synthesis, floorplan, grid, scan and placement under build/flow |
| `make equiv-place` | prove the placed netlist equal to the RTL |
| `make early` | early sign-off run on the placed DEF |
| `make check-floorplan` | hold the placed design to the floorplan and scan targets |
| `make layout-image` | draw the placed layout |

The project needs the `signoff` command (the sign-off of record), Verilator 5,
OpenROAD, Python 3 with NumPy and pytest, the sky130A kit under `$PDK_ROOT`
and the sky130hd platform files under `$FLOW_HOME`. The synthesis,
place-and-route and equivalence tools, their versions and the step each runs
are listed in tools/README.rst. Build results go to `build/`, which is never
committed.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, simulation models, unit benches |
| model/ | bit-exact reference model and vector generator |
| tests/ | model tests and generated vectors |
| constraints/ | SDC by mode |
| flow/ | floorplan, power grid, scan and placement scripts and settings |
| tools/ | tool-specific make include, synthesis script and notes |
| signoff/ | sign-off configuration and locked limits |
| scripts/ | CI steps, testbench runner, floorplan check |
| doc/ | specification, interface, design review, test plan |
| runs/ | run table and run records |
