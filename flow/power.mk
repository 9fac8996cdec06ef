# Power estimate of a stage database with the workload's activity

POWER_STAGE ?= tree
POWER_WINDOW ?= steady
POWER_DIR = $(BUILD)/power/$(POWER_STAGE)
POWER_RUN_DIR = $(POWER_DIR)/$(POWER_WINDOW)
POWER_DB = $(FLOW_DIR)/$(POWER_STAGE)/$(POWER_STAGE).odb
POWER_BENCH_DIR = $(BUILD)/bench/lanes$(LANES)
TYPICAL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: power-estimate power-estimate-test

power-estimate: $(POWER_DB)
	@echo "== power estimate of the $(POWER_STAGE) stage over the $(POWER_WINDOW) workload"
	rm -rf $(POWER_RUN_DIR) && mkdir -p $(POWER_RUN_DIR)

# Write the stage's netlist
	FLOW_INPUT_DB=$(POWER_DB) STAGE_NETLIST=$(POWER_DIR)/$(TOP).v $(PNR) flow/stage_netlist.tcl \
	    > $(POWER_DIR)/netlist.log 2>&1 || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

# Mark the steady window with the RTL workload run
	$(if $(filter steady,$(POWER_WINDOW)),python3 scripts/run_bench.py --build $(POWER_BENCH_DIR) --jobs $(JOBS) \
	    --lanes $(LANES) --only test=workload)

# Run the workload on the netlist and dump its activity
	python3 scripts/power_activity.py --netlist $(POWER_DIR)/$(TOP).v --build $(POWER_DIR)/activity \
	    --out $(POWER_RUN_DIR) --window $(POWER_WINDOW) --lanes $(LANES) --jobs $(JOBS) \
	    --rtl-log $(POWER_BENCH_DIR)/test-workload.log --liberty $(TYPICAL_LIB)

# Annotate the database and write each instance's power
	FLOW_INPUT_DB=$(POWER_DB) POWER_DIR=$(POWER_RUN_DIR) POWER_SAIF=$(POWER_RUN_DIR)/workload.saif \
	    POWER_SCOPE=$$(cat $(POWER_RUN_DIR)/scope.txt) $(PNR) flow/power.tcl > $(POWER_RUN_DIR)/power.log 2>&1 \
	    && $(PNR_LOG_CHECK) $(POWER_RUN_DIR)/power.log || { tail -20 $(POWER_RUN_DIR)/power.log; exit 1; }
	@grep "^power:" $(POWER_RUN_DIR)/power.log

# Split the power by group
	set -o pipefail; python3 scripts/power_groups.py --instances $(POWER_RUN_DIR)/instances.tsv \
	    --groups $(POWER_RUN_DIR)/groups.tsv --log $(POWER_RUN_DIR)/power.log --label "$(POWER_STAGE) $(POWER_WINDOW)" \
	    | tee $(POWER_RUN_DIR)/summary.txt

# The estimate must stop when the activity misses the design. Read under the testbench's own
# scope, the activity names no cell of the design, so too few pins are annotated. Under a
# scope that the file lacks, the power session itself stops.
POWER_TEST_DIR = $(POWER_DIR)/test

power-estimate-test: $(POWER_RUN_DIR)/workload.saif
	mkdir -p $(POWER_TEST_DIR)
	FLOW_INPUT_DB=$(POWER_DB) POWER_DIR=$(POWER_TEST_DIR) POWER_SAIF=$< POWER_SCOPE=$$(dirname $$(cat $(POWER_RUN_DIR)/scope.txt)) \
	    $(PNR) flow/power.tcl > $(POWER_TEST_DIR)/power.log 2>&1 || { tail -20 $(POWER_TEST_DIR)/power.log; exit 1; }
	$(MUST_FAIL) $(POWER_TEST_DIR)/split.log "of pins have the workload's activity, below 95" \
	    python3 scripts/power_groups.py --instances $(POWER_TEST_DIR)/instances.tsv \
	    --groups $(POWER_TEST_DIR)/groups.tsv --log $(POWER_TEST_DIR)/power.log
	$(MUST_FAIL) $(POWER_TEST_DIR)/scope.log "power: cannot read the activity of bench/no_such_scope" \
	    env FLOW_INPUT_DB=$(POWER_DB) POWER_DIR=$(POWER_TEST_DIR) POWER_SAIF=$< POWER_SCOPE=bench/no_such_scope \
	    $(PNR) flow/power.tcl
