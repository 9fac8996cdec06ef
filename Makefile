# Subband equalizer build

SHELL := /bin/bash
.DEFAULT_GOAL := all

ROOT  := $(abspath .)
JOBS  ?= 4

# Block: the design of record at two lanes, the four-lane speed grade, or the compact outline of
# the design of record, each with its own design file, sign-off configuration and build folder.
# The two blocks in the frozen outline share the floorplan settings in flow/settings and the feed
# points in signoff/feed_points.toml. The four-lane grade has a settings folder of its own for its
# routing settings, and the compact block one for its floorplan, channels, spares and repairs; a
# file there stands in for the shared one of the same name. The compact block has its own feed
# points.
BLOCK ?= subband_equalizer
ifeq ($(BLOCK),subband_equalizer)
DESIGN_FILE := design.json
BUILD := build
BLOCK_SETTINGS :=
FEED_POINTS := signoff/feed_points.toml
else ifeq ($(BLOCK),subband_equalizer_four_lane)
DESIGN_FILE := designs/subband_equalizer_four_lane.json
BUILD := build/four_lane
BLOCK_SETTINGS := flow/settings/four_lane
FEED_POINTS := signoff/feed_points.toml
else ifeq ($(BLOCK),subband_equalizer_compact)
DESIGN_FILE := designs/subband_equalizer_compact.json
BUILD := build/compact
BLOCK_SETTINGS := flow/settings/compact
FEED_POINTS := signoff/feed_points_compact.toml
else
$(error unknown BLOCK $(BLOCK))
endif
SIGNOFF_CONFIG = signoff/$(BLOCK).toml
SIGNOFF_OUT = build/signoff/$(BLOCK)

# The lane count is the design file's define. Synthesis stops when the netlist's differs from it
# or from LANES, which a build may give to state what it expects.
DESIGN_LANES := $(shell python3 scripts/design_files.py lanes $(DESIGN_FILE))
DESIGN_DEFINES := $(shell python3 scripts/design_files.py defines $(DESIGN_FILE))
LANES ?= $(DESIGN_LANES)

RTL   = $(shell python3 scripts/design_files.py rtl $(DESIGN_FILE))

export ROOT BUILD JOBS

include tools/tools.mk
include flow/flow.mk
include flow/metal_eco.mk
include flow/handoff.mk
include flow/power.mk
include scripts/checks.mk
include scripts/power.mk

.PHONY: rehearsal rehearsal-signoff rehearsal-spares synth-lanes-test block-signoff netlist-check netlist-test record-def-check record-def-test floorplan-settings-test check-floorplan-routed design-same design-same-test transpose-report all help model-test vectors bench bench-test bench-gate-test bench-gate-assert-test bench-capture-test unit unit-equalizer unit-control unit-banks unit-fft lint ci feed-points early check-floorplan signoff-function signoff print-placed-def clean

# The layout to GDS
all: gds

help:
	@echo "make                  synthesis, layout and GDS"
	@echo "make ci               the checks that CI runs"
	@echo "make model-test       reference model tests"
	@echo "make vectors          regenerate tests/cases from the model"
	@echo "make bench            build and run every testbench run of the block's design file on the delivered sources"
	@echo "make bench-test       the RLS start monitor, the run from zeros and the capture clock seen to fail on their mutants"
	@echo "make bench-gate-test  the testbench seen to fail on each clock gate enable mutant"
	@echo "make bench-capture-test  the equalizer unit bench seen to fail on a weights capture clocked by the read port gate"
	@echo "make bench-gate-assert-test  the RTL assertions seen to fail on each clock gate enable mutant that opens a gate"
	@echo "make unit             the unit testbenches of the equalizer, control units, filter banks and FFTs"
	@echo "make place            synthesis, floorplan and placement"
	@echo "make early            sign-off constraint checks on the placed design"
	@echo "make checks           the project's checks of the layout"
	@echo "make power-estimate   power of the tree stage (POWER_STAGE) with the workload's activity"
	@echo "make handoff          hand-off views of the routed layout under build/handoff"
	@echo "make signoff          the three blocks: netlist checks, base layout, metal revision, its sign-off, the project's checks and the hand-off views"
	@echo "make block-signoff    the base of BLOCK alone, release 1.5's sources: sign-off, checks and hand-off views"
	@echo "make netlist-check    the block's synthesized netlist against its netlist of record"
	@echo "make power-split      split of the sign-off power report by part and by unit"
	@echo "make power-duty       clock and load duties of the SRAM ports and registers over the workload run"

# reference model
model-test:
	python3 -m pytest -q model tests/model

vectors:
	python3 model/generate_vectors.py

# Testbench runs on the delivered sources: rtl/ with the metal revision's patches, which make
# copies into the revision's build folder
BENCH_RTL = $(REVISION_BUILD)/rtl

revision-sources:
	$(MAKE) --no-print-directory metal-eco-sources $(REVISION_ECO)

bench: revision-sources
	python3 scripts/run_bench.py --build $(BUILD)/bench/lanes$(DESIGN_LANES) --jobs $(JOBS) --design $(DESIGN_FILE) \
	    --rtl $(BENCH_RTL)

# The RLS start monitor must fail on a copy of the RTL whose engine makes a thirteenth start in
# each block, built without the RTL assertions as in sign-off's mutant runs
BENCH_TEST_DIR = $(BUILD)/bench/thirteenth_start

# The first_outputs run from zeros must catch the analysis FFT's clock enable with its reset term at 0
# at every seed, while the other runs start from all ones, as in sign-off's mutant runs
FFT_TEST_DIR = $(BUILD)/bench/fft_gate_reset
FFT_TEST_SEEDS = 1 2 3 4 5

# The weights capture register must keep an edge in the cycle after every read. A capture clock cut
# to the read port's own select loses the edge after the last word of each pair and of a stall read.
CAPTURE_TEST_DIR = $(BUILD)/bench/capture_clock

bench-test: revision-sources
	rm -rf $(BENCH_TEST_DIR) && mkdir -p $(BENCH_TEST_DIR)/rtl
	cp $(BENCH_RTL)/*.sv $(BENCH_TEST_DIR)/rtl/
	sed -i "s/start_slot == 2'd2 \&\& start_quarter == 2'd3/start_slot == 2'd2 \&\& 1'b0/" $(BENCH_TEST_DIR)/rtl/rls_engine.sv
	! cmp -s $(BENCH_RTL)/rls_engine.sv $(BENCH_TEST_DIR)/rtl/rls_engine.sv
	set -o pipefail; ! python3 scripts/run_bench.py --build $(BENCH_TEST_DIR) --jobs $(JOBS) --design $(DESIGN_FILE) \
	    --rtl $(BENCH_TEST_DIR)/rtl --no-assertions --only workload | tee $(BENCH_TEST_DIR)/run.log
	grep -F "where no update reads" $(BENCH_TEST_DIR)/test-workload.log
	@echo "bench-test: the RLS start monitor fails on a thirteenth start, as it must"
	rm -rf $(FFT_TEST_DIR) && mkdir -p $(FFT_TEST_DIR)/rtl
	cp $(BENCH_RTL)/*.sv $(FFT_TEST_DIR)/rtl/
	sed -i "s/assign gate_enable = frame_run | ~reset_n;/assign gate_enable = frame_run | 1'b0;/" $(FFT_TEST_DIR)/rtl/analysis_fft.sv
	! cmp -s $(BENCH_RTL)/analysis_fft.sv $(FFT_TEST_DIR)/rtl/analysis_fft.sv
	set -o pipefail; ! python3 scripts/run_bench.py --build $(FFT_TEST_DIR) --jobs $(JOBS) --design $(DESIGN_FILE) \
	    --rtl $(FFT_TEST_DIR)/rtl --no-assertions --only rand+reset+0 --start ones --seeds $(FFT_TEST_SEEDS) \
	    | tee $(FFT_TEST_DIR)/run.log
	grep -q "^0 passed, $(words $(FFT_TEST_SEEDS)) failed" $(FFT_TEST_DIR)/run.log
	test $$(grep -l "output_after.hex beat" $(FFT_TEST_DIR)/*seed-*.log | wc -l) -eq $(words $(FFT_TEST_SEEDS))
	@echo "bench-test: the run from zeros catches the FFT clock enable without its reset term at every seed, as it must"
	rm -rf $(CAPTURE_TEST_DIR) && mkdir -p $(CAPTURE_TEST_DIR)/frame/rtl $(CAPTURE_TEST_DIR)/stall/rtl
	cp $(BENCH_RTL)/*.sv $(CAPTURE_TEST_DIR)/frame/rtl/
	cp $(BENCH_RTL)/*.sv $(CAPTURE_TEST_DIR)/stall/rtl/
	sed -i "s/(gate_enable | stall_read_clock)/((weight_read \&\& gate_enable) || stall_read)/" $(CAPTURE_TEST_DIR)/frame/rtl/equalizer.sv
	sed -i "s/(gate_enable | stall_read_clock)/(gate_enable | stall_read)/" $(CAPTURE_TEST_DIR)/stall/rtl/equalizer.sv
	! cmp -s $(BENCH_RTL)/equalizer.sv $(CAPTURE_TEST_DIR)/frame/rtl/equalizer.sv
	! cmp -s $(BENCH_RTL)/equalizer.sv $(CAPTURE_TEST_DIR)/stall/rtl/equalizer.sv
	set -o pipefail; ! python3 scripts/run_bench.py --build $(CAPTURE_TEST_DIR)/frame --jobs $(JOBS) --design $(DESIGN_FILE) \
	    --rtl $(CAPTURE_TEST_DIR)/frame/rtl --only workload | tee $(CAPTURE_TEST_DIR)/frame/run.log
	grep -q "^0 passed, 1 failed" $(CAPTURE_TEST_DIR)/frame/run.log
	set -o pipefail; ! python3 scripts/run_bench.py --build $(CAPTURE_TEST_DIR)/stall --jobs $(JOBS) --design $(DESIGN_FILE) \
	    --rtl $(CAPTURE_TEST_DIR)/stall/rtl --only stalls | tee $(CAPTURE_TEST_DIR)/stall/run.log
	grep -q "^0 passed, 1 failed" $(CAPTURE_TEST_DIR)/stall/run.log
	@echo "bench-test: the workload and the stall run catch a weights capture clock cut to the read select, as they must"

# The testbench must fail on every clock gate enable mutant of scripts/gate_mutants.py that
# closes a gate wrongly, built without the RTL assertions as in sign-off's mutant runs. The
# mutants that open a gate change only power, so they survive these runs and stay listed.
GATE_TEST_DIR = $(BUILD)/bench/gate_mutants

bench-gate-test:
	rm -rf $(GATE_TEST_DIR) && mkdir -p $(GATE_TEST_DIR)
	set -o pipefail; python3 scripts/gate_mutants.py --build $(GATE_TEST_DIR)/closing --kind closes \
	    --jobs $(JOBS) --design $(DESIGN_FILE) | tee $(GATE_TEST_DIR)/closing.log
	@echo "bench-gate-test: the testbench fails on every mutant that closes a gate, apart from the listed survivors"
	set -o pipefail; python3 scripts/gate_mutants.py --build $(GATE_TEST_DIR)/opening --kind opens \
	    --jobs $(JOBS) --design $(DESIGN_FILE) | tee $(GATE_TEST_DIR)/opening.log
	@echo "bench-gate-test: the mutants that open a gate are listed survivors of the testbench alone"

# Each mutant that opens a gate must fail its own RTL assertion, on a macro clock edge without the
# port select, in a frame hold, or on a bank gate edge without the load
GATE_ASSERT_TEST_DIR = $(BUILD)/bench/gate_assertions

bench-gate-assert-test:
	rm -rf $(GATE_ASSERT_TEST_DIR) && mkdir -p $(GATE_ASSERT_TEST_DIR)
	set -o pipefail; python3 scripts/gate_mutants.py --build $(GATE_ASSERT_TEST_DIR) --kind opens --assertions \
	    --jobs $(JOBS) --design $(DESIGN_FILE) | tee $(GATE_ASSERT_TEST_DIR).log
	@echo "bench-gate-assert-test: the RTL assertions fail on every mutant that opens a gate, apart from the listed survivor"

# The equalizer unit bench must fail on a copy of the RTL whose weights capture register is clocked
# by the read port's gate: the x(m - 1) word of every pair and the last word of every stall read
# are then never captured
UNIT_CAPTURE_TEST_DIR = $(BUILD)/bench/capture_on_port_gate

bench-capture-test:
	rm -rf $(UNIT_CAPTURE_TEST_DIR) && mkdir -p $(UNIT_CAPTURE_TEST_DIR)/rtl
	cp rtl/*.sv $(UNIT_CAPTURE_TEST_DIR)/rtl/
	perl -0pi -e 's/always_ff \@\(posedge \w+\) begin(\s+weight_capture <= weight_read_data;)/always_ff \@(posedge u_mem_weights.u_macro.clk1) begin$$1/' \
	    $(UNIT_CAPTURE_TEST_DIR)/rtl/equalizer.sv
	! cmp -s rtl/equalizer.sv $(UNIT_CAPTURE_TEST_DIR)/rtl/equalizer.sv
	set -o pipefail; ! SUITE=capture RTL=$(UNIT_CAPTURE_TEST_DIR)/rtl BUILD=$(ROOT)/$(UNIT_CAPTURE_TEST_DIR)/unit JOBS=$(JOBS) \
	    bash tb/unit/equalizer/run.sh | tee $(UNIT_CAPTURE_TEST_DIR)/run.log
	grep -q "^0 passed, 6 failed" $(UNIT_CAPTURE_TEST_DIR)/run.log
	grep -m1 -F "not captured" $(UNIT_CAPTURE_TEST_DIR)/unit/equalizer_4_reads.log
	grep -m1 -E "stall read [0-9]+ of slot [0-3], word 31:" $(UNIT_CAPTURE_TEST_DIR)/unit/equalizer_2_stall_reads.log
	@echo "bench-capture-test: the equalizer bench fails on a capture register clocked by the read port gate, as it must"

# Unit testbenches. The four suites are independent, so make -j runs them side by side.
# SEEDS sets the control benches' seeds (10 unless given).
unit: unit-equalizer unit-control unit-banks unit-fft

unit-equalizer:
	JOBS=$(JOBS) BUILD=$(ROOT)/$(BUILD)/unit/equalizer bash tb/unit/equalizer/run.sh

unit-control:
	JOBS=$(JOBS) BUILD=$(ROOT)/$(BUILD)/unit/control bash tb/unit/control/run.sh

unit-banks:
	JOBS=$(JOBS) BUILD=$(ROOT)/$(BUILD)/unit/banks bash tb/unit/banks/run.sh

unit-fft:
	$(MAKE) -C tb/unit/fft test BUILD=$(ROOT)/$(BUILD)/unit/fft JOBS=$(JOBS)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module subband_equalizer $(addprefix -D,$(DESIGN_DEFINES)) tb/lint.vlt $(RTL) tb/models/*.v

# sign-off groups that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)-function

# whole sign-off on the routed layout, then the project's own checks and the hand-off views
# A release run adds SIGNOFF_OPTIONS=--release and names itself in HANDOFF_RUN
SIGNOFF_OPTIONS ?=

# Each block in its own build folder; make -j 3 signoff runs them side by side. Each block's
# synthesized netlist is held to its netlist of record first, and its routed DEF to its DEF of
# record last.
SIGNOFF_BLOCKS = subband_equalizer subband_equalizer_four_lane subband_equalizer_compact

signoff: $(SIGNOFF_BLOCKS:%=signoff-%)

# Each block's base first: its netlist and routed DEF against their checksums of record. The base
# holds the stall readback faults, which the locked stall_two case catches, so only its metal
# revision is signed off: the stage, its sign-off, the project's checks and the hand-off views.
signoff-%:
	$(MAKE) netlist-check netlist-test BLOCK=$*
	$(MAKE) gds BLOCK=$*
	$(MAKE) record-def-check record-def-test BLOCK=$*
	$(MAKE) revision BLOCK=$*
	$(MAKE) revision-signoff BLOCK=$*

# At most SIGNOFF_SLOTS whole sign-off runs at a time, each holding a lock file while it runs.
# Three side by side need more than this machine's 47 GB: in run 60 the kernel's out-of-memory
# killer ended one. The layouts, checks and hand-off views still run side by side. The bases'
# and the revisions' runs share the slots.
SIGNOFF_SLOTS ?= 2
SIGNOFF_JOBS ?= 8
SIGNOFF_LOCKS = $(addprefix build/signoff/slot,$(addsuffix .lock,$(shell seq 1 $(SIGNOFF_SLOTS))))
SLOT_BUSY = 75

# One whole sign-off run in a free slot: $(1) its configuration, $(2) its label
define signoff_in_slot
	@mkdir -p build/signoff
	@while :; do \
	    for lock in $(SIGNOFF_LOCKS); do \
	        flock -n -E $(SLOT_BUSY) $$lock sh -c 'echo "signoff: $(2) in $$0"; signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)' $$lock; \
	        status=$$?; \
	        [ $$status -eq $(SLOT_BUSY) ] || exit $$status; \
	    done; \
	    sleep 20; \
	done
endef

base-signoff: gds
	$(call signoff_in_slot,$(SIGNOFF_CONFIG),$(BLOCK))
	$(MAKE) checks

# The base's sign-off, checks and hand-off views, as a block was signed off before its revision.
# The hand-off check and its failing tests write the same session logs, so they run one after
# the other: side by side under make -j, a test's session overwrote the check's in run 83.
block-signoff: base-signoff
	$(MAKE) handoff
	$(MAKE) handoff-test

# DEFs of record, by SHA-256: each block's routed DEF with its spares, as built at release 1.5's
# commit and rebuilt by its release run
RECORD_DEF_SHA256_subband_equalizer = da11e172aa934d4adc183065a883da6eeea1ddabe46fbd7427e3f7a3c28cdccd
RECORD_DEF_SHA256_subband_equalizer_four_lane = 4ba6330d28f77806a817cf48f11ebf796b9b6d50c7ead366d19ea9c7f42b7b29
RECORD_DEF_SHA256_subband_equalizer_compact = 06594a9cdc791bda7c7167f889031772e24bafc1923e909936ba9bb551050688
RECORD_DEF_SHA256 ?= $(RECORD_DEF_SHA256_$(BLOCK))
RECORD_DEF_RELEASE = release 1.5
RECORD_DEF ?= $(FINAL_DEF)

record-def-check: $(RECORD_DEF)
	@test -n "$(RECORD_DEF_SHA256)" || { echo "record-def-check: FAIL $(BLOCK) has no DEF of record"; exit 1; }
	@sum=$$(sha256sum $(RECORD_DEF) | cut -c1-64); \
	    if [ "$$sum" = "$(RECORD_DEF_SHA256)" ]; then echo "record-def-check: $(RECORD_DEF) equals $(RECORD_DEF_RELEASE)'s routed DEF"; \
	    else echo "record-def-check: FAIL $(RECORD_DEF) differs from $(RECORD_DEF_RELEASE)'s routed DEF ($$sum)"; exit 1; fi

# The DEF check must fail on a routed DEF with one byte changed, and on a block without a
# checksum of record
RECORD_DEF_TEST_DIR = $(BUILD)/record_def_test

record-def-test: $(FINAL_DEF)
	rm -rf $(RECORD_DEF_TEST_DIR) && mkdir -p $(RECORD_DEF_TEST_DIR)
	sed '0,/^DESIGN /s/^DESIGN .*/&\n# changed/' $(FINAL_DEF) > $(RECORD_DEF_TEST_DIR)/changed.def
	$(MUST_FAIL) $(RECORD_DEF_TEST_DIR)/changed.log "record-def-check: FAIL" \
	    $(MAKE) --no-print-directory record-def-check BLOCK=$(BLOCK) RECORD_DEF=$(RECORD_DEF_TEST_DIR)/changed.def
	$(MUST_FAIL) $(RECORD_DEF_TEST_DIR)/no_record.log "record-def-check: FAIL $(BLOCK) has no DEF of record" \
	    $(MAKE) --no-print-directory record-def-check BLOCK=$(BLOCK) RECORD_DEF=$(FINAL_DEF) RECORD_DEF_SHA256=
	@echo "record-def-test: the DEF check fails on a changed DEF and on a block without a DEF of record, as it must"

# Synthesized netlists of record, by SHA-256: spare cells are added in the layout, so each
# block's netlist stays release 1.4's. The design of record and the compact block share one.
NETLIST_SHA256_subband_equalizer = bff12984f98575fe6a2064915c05a331017675584203b02fff459ff52c32c6f3
NETLIST_SHA256_subband_equalizer_compact = bff12984f98575fe6a2064915c05a331017675584203b02fff459ff52c32c6f3
NETLIST_SHA256_subband_equalizer_four_lane = a77b7ce26cc7b220319e6162741fc0be991961617a25ff0ca1ae117a1747d0bc
NETLIST_SHA256 = $(NETLIST_SHA256_$(BLOCK))
NETLIST_RELEASE = release 1.4
RECORD_NETLIST ?= $(SYNTH_NETLIST)

netlist-check: $(RECORD_NETLIST)
	@test -n "$(NETLIST_SHA256)" || { echo "netlist-check: FAIL $(BLOCK) has no netlist of record"; exit 1; }
	@sum=$$(sha256sum $(RECORD_NETLIST) | cut -c1-64); \
	    if [ "$$sum" = "$(NETLIST_SHA256)" ]; then echo "netlist-check: $(RECORD_NETLIST) equals $(NETLIST_RELEASE)'s synthesized netlist of $(BLOCK)"; \
	    else echo "netlist-check: FAIL $(RECORD_NETLIST) differs from $(NETLIST_RELEASE)'s synthesized netlist of $(BLOCK) ($$sum)"; exit 1; fi

# The netlist check must fail on the block's netlist with one line added
NETLIST_TEST_DIR = $(BUILD)/netlist_test

netlist-test: $(SYNTH_NETLIST)
	rm -rf $(NETLIST_TEST_DIR) && mkdir -p $(NETLIST_TEST_DIR)
	sed '0,/^module /s/^module .*/\/\/ changed\n&/' $(SYNTH_NETLIST) > $(NETLIST_TEST_DIR)/changed.v
	$(MUST_FAIL) $(NETLIST_TEST_DIR)/changed.log "netlist-check: FAIL" \
	    $(MAKE) --no-print-directory netlist-check BLOCK=$(BLOCK) RECORD_NETLIST=$(NETLIST_TEST_DIR)/changed.v
	@echo "netlist-test: the netlist check fails on a changed netlist of $(BLOCK), as it must"

# A four-lane build whose make LANES is 2 must stop in synthesis, and so must a netlist built
# without the four-lane define
LANES_TEST_DIR = build/four_lane/lanes_test

synth-lanes-test:
	rm -rf $(LANES_TEST_DIR) && mkdir -p $(LANES_TEST_DIR)
	$(MUST_FAIL) $(LANES_TEST_DIR)/make_lanes.log "lanes: FAIL the netlist was built at LANES = 4, not at the design file's 4 and the build's 2" \
	    $(MAKE) --no-print-directory synth BLOCK=subband_equalizer_four_lane LANES=2 BUILD=$(LANES_TEST_DIR)
	test ! -e $(LANES_TEST_DIR)/flow/synth/subband_equalizer.v
	$(MAKE) --no-print-directory synth BLOCK=subband_equalizer
	$(MUST_FAIL) $(LANES_TEST_DIR)/no_define.log "lanes: FAIL the netlist was built at LANES = 2, not at the design file's 4" \
	    python3 flow/netlist_lanes.py --netlist build/flow/synth/subband_equalizer.v --define 4 --expected 4
	@echo "synth-lanes-test: synthesis stops on a lane count that differs from the design file's define, as it must"

# The compact block's bench, coverage and mutants stand for the design of record's only while its
# design file holds the same sources, defines and bench
DESIGN_SAME = python3 scripts/design_files.py same
DESIGN_SAME_TEST_DIR = build/compact/design_same_test

design-same:
	$(DESIGN_SAME) design.json designs/subband_equalizer_compact.json

# The comparison must fail on a design file with one bench run left out and on one with a define
design-same-test:
	rm -rf $(DESIGN_SAME_TEST_DIR) && mkdir -p $(DESIGN_SAME_TEST_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"].pop(); json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	    designs/subband_equalizer_compact.json $(DESIGN_SAME_TEST_DIR)/run_dropped.json
	$(MUST_FAIL) $(DESIGN_SAME_TEST_DIR)/run_dropped.log "DIFF bench runs" \
	    $(DESIGN_SAME) design.json $(abspath $(DESIGN_SAME_TEST_DIR))/run_dropped.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["defines"] = ["EQUALIZER_LANES=2"]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	    designs/subband_equalizer_compact.json $(DESIGN_SAME_TEST_DIR)/define_added.json
	$(MUST_FAIL) $(DESIGN_SAME_TEST_DIR)/define_added.log "DIFF defines" \
	    $(DESIGN_SAME) design.json $(abspath $(DESIGN_SAME_TEST_DIR))/define_added.json
	@echo "design-same-test: the comparison fails on a changed design file, as it must"

# Where the FFT buffers' transpose multiplexers stand, and the final global routes' congested
# gcell edges near them; the router writes no congestion report when it finds none
GROUTE_CONGESTION = $(FLOW_DIR)/groute/congestion.rpt

transpose-report: $(FLOW_DIR)/groute/groute.odb
	python3 scripts/transpose_muxes.py --def $(FLOW_DIR)/groute/groute.def --macro-lef $(MACRO_LEF) \
	    $(if $(wildcard $(GROUTE_CONGESTION)),--congestion $(GROUTE_CONGESTION))

# supply feed points of the block's sign-off configuration, from the routed DEF
feed-points: $(FINAL_DEF)
	python3 scripts/feed_points.py --def $(FINAL_DEF) --out $(FEED_POINTS)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)-early

# Floorplan and scan targets of the placed design, with the block's settings
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --macro-lef $(MACRO_LEF)

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF) --scan-def $(FLOW_DIR)/scan/scan.def

# The same on the routed layout, without its fill cells
check-floorplan-routed: $(FINAL_DEF)
	$(FLOORPLAN_CHECK) --def $(FINAL_DEF) --routed

# A block with settings of its own must fail the check when judged with the shared settings,
# which hold the frozen outline
FLOORPLAN_TEST_DIR = $(BUILD)/floorplan_test

floorplan-settings-test: $(PLACED_DEF)
	@test -n "$(BLOCK_SETTINGS)" || { echo "floorplan-settings-test: FAIL $(BLOCK) has no settings of its own"; exit 1; }
	rm -rf $(FLOORPLAN_TEST_DIR) && mkdir -p $(FLOORPLAN_TEST_DIR)
	$(MUST_FAIL) $(FLOORPLAN_TEST_DIR)/shared_settings.log "check: FAILED" \
	    env FLOW_BLOCK_SETTINGS= $(FLOORPLAN_CHECK) --def $(PLACED_DEF) --scan-def $(FLOW_DIR)/scan/scan.def
	@echo "floorplan-settings-test: the check fails on $(BLOCK) with the shared settings, as it must"

# Rehearsal of the metal-only change on the design of record's routed database: a change that
# is not released, its sign-off with the frozen base layers, and the project's checks of the
# patched layout
REHEARSAL = BLOCK=subband_equalizer ECO_PATCH=eco/rehearsal/rtl.patch ECO_BUILD=build/rehearsal
REHEARSAL_LAYOUT = FINAL_DEF=build/rehearsal/metal/subband_equalizer.def FINAL_DB=build/rehearsal/metal/metal_eco.odb \
    FINAL_NETLIST=build/rehearsal/metal/subband_equalizer.v CHECKS_DIR=build/rehearsal/checks

rehearsal:
	$(MAKE) metal-eco metal-eco-stop-test $(REHEARSAL)

rehearsal-signoff: rehearsal
	signoff run signoff/subband_equalizer_rehearsal.toml -j 8 $(SIGNOFF_OPTIONS)
	$(MAKE) check-rules check-clock-tree check-scan-routed check-floorplan-routed BLOCK=subband_equalizer $(REHEARSAL_LAYOUT)
	$(MAKE) rehearsal-spares

# Spares that the rehearsal used and how far the nets that they read run. The reach limits hold
# for the base layout, so the table of the patched one is not judged.
rehearsal-spares:
	$(SPARES_CHECK) --def build/rehearsal/metal/subband_equalizer.def --reads --unjudged \
	    --report build/rehearsal/checks/spares.txt
	$(SPARE_PICTURE) --def build/rehearsal/metal/subband_equalizer.def --out build/rehearsal/checks/spares.png

# Metal revision of release 1.7: the channel hold and the stall readback mend, the same patches on
# each block's routed database of record, in a build folder of its own beside the base's
REVISION_PATCH = eco/channel_hold/rtl.patch eco/stall_readback/rtl.patch
REVISION_BUILD = $(BUILD)/revision
REVISION_NAME = $(BLOCK)_revision
REVISION_CONFIG = signoff/$(REVISION_NAME).toml
REVISION_OUT = build/signoff/$(REVISION_NAME)
REVISION_METAL = $(REVISION_BUILD)/metal
REVISION_CHECKS = $(REVISION_BUILD)/checks
REVISION_ECO = ECO_PATCH="$(REVISION_PATCH)" ECO_BUILD=$(REVISION_BUILD)
REVISION_LAYOUT = FINAL_DEF=$(REVISION_METAL)/$(TOP).def FINAL_DB=$(REVISION_METAL)/metal_eco.odb \
    FINAL_NETLIST=$(REVISION_METAL)/$(TOP).v CLOCK_TREE_DB=$(REVISION_METAL)/metal_eco.odb \
    FOUR_STATE_NETLIST=$(REVISION_METAL)/$(TOP).v CHECKS_DIR=$(REVISION_CHECKS) IR_DIR=$(REVISION_OUT)/ir

.PHONY: revision-sources revision revision-signoff revision-checks revision-spares revision-bench-netlist revision-handoff revision-def-check base-signoff

# The stage's own failing tests run with each revision: the stop on an added cell on the patched
# database, the stop on a retired gate of record, and, on the design of record, hold mending
# acting on the rehearsal change
REVISION_STAGE_TESTS = metal-eco-gate-test $(if $(filter subband_equalizer,$(BLOCK)),metal-eco-hold-test)

revision:
	$(MAKE) metal-eco metal-eco-stop-test $(REVISION_ECO)
	$(MAKE) $(REVISION_STAGE_TESTS)

revision-signoff:
	$(MAKE) metal-eco $(REVISION_ECO)
	$(call signoff_in_slot,$(REVISION_CONFIG),$(REVISION_NAME))
	$(MAKE) revision-checks
	$(MAKE) revision-handoff
	$(MAKE) revision-def-check

# The project's checks on the patched database and netlist
revision-checks:
	$(MAKE) check-rules check-clock-tree check-scan-routed check-floorplan-routed check-four-state-netlist \
	    check-current-density $(REVISION_LAYOUT)
	$(MAKE) revision-spares revision-bench-netlist

# Spares that the change used and the reach left. The reach limits hold for the base layout, since
# each used spare leaves a hole, so the table of the revision is not judged.
revision-spares:
	@mkdir -p $(REVISION_CHECKS)
	$(SPARES_CHECK) --def $(REVISION_METAL)/$(TOP).def --reads --unjudged --report $(REVISION_CHECKS)/spares.txt
	$(SPARE_PICTURE) --def $(REVISION_METAL)/$(TOP).def --out $(REVISION_CHECKS)/spares.png

# The changes' testbenches on the netlist written from the patched database
revision-bench-netlist:
	CHANNEL_HOLD_BUILD=$(ROOT)/$(REVISION_CHECKS)/bench JOBS=$(JOBS) \
	    bash eco/channel_hold/run_test.sh --netlist $(REVISION_METAL)/$(TOP).v --design $(DESIGN_FILE)
	STALL_READBACK_BUILD=$(ROOT)/$(REVISION_CHECKS)/stall_bench JOBS=$(JOBS) \
	    bash eco/stall_readback/run_test.sh --netlist $(REVISION_METAL)/$(TOP).v --design $(DESIGN_FILE)

# Hand-off views of the revision under the block's cell name, with the spares that the change
# used and the masks that change against the base's GDS. The check and its failing tests run
# one after the other, as the base's do.
REVISION_HANDOFF = HANDOFF_REVISION_BUILD=$(REVISION_BUILD) HANDOFF_SIGNOFF=$(REVISION_OUT) \
    HANDOFF_REVISION="metal revision 2 of the release 1.5 base, changes channel hold and stall readback"

revision-handoff:
	$(MAKE) handoff $(REVISION_HANDOFF)
	$(MAKE) handoff-test $(REVISION_HANDOFF)
	$(MAKE) gds-masks-test MASKS_GDS=$(REVISION_METAL)/$(TOP).gds MASKS_DIR=$(REVISION_BUILD)/masks

# Revision DEFs of record, by SHA-256: each block's metal revision of release 1.7 as the stage
# built it in run 108
REVISION_DEF_SHA256_subband_equalizer = 0433264ae0328729aeef18c9a7b0a68bae01472869a043a55877026311b49483
REVISION_DEF_SHA256_subband_equalizer_four_lane = 66448bd7f0be75fe540e29b7d84791276b66e380ed9620e47309f8482dd8a324
REVISION_DEF_SHA256_subband_equalizer_compact = a3ced63787c6de54ef2cc1055b43c839369719ad17088203968e26dc3748ae84
REVISION_DEF_SHA256 ?= $(REVISION_DEF_SHA256_$(BLOCK))

revision-def-check:
	$(MAKE) --no-print-directory record-def-check RECORD_DEF=$(REVISION_METAL)/$(TOP).def \
	    RECORD_DEF_SHA256=$(REVISION_DEF_SHA256) RECORD_DEF_RELEASE="release 1.7"

ci:
	bash scripts/ci.sh

print-placed-def:
	@echo $(PLACED_DEF)

clean:
	rm -rf $(BUILD)/*
