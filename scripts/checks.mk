# Project checks of the layout and the netlists

include tools/four_state.mk

CHECKS_DIR = $(BUILD)/checks
FINAL_DB = $(FLOW_DIR)/final/final.odb
FINAL_DEF ?= $(FLOW_DIR)/final/$(TOP).def
FINAL_NETLIST ?= $(FLOW_DIR)/final/$(TOP).v
STITCH_REPORT = $(FLOW_DIR)/stitch/chains.txt
$(STITCH_REPORT): $(FLOW_DIR)/stitch/stitch.odb ;
LAYOUT_PYTHON = openroad -python -exit

.PHONY: checks check-rls check-rules check-rules-placed check-clock-tree check-scan check-scan-routed \
        check-four-state check-four-state-netlist check-current-density check-spares check-spares-routed checks-test checks-test-scan \
        checks-test-current-density spares-test

checks: check-rules check-clock-tree check-scan check-scan-routed check-four-state check-current-density check-rls check-floorplan-routed \
        check-spares-routed

# RLS update latency over every testbench run of the block, with the RTL's assertions and the
# start monitor, which holds the starts to the lane count's offsets
RLS_DIR = $(CHECKS_DIR)/rls

check-rls:
	rm -rf $(RLS_DIR) && mkdir -p $(RLS_DIR)
	set -o pipefail; python3 scripts/run_bench.py --build $(RLS_DIR) --jobs $(JOBS) --design $(DESIGN_FILE) | tee $(RLS_DIR)/run.log
	python3 scripts/check_rls_update.py --design $(DESIGN_FILE) --logs $(RLS_DIR)

# Product rules on the routed and filled layout. The placed layout has no wires to judge, so
# its run fails and says which rules it could not judge.
RULES = $(LAYOUT_PYTHON) scripts/check_rules.py --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
    --macro-lef $(MACRO_LEF) --lib $(SLOW_LIB)

check-rules: $(FINAL_DB)
	@mkdir -p $(CHECKS_DIR)/rules
	$(RULES) --def $(FINAL_DEF) --report $(CHECKS_DIR)/rules/final.txt

check-rules-placed: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)/rules
	$(RULES) --def $(PLACED_DEF) --report $(CHECKS_DIR)/rules/place.txt

# Current density in the supply grid: the sign-off IR run's segment currents against the
# technology LEF's DCCURRENTDENSITY. Like the other check commands, it leaves out the layout
# that it judges, which each rule names.
IR_DIR = build/signoff/$(BLOCK)/ir
CURRENT_DENSITY = $(LAYOUT_PYTHON) scripts/check_current_density.py --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
    --macro-lef $(MACRO_LEF)

check-current-density: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)/current
	$(CURRENT_DENSITY) --def $(FINAL_DEF) --ir $(IR_DIR) --report $(CHECKS_DIR)/current/report.txt

# Skew and insertion delay of clk_core at the slow, typical and fast corners
CLOCK_TREE_DB ?= $(FINAL_DB)
CLOCK_TREE_CHECK = python3 scripts/check_clock_tree.py --timer "$(PNR)" --macro-lib $(MACRO_LIB)

check-clock-tree: $(CLOCK_TREE_DB)
	$(CLOCK_TREE_CHECK) --db $(CLOCK_TREE_DB) --build $(CHECKS_DIR)/clock

# Scan shift through every chain of the placed and of the routed netlist
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_SHIFT_CHECK = python3 scripts/check_scan_shift.py --jobs $(JOBS)

check-scan: $(SCAN_NETLIST)
	$(SCAN_SHIFT_CHECK) --netlist $(SCAN_NETLIST) --chains $(STITCH_REPORT) --build $(CHECKS_DIR)/scan/placed

check-scan-routed: $(FINAL_DB)
	$(SCAN_SHIFT_CHECK) --netlist $(FINAL_NETLIST) --chains $(STITCH_REPORT) --build $(CHECKS_DIR)/scan/routed

# Reach of the spare cells: for each function, the largest distance from a placed logic cell to
# the nearest unused spare, against the block's spare_reach in its spare settings
SPARES_CHECK = python3 scripts/check_spares.py --cell-lef $(CELL_LEF) --macro-lef $(MACRO_LEF)

check-spares: $(PLACED_DEF)
	$(SPARES_CHECK) --def $(PLACED_DEF) --report $(CHECKS_DIR)/spares/place.txt

check-spares-routed: $(FINAL_DEF)
	$(SPARES_CHECK) --def $(FINAL_DEF) --report $(CHECKS_DIR)/spares/final.txt

# No unknown control output after reset, in four states from the RTL
FOUR_STATE_PLUSARGS ?=
FOUR_STATE_FILES = { python3 scripts/design_files.py rtl $(DESIGN_FILE) | tr ' ' '\n'; ls tb/models/*.v; echo tb/four_state/four_state_tb.sv; }

check-four-state:
	@mkdir -p $(CHECKS_DIR)/four_state
	$(FOUR_STATE_FILES) > $(CHECKS_DIR)/four_state/files.f
	$(call four_state_sim,$(CHECKS_DIR)/four_state/files.f,four_state_tb,$(CHECKS_DIR)/four_state/run.log,$(FOUR_STATE_PLUSARGS))

# The same on a gate netlist, from X, with the kit's cell models and the clock gate and SRAM
# models of tb/models. Every clock gate of the netlist, instantiated or inferred, is simulated.
FOUR_STATE_NETLIST ?= $(PLACED_NETLIST)
FOUR_STATE_NETLIST_DIR = $(CHECKS_DIR)/four_state_netlist

check-four-state-netlist: $(FOUR_STATE_NETLIST)
	python3 scripts/simulation_netlist.py --netlist $(FOUR_STATE_NETLIST) --out $(FOUR_STATE_NETLIST_DIR) \
	    --models $(wildcard tb/models/*.v) --bench tb/four_state/four_state_tb.sv
	$(call four_state_netlist_sim,$(FOUR_STATE_NETLIST_DIR)/files.f,four_state_tb,$(FOUR_STATE_NETLIST_DIR)/run.log,-DGATE_NETLIST $(FOUR_STATE_PLUSARGS))

# Each check must fail on a bad input: a small layout with one fault of each rule and a clock
# gate on a met1 leaf net (and the same layout without them, which must pass), the placed database, which has no clock tree,
# a skew limit below the measured skew, a run without reset, and a netlist with one flop
# taken out of chain 3
TEST_DIR = $(CHECKS_DIR)/test
MUST_FAIL = sh tests/checks/must_fail.sh

checks-test: $(FLOW_DIR)/place/place.odb $(CLOCK_TREE_DB) checks-test-current-density
	@mkdir -p $(TEST_DIR)
	python3 tests/checks/rules_layout.py --out $(TEST_DIR)/good.def
	python3 tests/checks/rules_layout.py --bad --out $(TEST_DIR)/bad.def
	$(RULES) --macro-lef $(KIT_SRAM_LEF) --def $(TEST_DIR)/good.def
	$(MUST_FAIL) $(TEST_DIR)/rules.log "FAIL reserved tracks 4, clock trunks 5, padding 1 violations" \
	    $(RULES) --macro-lef $(KIT_SRAM_LEF) --def $(TEST_DIR)/bad.def
	grep -F "1 mixed nets (a clock gate and register or SRAM clock pins), 1 of them off met3 and met4" $(TEST_DIR)/rules.log
	$(MUST_FAIL) $(TEST_DIR)/clock.log "no tree" \
	    $(CLOCK_TREE_CHECK) --db $(FLOW_DIR)/place/place.odb --build $(TEST_DIR)/clock
	$(MUST_FAIL) $(TEST_DIR)/skew.log "FAIL clk_core skew" \
	    $(CLOCK_TREE_CHECK) --db $(CLOCK_TREE_DB) --limit 0.01 --build $(TEST_DIR)/skew
	$(FOUR_STATE_FILES) > $(TEST_DIR)/four_state_files.f
	! { $(call four_state_sim,$(TEST_DIR)/four_state_files.f,four_state_tb,$(TEST_DIR)/four_state.log,+no_reset); }
	grep -F "unknown control outputs after reset" $(TEST_DIR)/four_state.log

checks-test-scan: $(SCAN_NETLIST)
	@mkdir -p $(TEST_DIR)
	python3 tests/checks/break_scan_chain.py --netlist $(SCAN_NETLIST) --chains $(STITCH_REPORT) --chain 3 \
	    --out $(TEST_DIR)/broken_netlist.v
	$(MUST_FAIL) $(TEST_DIR)/scan.log "1 of 8 chains missed their length" \
	    $(SCAN_SHIFT_CHECK) --netlist $(TEST_DIR)/broken_netlist.v --chains $(STITCH_REPORT) --build $(TEST_DIR)/scan

# The current-density check must fail on a current file with one met5 segment raised to 1 A,
# and on limits scaled down to a quarter
checks-test-current-density: $(FINAL_DEF)
	@mkdir -p $(TEST_DIR)/current
	awk -F, -v OFS=, '$$1 == "met5" && $$4 == "met5" && !raised { $$7 = "1.0"; raised = 1 } { print }' \
	    $(IR_DIR)/VDD.current.csv > $(TEST_DIR)/current/raised.csv
	$(MUST_FAIL) $(TEST_DIR)/current/raised.log "FAIL current density above the technology LEF's limit on met5" \
	    $(CURRENT_DENSITY) --def $(FINAL_DEF) --ir $(IR_DIR) --current VDD=$(TEST_DIR)/current/raised.csv
	awk '/DCCURRENTDENSITY AVERAGE/ { $$3 = $$3 / 4 } { print }' $(TECH_LEF) > $(TEST_DIR)/current/quarter.tlef
	$(MUST_FAIL) $(TEST_DIR)/current/quarter.log "limit on via4" \
	    $(CURRENT_DENSITY) --def $(FINAL_DEF) --ir $(IR_DIR) --tech-lef $(TEST_DIR)/current/quarter.tlef

# The spare check must pass on the placed layout and fail on it without the cluster on the band's
# south edge that the check settings name
spares-test: check-spares
	@mkdir -p $(TEST_DIR)/spares
	$(MUST_FAIL) $(TEST_DIR)/spares/test_cluster.log "beyond the reach" \
	    $(SPARES_CHECK) --def $(PLACED_DEF) --remove-test-cluster
