# Readback ECO checks, views and sign-off

# ECO layout, as the ECO flow writes it
ECO_SYNTH_NETLIST ?= $(ECO_DIR)/synth/$(TOP).v
ECO_FINAL_DEF ?= $(ECO_DIR)/final/$(TOP).def
ECO_FINAL_NETLIST ?= $(ECO_DIR)/final/$(TOP).v
ECO_FINAL_GDS ?= $(ECO_DIR)/final/$(TOP).gds
ECO_FINAL_ODB ?= $(ECO_DIR)/final/final.odb
ECO_CHECKS_DIR = $(ECO_DIR)/checks

# Sign-off run of the ECO configuration, in the folder that its name gives
ECO_SIGNOFF_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_SIGNOFF_NAME ?= $(or $(shell sed -n '1,/^\[/s/^name *= *"\([^"]*\)".*/\1/p' $(ECO_SIGNOFF_CONFIG) 2>/dev/null),$(basename $(notdir $(ECO_SIGNOFF_CONFIG))))
ECO_SIGNOFF_DIR = $(BUILD)/signoff/$(ECO_SIGNOFF_NAME)

.PHONY: eco-checks eco-check-rules eco-check-clock-tree eco-check-floorplan eco-check-scan eco-check-four-state \
        eco-check-four-state-rtl eco-check-four-state-netlist eco-check-ir-drop eco-check-current-density \
        eco-check-rls-update eco-checks-test eco-handoff eco-handoff-test eco-signoff

eco-checks: eco-check-rules eco-check-clock-tree eco-check-floorplan eco-check-scan eco-check-four-state \
    eco-check-ir-drop eco-check-current-density eco-check-rls-update

# Product rules and npc pairs on the routed ECO layout
eco-check-rules: $(ECO_FINAL_DEF) | $(MACRO_LIB)
	@mkdir -p $(ECO_CHECKS_DIR)/rules
	$(RULES) --def $(ECO_FINAL_DEF) --report $(ECO_CHECKS_DIR)/rules/final.txt
	$(NPC_PAIRS_CHECK) $(ECO_FINAL_DEF)

# Skew and insertion delay of clk_core at three corners, with the weights memory's read clock
# and its capture registers, which the ECO gates on their own, reported as a branch
ECO_CLOCK_BRANCH ?= *.u_mem_weights.u_macro/clk1 u_equalizer.weight_capture*/CLK

eco-check-clock-tree: $(ECO_FINAL_ODB) | $(MACRO_LIB)
	$(CLOCK_TREE_CHECK) --db $(ECO_FINAL_ODB) --build $(ECO_CHECKS_DIR)/clock $(ECO_CLOCK_BRANCH:%=--branch '%')

# Outline, macros, keep-outs, pins, chains and utilization of the routed layout
eco-check-floorplan: $(ECO_FINAL_DEF) | $(MACRO_LIB)
	python3 scripts/check_floorplan.py --def $(ECO_FINAL_DEF) --routed

# Scan shift through the chains that the ECO layout holds, traced from its DEF and listed
# against release 1.0's stitching. Where the ECO flow writes a stitching report of its own
# (ECO_CHAINS), the layout must also hold exactly those chains.
ECO_FOUND_CHAINS = $(ECO_CHECKS_DIR)/scan/chains.txt

$(ECO_FOUND_CHAINS): $(ECO_FINAL_DEF) $(STITCH_REPORT) scripts/scan_chains.py flow/settings/scan.tcl | $(MACRO_LIB)
	@mkdir -p $(dir $@)
	$(SCAN_CHAINS) --def $(ECO_FINAL_DEF) --sdc constraints/shift.sdc --found $@ --reference $(STITCH_REPORT) \
	    > $(ECO_CHECKS_DIR)/scan/chains.log 2>&1 || { grep "^scan:" $(ECO_CHECKS_DIR)/scan/chains.log; rm -f $@; exit 1; }
	grep "^scan:" $(ECO_CHECKS_DIR)/scan/chains.log

eco-check-scan: $(ECO_FOUND_CHAINS) $(ECO_FINAL_NETLIST)
ifneq ($(ECO_CHAINS),)
	$(SCAN_CHAINS) --def $(ECO_FINAL_DEF) --sdc constraints/shift.sdc --chains $(ECO_CHAINS) \
	    > $(ECO_CHECKS_DIR)/scan/stitching.log 2>&1 || { grep "^scan:" $(ECO_CHECKS_DIR)/scan/stitching.log; exit 1; }
	@echo "scan: the chains of $(ECO_FINAL_DEF) are those of $(ECO_CHAINS)"
endif
	$(SCAN_SHIFT_CHECK) --netlist $(ECO_FINAL_NETLIST) --chains $(ECO_FOUND_CHAINS) --build $(ECO_CHECKS_DIR)/scan/routed

# No unknown control output after reset, in four states, on the patched RTL and on the ECO
# netlist. The netlist has no parameters, so its harness is the patched bench with the lane
# count taken off the instance.
ECO_FOUR_STATE_DIR = $(ECO_CHECKS_DIR)/four_state
ECO_FOUR_STATE_BENCH = $(ECO_SRC)/tb/four_state/four_state_tb.sv
ECO_NETLIST_HARNESS = $(ECO_FOUR_STATE_DIR)/netlist/four_state_netlist_tb.sv
ECO_FOUR_STATE_FILES = { python3 scripts/design_files.py rtl $(ECO_DESIGN) | tr ' ' '\n'; ls $(ECO_SRC)/tb/models/*.v; \
    echo $(ECO_FOUR_STATE_BENCH); }

eco-check-four-state: eco-check-four-state-rtl eco-check-four-state-netlist

eco-check-four-state-rtl: $(ECO_DESIGN)
	@mkdir -p $(ECO_FOUR_STATE_DIR)/rtl
	$(ECO_FOUR_STATE_FILES) > $(ECO_FOUR_STATE_DIR)/rtl/files.f
	$(call four_state_sim,$(ECO_FOUR_STATE_DIR)/rtl/files.f,four_state_tb,$(ECO_FOUR_STATE_DIR)/rtl/run.log,)

$(ECO_NETLIST_HARNESS): $(ECO_DESIGN)
	@mkdir -p $(dir $@)
	perl -0pe 's/\b$(TOP) #\(\s*\.LANES \(LANES\)\s*\) dut\b/$(TOP) dut/' $(ECO_FOUR_STATE_BENCH) > $@
	! cmp -s $(ECO_FOUR_STATE_BENCH) $@ || { echo "four-state: no parameter taken off the instance in $@"; rm -f $@; exit 1; }

eco-check-four-state-netlist: $(ECO_NETLIST_HARNESS) $(ECO_FINAL_NETLIST)
	python3 scripts/simulation_netlist.py --netlist $(ECO_FINAL_NETLIST) --out $(ECO_FOUR_STATE_DIR)/netlist \
	    --models $(ECO_SRC)/tb/models/*.v --bench $(ECO_NETLIST_HARNESS)
	$(call four_state_netlist_sim,$(ECO_FOUR_STATE_DIR)/netlist/files.f,four_state_tb,$(ECO_FOUR_STATE_DIR)/netlist/run.log,)

# Static IR drop from the ECO sign-off run, which must have judged this DEF with the feed
# points of signoff/feed_points.toml
eco-check-ir-drop: $(ECO_FINAL_DEF)
	python3 scripts/check_ir_drop.py --run $(ECO_SIGNOFF_DIR) --def $(ECO_FINAL_DEF)

# Current density in the ECO sign-off run's grid, once the IR check has shown that the run
# judged this layout
ECO_IR_DIR = $(ECO_SIGNOFF_DIR)/ir

eco-check-current-density: $(ECO_FINAL_DEF) eco-check-ir-drop
	@mkdir -p $(ECO_CHECKS_DIR)/current
	$(CURRENT_DENSITY) --def $(ECO_FINAL_DEF) --ir $(ECO_IR_DIR) --report $(ECO_CHECKS_DIR)/current/report.txt

# RLS update latency: every testbench run of the patched copy, with the RTL's assertion and
# the RLS start monitor
ECO_BENCH_DIR = $(ECO_DIR)/bench/lanes$(LANES)

$(ECO_BENCH_DIR)/run.log: $(ECO_DESIGN)
	@mkdir -p $(ECO_BENCH_DIR)
	set -o pipefail; python3 scripts/run_bench.py --design $(ECO_DESIGN) --build $(ECO_BENCH_DIR) --jobs $(JOBS) \
	    --lanes $(LANES) | tee $@ || { rm -f $@; exit 1; }

eco-check-rls-update: $(ECO_BENCH_DIR)/run.log
	python3 scripts/check_rls_update.py --design $(ECO_DESIGN) --logs $(ECO_BENCH_DIR)

# The new checks and modes must fail on bad inputs: a branch that no sink matches, fill cells
# counted as decap, a layout whose chains are not stitched, a netlist with a flop that has no
# scan, the four-state netlist run without reset, a missing sign-off run, a drop over the limit
# and a moved feed point, a latency limit below the measured one and a run whose latency
# assertion fired
ECO_TEST_DIR = $(ECO_CHECKS_DIR)/test

eco-checks-test: $(ECO_FINAL_ODB) $(ECO_FOUND_CHAINS) $(ECO_NETLIST_HARNESS) $(ECO_BENCH_DIR)/run.log | $(MACRO_LIB)
	@mkdir -p $(ECO_TEST_DIR)/empty $(ECO_TEST_DIR)/ir_raised/ir $(ECO_TEST_DIR)/bench
	$(MUST_FAIL) $(ECO_TEST_DIR)/branch.log "no sink of clk_core matches the branch *.u_no_such_memory/clk1" \
	    $(CLOCK_TREE_CHECK) --db $(ECO_FINAL_ODB) --build $(ECO_TEST_DIR)/clock --branch '*.u_no_such_memory/clk1'
	sed 's/ sky130_fd_sc_hd__fill_8 / sky130_fd_sc_hd__decap_8 /' $(ECO_FINAL_DEF) > $(ECO_TEST_DIR)/decap.def
	$(MUST_FAIL) $(ECO_TEST_DIR)/decap.log "FAIL utilization" \
	    python3 scripts/check_floorplan.py --def $(ECO_TEST_DIR)/decap.def --routed
	$(MUST_FAIL) $(ECO_TEST_DIR)/unstitched.log "chain 0 continues from scan_in[0] to 0 scan inputs or ports" \
	    $(SCAN_CHAINS) --def $(FLOW_DIR)/global/global.def --sdc constraints/shift.sdc --found $(ECO_TEST_DIR)/chains.txt
	python3 tests/checks/break_scan_chain.py --netlist $(ECO_FINAL_NETLIST) --chains $(ECO_FOUND_CHAINS) --chain 3 \
	    --out $(ECO_TEST_DIR)/broken_netlist.v
	$(MUST_FAIL) $(ECO_TEST_DIR)/scan.log "1 of 8 chains missed their length" \
	    $(SCAN_SHIFT_CHECK) --netlist $(ECO_TEST_DIR)/broken_netlist.v --chains $(ECO_FOUND_CHAINS) --build $(ECO_TEST_DIR)/scan
	sed '0,/^ *sky130_fd_sc_hd__sdfxtp_1 /s//  sky130_fd_sc_hd__dfxtp_1 /' $(ECO_FINAL_NETLIST) > $(ECO_TEST_DIR)/plain_flop.v
	$(MUST_FAIL) $(ECO_TEST_DIR)/plain_flop.log "the netlist holds 1 flops without scan" \
	    $(SCAN_SHIFT_CHECK) --netlist $(ECO_TEST_DIR)/plain_flop.v --chains $(ECO_FOUND_CHAINS) --build $(ECO_TEST_DIR)/plain
	python3 scripts/simulation_netlist.py --netlist $(ECO_FINAL_NETLIST) --out $(ECO_TEST_DIR)/four_state \
	    --models $(ECO_SRC)/tb/models/*.v --bench $(ECO_NETLIST_HARNESS)
	! { $(call four_state_netlist_sim,$(ECO_TEST_DIR)/four_state/files.f,four_state_tb,$(ECO_TEST_DIR)/four_state.log,+no_reset); }
	grep -F "unknown control outputs after reset" $(ECO_TEST_DIR)/four_state.log
	$(MUST_FAIL) $(ECO_TEST_DIR)/no_run.log "no readable sign-off report" \
	    python3 scripts/check_ir_drop.py --run $(ECO_TEST_DIR)/empty --def $(ECO_FINAL_DEF)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = 3.5; json.dump(report, open(sys.argv[2], "w"))' \
	    $(ECO_SIGNOFF_DIR)/report.json $(ECO_TEST_DIR)/ir_raised/report.json
	ln -sf $(abspath $(ECO_IR_DIR))/*.tcl $(ECO_TEST_DIR)/ir_raised/ir/
	$(MUST_FAIL) $(ECO_TEST_DIR)/ir_raised.log "FAIL worst drop 3.500% against 3.0%" \
	    python3 scripts/check_ir_drop.py --run $(ECO_TEST_DIR)/ir_raised --def $(ECO_FINAL_DEF)
	awk '/^    \["met5",/ && !moved { sub(/, [0-9.]+\]/, ", 12.34]"); moved = 1 } { print }' signoff/feed_points.toml \
	    > $(ECO_TEST_DIR)/moved_feed_points.toml
	$(MUST_FAIL) $(ECO_TEST_DIR)/moved.log "1 of the 122 in $(ECO_TEST_DIR)/moved_feed_points.toml missing" \
	    python3 scripts/check_ir_drop.py --run $(ECO_SIGNOFF_DIR) --def $(ECO_FINAL_DEF) \
	    --feed-points $(ECO_TEST_DIR)/moved_feed_points.toml
	$(MUST_FAIL) $(ECO_TEST_DIR)/rls_limit.log "rls: FAIL longest covariance read to write-back" \
	    python3 scripts/check_rls_update.py --design $(ECO_DESIGN) --logs $(ECO_BENCH_DIR) --limit 30
	cp $(ECO_BENCH_DIR)/*.log $(ECO_TEST_DIR)/bench/
	sed -i '1i %Error: rls_engine: write-back 37 cycles after the covariance read' $(ECO_TEST_DIR)/bench/test-workload.log
	$(MUST_FAIL) $(ECO_TEST_DIR)/rls_assertion.log "the RTL's assertion fired" \
	    python3 scripts/check_rls_update.py --design $(ECO_DESIGN) --logs $(ECO_TEST_DIR)/bench
	@echo "eco-checks-test: every new check failed on its bad input, as it must"

# Hand-off views of the ECO layout under build/readback/handoff, built and tested by the same
# rules as release 1.0's with the ECO layout as their source. The scan description is held to
# the ECO's own stitching report, or to the chains traced in its DEF where it has none.
ECO_HANDOFF_CHAINS = $(or $(ECO_CHAINS),$(ECO_FOUND_CHAINS))
ECO_HANDOFF = $(MAKE) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_SOURCE_DB=$(ECO_FINAL_ODB) \
    HANDOFF_SOURCE_DEF=$(ECO_FINAL_DEF) HANDOFF_SOURCE_GDS=$(ECO_FINAL_GDS) HANDOFF_CHAINS=$(ECO_HANDOFF_CHAINS) \
    HANDOFF_LAYOUT="readback ECO of release 1.1 from $(ECO_DIR)/final"

eco-handoff: $(ECO_FINAL_ODB) $(ECO_FINAL_GDS) $(ECO_FOUND_CHAINS)
	$(ECO_HANDOFF) handoff

eco-handoff-test: $(ECO_FINAL_ODB) $(ECO_FINAL_GDS) $(ECO_FOUND_CHAINS)
	$(ECO_HANDOFF) handoff-test

# Whole sign-off of the ECO layout, then its checks and its views
eco-signoff: $(ECO_FINAL_GDS)
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_OPTIONS)
	$(MAKE) eco-checks
	$(MAKE) eco-handoff eco-handoff-test
