# Power split of a sign-off run, and clock and load duties over the workload run

POWER_DIR = $(BUILD)/power
POWER_RUN ?= build/signoff/$(BLOCK)
POWER_REPORT ?= $(POWER_RUN)/power/instances.tsv
POWER_NETLIST ?= $(POWER_RUN)/layout/final.v
DUTY_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: power-duty power-duty-test power-split power-split-test

# Duties from the locked testbench with the activity monitors bound in. The netlist names the
# registers and their clocks; the power report, where a layout has one, gives the energies.
power-duty: $(DUTY_NETLIST)
	python3 scripts/power_duty.py --netlist $(DUTY_NETLIST) --liberty $(SLOW_LIB) --build $(POWER_DIR) --jobs $(JOBS) --design $(DESIGN_FILE) \
	    $(if $(wildcard $(POWER_REPORT)),--instances $(POWER_REPORT)) --out $(POWER_DIR)/duty.txt

# The duties must fail on an enable cone that holds a latch, and on inferred gate enables tied low,
# where the registers behind them still change in the testbench run
DUTY_TEST_DIR = $(CHECKS_DIR)/test/duty
POWER_DUTY = python3 scripts/power_duty.py --liberty $(SLOW_LIB) --jobs $(JOBS) --design $(DESIGN_FILE)

power-duty-test: $(DUTY_NETLIST)
	@mkdir -p $(DUTY_TEST_DIR)
	python3 tests/checks/duty_netlist.py --netlist $(DUTY_NETLIST) --fault cell --out $(DUTY_TEST_DIR)/cell.v
	$(MUST_FAIL) $(DUTY_TEST_DIR)/cell.log "which is not read" \
	    $(POWER_DUTY) --netlist $(DUTY_TEST_DIR)/cell.v --build $(DUTY_TEST_DIR)/cell --out $(DUTY_TEST_DIR)/cell.txt
	python3 tests/checks/duty_netlist.py --netlist $(DUTY_NETLIST) --fault shut --out $(DUTY_TEST_DIR)/shut.v
	$(MUST_FAIL) $(DUTY_TEST_DIR)/shut.log "an enable cone is read wrongly" \
	    $(POWER_DUTY) --netlist $(DUTY_TEST_DIR)/shut.v --build $(DUTY_TEST_DIR)/shut --out $(DUTY_TEST_DIR)/shut.txt
	@echo "power-duty-test: the duties fail on a latch in an enable cone and on shut inferred gates, as they must"

# Split of sign-off's power report by part and by unit. The netlist is sign-off's own export of
# the same layout, and the total is held to the run's power_mw.
POWER_SPLIT = python3 scripts/power_split.py --limits signoff/$(BLOCK).limits.toml --rtl rtl/subband_equalizer.sv

power-split:
	$(POWER_SPLIT) --instances $(POWER_REPORT) --netlist $(POWER_NETLIST) --report $(POWER_RUN)/report.json \
	    --out $(CHECKS_DIR)/power/split.txt

# The split must pass on a small good report and fail on a missing file, a missing column and a
# line cut short
POWER_TEST_DIR = $(CHECKS_DIR)/test/power

power-split-test:
	@mkdir -p $(POWER_TEST_DIR)
	python3 tests/checks/power_report.py --out $(POWER_TEST_DIR)/good
	$(POWER_SPLIT) --instances $(POWER_TEST_DIR)/good/instances.tsv --netlist $(POWER_TEST_DIR)/good/netlist.v \
	    --out $(POWER_TEST_DIR)/good/split.txt
	$(MUST_FAIL) $(POWER_TEST_DIR)/missing.log "no power report at" \
	    $(POWER_SPLIT) --instances $(POWER_TEST_DIR)/none.tsv --netlist $(POWER_TEST_DIR)/good/netlist.v \
	    --out $(POWER_TEST_DIR)/missing.txt
	python3 tests/checks/power_report.py --fault column --out $(POWER_TEST_DIR)/column
	$(MUST_FAIL) $(POWER_TEST_DIR)/column.log "columns switching_w missing" \
	    $(POWER_SPLIT) --instances $(POWER_TEST_DIR)/column/instances.tsv --netlist $(POWER_TEST_DIR)/column/netlist.v \
	    --out $(POWER_TEST_DIR)/column.txt
	python3 tests/checks/power_report.py --fault line --out $(POWER_TEST_DIR)/line
	$(MUST_FAIL) $(POWER_TEST_DIR)/line.log "line 3: 4 fields" \
	    $(POWER_SPLIT) --instances $(POWER_TEST_DIR)/line/instances.tsv --netlist $(POWER_TEST_DIR)/line/netlist.v \
	    --out $(POWER_TEST_DIR)/line.txt
	@echo "power-split-test: the split fails on a missing file, a missing column and a short line, as it must"
