# Tool commands

THREADS ?= 4

# Synthesis
SYNTHESIS_TOOL = gatesyn
SYNTHESIS_SCRIPT = tools/synthesis.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# Place and route, which takes OpenROAD's commands and scripts
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# Stop on a constraint that matches nothing, which the router only warns about
PNR_LOG_CHECK = sh tools/pnr_log_check.sh

# Commands of the router's own that the layout scripts call through procs of a fixed name
export PNR_HOOKS := tools/pnr_hooks.tcl

# Simulator of the power estimate's traced workload run, which takes Verilator's options.
# Verilator 5.046 stops with an internal error in its localize pass on the gated netlist.
ACTIVITY_SIMULATOR = poppy verilate

# Equivalence
EQUIVALENCE_TOOL = eqcheck
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# Run synthesis: $(1) sources, $(2) SDC, $(3) output folder
define synthesize
	SYNTH_TOP=$(TOP) SYNTH_DEFINES="$(DESIGN_DEFINES)" SYNTH_OUT=$(3) THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIB) $(MACRO_LIB)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF) \
	SYNTH_SOURCES="$(1)" SYNTH_SDC=$(2) \
	$(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT) > $(3)/synthesis.log 2>&1 || { tail -20 $(3)/synthesis.log; exit 1; }
	grep -h "FLOW-040\|FLOW-063\|SEQ-011\|clock gates kept\|defines\|built like" $(3)/synthesis.log
endef

# Equivalence of a netlist to the RTL: $(1) netlist, $(2) job folder, $(3) --stitched once the
# chains drive scan_out
define prove_equal
	rm -rf $(2) && mkdir -p $(2)/in
	python3 tools/equivalence.py --top $(TOP) --defines $(DESIGN_DEFINES) --netlist $(1) --folder $(2) $(3) \
	    --liberty $(SLOW_LIB) --macro-liberty $(MACRO_LIB) --hints $(FLOW_DIR)/synth/hints --threads $(THREADS) \
	    --sources $(RTL_SOURCES)
	cd $$(realpath $(2)) && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1; \
	    status=$$?; tail -5 equivalence.log; exit $$status
endef
