# Power split of a sign-off run, and clock and load duties over the workload run

POWER_DIR = $(BUILD)/power
POWER_REPORT ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
POWER_NETLIST ?= $(FINAL_NETLIST)
DUTY_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: power-duty power-split power-split-test

# Duties from the locked testbench with the activity monitors bound in. The netlist names the
# registers and their clocks; the power report, where a layout has one, gives the energies.
power-duty: $(DUTY_NETLIST)
	python3 scripts/power_duty.py --netlist $(DUTY_NETLIST) --build $(POWER_DIR) --jobs $(JOBS) --lanes $(LANES) \
	    $(if $(wildcard $(POWER_REPORT)),--instances $(POWER_REPORT)) --out $(POWER_DIR)/duty.txt
