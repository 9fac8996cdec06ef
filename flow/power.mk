# Power estimate of a stage database with the workload's activity

POWER_STAGE ?= tree
POWER_WINDOW ?= steady
ESTIMATE_DIR = $(BUILD)/power/$(POWER_STAGE)
ESTIMATE_RUN_DIR = $(ESTIMATE_DIR)/$(POWER_WINDOW)
POWER_DB = $(FLOW_DIR)/$(POWER_STAGE)/$(POWER_STAGE).odb
POWER_BENCH_DIR = $(BUILD)/bench/lanes$(DESIGN_LANES)
TYPICAL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: power-estimate power-estimate-test

power-estimate: $(POWER_DB)
	@echo "== power estimate of the $(POWER_STAGE) stage over the $(POWER_WINDOW) workload"
	rm -rf $(ESTIMATE_RUN_DIR) && mkdir -p $(ESTIMATE_RUN_DIR)

# Write the stage's netlist
	FLOW_INPUT_DB=$(POWER_DB) STAGE_NETLIST=$(ESTIMATE_DIR)/$(TOP).v $(PNR) flow/stage_netlist.tcl \
	    > $(ESTIMATE_DIR)/netlist.log 2>&1 || { tail -20 $(ESTIMATE_DIR)/netlist.log; exit 1; }

# Mark the steady window with the RTL workload run
	$(if $(filter steady,$(POWER_WINDOW)),python3 scripts/run_bench.py --build $(POWER_BENCH_DIR) --jobs $(JOBS) \
	    --design $(DESIGN_FILE) --only test=workload)

# Run the workload on the netlist and dump its activity
	python3 scripts/power_activity.py --netlist $(ESTIMATE_DIR)/$(TOP).v --build $(ESTIMATE_DIR)/activity \
	    --out $(ESTIMATE_RUN_DIR) --window $(POWER_WINDOW) --design $(DESIGN_FILE) --jobs $(JOBS) \
	    --rtl-log $(POWER_BENCH_DIR)/test-workload.log --liberty $(TYPICAL_LIB) --simulator "$(ACTIVITY_SIMULATOR)"

# Annotate the database and write each instance's power
	FLOW_INPUT_DB=$(POWER_DB) POWER_DIR=$(ESTIMATE_RUN_DIR) POWER_SAIF=$(ESTIMATE_RUN_DIR)/workload.saif \
	    POWER_SCOPE=$$(cat $(ESTIMATE_RUN_DIR)/scope.txt) $(PNR) flow/power.tcl > $(ESTIMATE_RUN_DIR)/power.log 2>&1 \
	    && $(PNR_LOG_CHECK) $(ESTIMATE_RUN_DIR)/power.log || { tail -20 $(ESTIMATE_RUN_DIR)/power.log; exit 1; }
	@grep "^power:" $(ESTIMATE_RUN_DIR)/power.log

# Split the power by group
	set -o pipefail; python3 scripts/power_groups.py --instances $(ESTIMATE_RUN_DIR)/instances.tsv \
	    --groups $(ESTIMATE_RUN_DIR)/groups.tsv --log $(ESTIMATE_RUN_DIR)/power.log --label "$(POWER_STAGE) $(POWER_WINDOW)" \
	    | tee $(ESTIMATE_RUN_DIR)/summary.txt

# The estimate must stop when the activity misses the design. Read under the testbench's own
# scope, the activity names no cell of the design, so too few pins are annotated. Under a
# scope that the file lacks, the power session itself stops.
ESTIMATE_TEST_DIR = $(ESTIMATE_DIR)/test

power-estimate-test: $(ESTIMATE_RUN_DIR)/workload.saif
	mkdir -p $(ESTIMATE_TEST_DIR)
	FLOW_INPUT_DB=$(POWER_DB) POWER_DIR=$(ESTIMATE_TEST_DIR) POWER_SAIF=$< POWER_SCOPE=$$(dirname $$(cat $(ESTIMATE_RUN_DIR)/scope.txt)) \
	    $(PNR) flow/power.tcl > $(ESTIMATE_TEST_DIR)/power.log 2>&1 || { tail -20 $(ESTIMATE_TEST_DIR)/power.log; exit 1; }
	$(MUST_FAIL) $(ESTIMATE_TEST_DIR)/split.log "of pins have the workload's activity, below 95" \
	    python3 scripts/power_groups.py --instances $(ESTIMATE_TEST_DIR)/instances.tsv \
	    --groups $(ESTIMATE_TEST_DIR)/groups.tsv --log $(ESTIMATE_TEST_DIR)/power.log
	$(MUST_FAIL) $(ESTIMATE_TEST_DIR)/scope.log "power: cannot read the activity of bench/no_such_scope" \
	    env FLOW_INPUT_DB=$(POWER_DB) POWER_DIR=$(ESTIMATE_TEST_DIR) POWER_SAIF=$< POWER_SCOPE=bench/no_such_scope \
	    $(PNR) flow/power.tcl
