# Metal-only ECO
#
# A change given as patches to the RTL sources, applied in order, is synthesized with the block's settings, its
# functional difference to the netlist of record is found, each new gate and register is mapped
# onto a spare of the block's routed database of record, and the touched nets are routed again
# with every cell left in place. Each change builds in its own folder.

ECO_PATCH ?=
ECO_BUILD ?= $(BUILD)/metal_eco
ECO_RTL_DIR = $(ECO_BUILD)/rtl
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_SOURCES))
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/$(TOP).v
ECO_DIFFERENCE = $(ECO_BUILD)/difference/difference.txt
ECO_EDITS = $(ECO_BUILD)/map/edits.txt
ECO_DB = $(ECO_BUILD)/metal/metal_eco.odb
ECO_DEF = $(ECO_BUILD)/metal/$(TOP).def
ECO_NETLIST = $(ECO_BUILD)/metal/$(TOP).v
ECO_GDS = $(ECO_BUILD)/metal/$(TOP).gds
ECO_RECORD_DB = $(FLOW_DIR)/eco/eco.odb

# A block's own stage settings; they touch no stage of the base, so the base's stamps leave them out
ECO_BLOCK_SETTINGS = $(wildcard $(BLOCK_SETTINGS)/metal_eco.tcl)

# A patched clock gate keeps the gate of record whose registers it contains; equal pairs only the
# gates with the same registers, as release 1.5's stage did
ECO_PAIRING ?= contain

# Hold margin of the stage's mending in ns, when not the settings' own
ECO_HOLD_MARGIN ?=

.PHONY: metal-eco metal-eco-sources metal-eco-synth metal-eco-map metal-eco-stop-test metal-eco-gate-test metal-eco-hold-test

# Patched sources, in the change's folder
$(ECO_BUILD)/rtl/inputs.sha: FORCE
	@test -n "$(ECO_PATCH)" || { echo "metal eco: FAIL no ECO_PATCH given"; exit 1; }
	@mkdir -p $(ECO_BUILD)/rtl
	@python3 flow/stamp.py $@ $(ECO_PATCH) $(RTL_SOURCES)

$(ECO_BUILD)/rtl/patched: $(ECO_BUILD)/rtl/inputs.sha
	rm -rf $(ECO_BUILD)/source && mkdir -p $(ECO_BUILD)/source
	cp -r rtl $(ECO_BUILD)/source/
	for patch in $(ECO_PATCH); do patch -d $(ECO_BUILD)/source -p1 --forward --batch < $$patch || exit 1; done
	rm -rf $(ECO_RTL_DIR)/*.sv && cp $(ECO_BUILD)/source/rtl/*.sv $(ECO_RTL_DIR)/
	touch $@

metal-eco-sources: $(ECO_BUILD)/rtl/patched

# Synthesis of the patched sources with the block's settings, operators built as the netlist of
# record built them where they are the same
$(ECO_BUILD)/synth/inputs.sha: $(ECO_BUILD)/rtl/inputs.sha $(FLOW_DIR)/synth/inputs.sha FORCE
	@mkdir -p $(ECO_BUILD)/synth
	@python3 flow/stamp.py $@ $(ECO_BUILD)/rtl/inputs.sha $(FLOW_DIR)/synth/inputs.sha

$(ECO_SYNTH_NETLIST): export SYNTH_LIKE = $(abspath $(FLOW_DIR)/synth/choices.txt)
$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth/inputs.sha $(ECO_BUILD)/rtl/patched | $(SYNTH_NETLIST)
	@echo "== synthesis of the patched sources"
	rm -rf $(ECO_BUILD)/synth/stages
	$(call synthesize,$(ECO_RTL),constraints/synthesis.sdc,$(ECO_BUILD)/synth)
	$(LANE_CHECK) --netlist $@ || { rm -f $@; exit 1; }

metal-eco-synth: $(ECO_SYNTH_NETLIST)

# Functional difference to the netlist of record, and its spares. Synthesis numbers its inferred
# clock gates afresh, so the patched netlist's gates first take the names of the gates of record
# that clock the same registers; otherwise the difference moves thousands of clock pins between
# gates of equal function.
$(ECO_DIFFERENCE): $(ECO_SYNTH_NETLIST) flow/eco_difference.tcl scripts/eco_netlist.py $(PNR_HOOKS)
	@echo "== difference"
	@mkdir -p $(ECO_BUILD)/difference
	python3 scripts/eco_netlist.py --record $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) --pairing $(ECO_PAIRING) \
	    --out $(ECO_BUILD)/difference/patched.v > $(ECO_BUILD)/difference/pairing.log \
	    || { cat $(ECO_BUILD)/difference/pairing.log; exit 1; }
	@cat $(ECO_BUILD)/difference/pairing.log
	FLOW_STAGE=difference FLOW_STAGE_DIR=$(ECO_BUILD)/difference ECO_PATCHED_NETLIST=$(ECO_BUILD)/difference/patched.v \
	    $(call STAGE_RUN,flow/eco_difference.tcl) > $(ECO_BUILD)/difference/difference.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/difference/difference.log; rm -f $@; exit 1; }
	@grep "^eco difference:\|ECO-00" $(ECO_BUILD)/difference/difference.log

$(ECO_EDITS): $(ECO_DIFFERENCE) $(FINAL_DEF) scripts/eco_map.py flow/settings/metal_eco.tcl $(ECO_BLOCK_SETTINGS)
	@echo "== spare mapping"
	@mkdir -p $(ECO_BUILD)/map
	python3 scripts/eco_map.py --difference $(ECO_DIFFERENCE) --def $(FINAL_DEF) --lib $(SLOW_LIB) \
	    --record-netlist $(SYNTH_NETLIST) --edits $@.new --report $(ECO_BUILD)/map/spares_used.txt \
	    || { rm -f $@.new; exit 1; }
	mv $@.new $@

metal-eco-map: $(ECO_EDITS)

# Wiring into the routed database of record, then the GDS
$(ECO_DB): $(ECO_EDITS) $(ECO_RECORD_DB) flow/metal_eco.tcl flow/base_layers.tcl flow/settings/metal_eco.tcl $(ECO_BLOCK_SETTINGS) $(CORNER_SETUP) $(PNR_HOOKS)
	@echo "== metal-only change"
	@mkdir -p $(ECO_BUILD)/metal
	FLOW_STAGE=metal_eco FLOW_STAGE_DIR=$(ECO_BUILD)/metal FLOW_INPUT_DB=$(ECO_RECORD_DB) ECO_EDITS=$(ECO_EDITS) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(call STAGE_RUN,flow/metal_eco.tcl) > $(ECO_BUILD)/metal/metal_eco.log 2>&1 \
	    && $(PNR_LOG_CHECK) $(ECO_BUILD)/metal/metal_eco.log \
	    || { tail -20 $(ECO_BUILD)/metal/metal_eco.log; rm -f $@; exit 1; }
	@grep "^metal eco:\|^metal_eco: func" $(ECO_BUILD)/metal/metal_eco.log

$(ECO_DEF) $(ECO_NETLIST): $(ECO_DB) ;

$(ECO_GDS): $(ECO_DB) flow/gds.py
	python3 flow/gds.py --def $(ECO_DEF) --top $(TOP) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --macros $(SRAM) --out $@ \
	    > $(ECO_BUILD)/metal/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/metal/gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(ECO_BUILD)/metal/gds.log

metal-eco: $(ECO_GDS)

# The stage's stop on the base layers must fire on its own patched database with one cell added
ECO_STOP_TEST_DIR = $(ECO_BUILD)/stop_test

metal-eco-stop-test: $(ECO_DB)
	rm -rf $(ECO_STOP_TEST_DIR) && mkdir -p $(ECO_STOP_TEST_DIR)
	$(MUST_FAIL) $(ECO_STOP_TEST_DIR)/added_cell.log "changes to the base layers" \
	    env FLOW_STAGE=stop_test FLOW_STAGE_DIR=$(ECO_STOP_TEST_DIR) FLOW_INPUT_DB=$(ECO_DB) \
	    ECO_BASE_LAYERS=$(ECO_BUILD)/metal/base_layers.txt $(call STAGE_RUN,tests/checks/base_layers_added_cell.tcl)
	@grep "inst:eco_stop_test_buffer added" $(ECO_STOP_TEST_DIR)/added_cell.log
	@echo "metal-eco-stop-test: the stage's stop fires on a database with an added cell, as it must"

# A register added to a bank of record must join that bank's clock gate through a spare
# multiplexer. With the 1.5 rule of equal register sets the difference retires the gate of record
# and moves its registers' clock pins, and the mapping must stop there, before any layout.
ECO_GATE_TEST_PATCH = tests/checks/eco_bank_register.patch
ECO_GATE_TEST_DIR = $(BUILD)/metal_eco_gate_test

metal-eco-gate-test: $(SYNTH_NETLIST)
	rm -rf $(ECO_GATE_TEST_DIR) && mkdir -p $(ECO_GATE_TEST_DIR)
	@echo "== bank register, gates paired by containment"
	$(MAKE) --no-print-directory BLOCK=$(BLOCK) ECO_PATCH=$(ECO_GATE_TEST_PATCH) ECO_BUILD=$(ECO_GATE_TEST_DIR)/contain \
	    ECO_PAIRING=contain $(ECO_GATE_TEST_DIR)/contain/difference/difference.txt
	grep -E "eco netlist: [1-9][0-9]* gates of record kept with added registers" $(ECO_GATE_TEST_DIR)/contain/difference/pairing.log
	@! grep -E "^changed \S+ G?CLK |^removed \S+ \S*dlclkp" $(ECO_GATE_TEST_DIR)/contain/difference/difference.txt \
	    || { echo "metal-eco-gate-test: FAIL the difference moves clock pins or retires a gate with containment"; exit 1; }
	@echo "== bank register, gates paired by equal register sets only"
	$(MAKE) --no-print-directory BLOCK=$(BLOCK) ECO_PATCH=$(ECO_GATE_TEST_PATCH) ECO_BUILD=$(ECO_GATE_TEST_DIR)/equal \
	    ECO_PAIRING=equal $(ECO_GATE_TEST_DIR)/equal/difference/difference.txt
	$(MUST_FAIL) $(ECO_GATE_TEST_DIR)/equal/map.log "eco map: FAIL stop" \
	    python3 scripts/eco_map.py --difference $(ECO_GATE_TEST_DIR)/equal/difference/difference.txt --def $(FINAL_DEF) \
	    --lib $(SLOW_LIB) --record-netlist $(SYNTH_NETLIST) --edits $(ECO_GATE_TEST_DIR)/equal/edits.txt \
	    --report $(ECO_GATE_TEST_DIR)/equal/spares_used.txt
	@test ! -e $(ECO_GATE_TEST_DIR)/equal/edits.txt || { echo "metal-eco-gate-test: FAIL the stop left an edit list"; exit 1; }
	@echo "metal-eco-gate-test: the bank's gate of record is kept by containment, and the stage stops where it would go, as it must"

# Hold mending must act on the rehearsal change once the margin lies above the fast corner's
# worst hold slack of record, 0.086 ns in the flow on the design of record. It needs the routed
# database of record.
ECO_HOLD_TEST_MARGIN = 0.095
ECO_HOLD_TEST_DIR = $(BUILD)/metal_eco_hold_test

metal-eco-hold-test: $(ECO_RECORD_DB)
	rm -rf $(ECO_HOLD_TEST_DIR)
	$(MAKE) --no-print-directory BLOCK=$(BLOCK) ECO_PATCH=eco/rehearsal/rtl.patch ECO_BUILD=$(ECO_HOLD_TEST_DIR) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_TEST_MARGIN) $(ECO_HOLD_TEST_DIR)/metal/metal_eco.odb
	grep -E "^metal eco: [1-9][0-9]* hold misses mended with spare delay cells" $(ECO_HOLD_TEST_DIR)/metal/metal_eco.log
	@echo "metal-eco-hold-test: spare delay cells mend the hold misses below $(ECO_HOLD_TEST_MARGIN) ns, as they must"
