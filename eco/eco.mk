# Readback ECO of release 1.1: patched copy of the sources

ECO_DIR = $(BUILD)/readback
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_SRC)/design.json

.PHONY: eco-sources

$(ECO_DIR)/sources.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@python3 flow/stamp.py $@ scripts/eco_sources.py $(wildcard rtl/*.sv tb/*.sv) design.json $(ECO_PATCHES)

$(ECO_DESIGN): $(ECO_DIR)/sources.sha
	python3 scripts/eco_sources.py --out $(ECO_SRC) --patches $(ECO_PATCHES)

eco-sources: $(ECO_DESIGN)

# Synthesis of the patched copy, with the settings of record and the operators built as in
# release 1.0's synthesis wherever the patch leaves them alone
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/$(TOP).v
ECO_RTL_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: eco-synth

$(ECO_DIR)/synth/inputs.sha: $(ECO_DIR)/sources.sha $(FLOW_DIR)/synth/inputs.sha FORCE
	@python3 flow/stamp.py $@ $(ECO_DIR)/sources.sha $(FLOW_DIR)/synth/inputs.sha constraints/func.sdc $(SYNTHESIS_SCRIPT) \
	    $(SLOW_LIB) --text $(SYNTHESIS_VERSION) LANES=$(LANES)

$(ECO_SYNTH_NETLIST): export SYNTH_LIKE = $(FLOW_DIR)/synth/choices.txt
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth/inputs.sha | $(ECO_DESIGN) $(SYNTH_NETLIST)
	@echo "== eco synthesis"
	rm -rf $(ECO_DIR)/synth/stages && mkdir -p $(ECO_DIR)/synth
	$(call synthesize,$(ECO_RTL_SOURCES),constraints/func.sdc,$(ECO_DIR)/synth)

eco-synth: $(ECO_SYNTH_NETLIST)

# Changed cones, from release 1.0's and the patched copy's synthesized netlists
ECO_PATCH = $(ECO_DIR)/cones/patch.tcl

.PHONY: eco-cones eco-cones-test eco-layout eco-gds eco-image

$(ECO_DIR)/cones/inputs.sha: $(ECO_DIR)/synth/inputs.sha $(FLOW_DIR)/synth/inputs.sha FORCE
	@python3 flow/stamp.py $@ $(ECO_DIR)/synth/inputs.sha $(FLOW_DIR)/synth/inputs.sha flow/eco_cones.py flow/liberty.py \
	    flow/stage_settings.py flow/settings/eco_edit.tcl

$(ECO_PATCH): $(ECO_DIR)/cones/inputs.sha | $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)
	@echo "== eco cones"
	python3 flow/eco_cones.py --release $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) --lib $(SLOW_LIB) $(MACRO_LIB) \
	    --out $(ECO_DIR)/cones > $(ECO_DIR)/cones/cones.log 2>&1 || { tail -5 $(ECO_DIR)/cones/cones.log; rm -f $@; exit 1; }
	@grep "^cones: [0-9]" $(ECO_DIR)/cones/cones.log

eco-cones: $(ECO_PATCH)

# The comparison must find no change between release 1.0's netlist and itself, and must find
# the registers behind a gate whose function changes (the first nand2 made a nor2)
ECO_CONES_TEST_DIR = $(ECO_DIR)/cones_test
ECO_CONES = python3 flow/eco_cones.py --release $(SYNTH_NETLIST) --lib $(SLOW_LIB) $(MACRO_LIB)

eco-cones-test: $(SYNTH_NETLIST)
	@mkdir -p $(ECO_CONES_TEST_DIR)
	set -o pipefail; $(ECO_CONES) --patched $(SYNTH_NETLIST) --out $(ECO_CONES_TEST_DIR)/same \
	    | tee $(ECO_CONES_TEST_DIR)/same.log
	grep -q "^cones: 0 new registers and clock gates, 0 changed pins, 0 cells" $(ECO_CONES_TEST_DIR)/same.log
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(SYNTH_NETLIST) > $(ECO_CONES_TEST_DIR)/changed.v
	set -o pipefail; $(ECO_CONES) --patched $(ECO_CONES_TEST_DIR)/changed.v --out $(ECO_CONES_TEST_DIR)/changed \
	    | tee $(ECO_CONES_TEST_DIR)/changed.log
	grep -q "^cones: 0 new registers and clock gates, [1-9][0-9]* changed pins" $(ECO_CONES_TEST_DIR)/changed.log
	@echo "eco-cones-test: no change found in the same netlist, and the changed gate's registers found"

# Layout stages of the ECO, from release 1.0's routed database: name, stamps before, script,
# settings, input database, other prerequisites, command ahead of the stage
define eco_stage
$(ECO_DIR)/$(1)/inputs.sha: $(2) FORCE
	@python3 flow/stamp.py $$@ $(2) $(STAGE_SETUP) $(3) $(4) --text $(PNR_VERSION)

$(ECO_DIR)/$(1)/$(1).odb: $(ECO_DIR)/$(1)/inputs.sha | $(5) $(6)
	@echo "== eco $(1)"
	@mkdir -p $(ECO_DIR)/$(1)
	$(7)
	FLOW_STAGE=$(1) FLOW_STAGE_DIR=$(ECO_DIR)/$(1) FLOW_INPUT_DB=$(5) \
	    $(PNR) $(3) > $(ECO_DIR)/$(1)/$(1).log 2>&1 \
	    && $(PNR_LOG_CHECK) $(ECO_DIR)/$(1)/$(1).log \
	    || { tail -20 $(ECO_DIR)/$(1)/$(1).log; rm -f $$@; exit 1; }
	@grep "^$(1):" $(ECO_DIR)/$(1)/$(1).log
endef

ECO_EDIT_INPUTS = flow/eco_edit.tcl flow/settings/eco_edit.tcl flow/settings/scan.tcl $(CORNER_SETUP) \
    flow/settings/place.tcl flow/settings/route.tcl $(PNR_HOOKS)
ECO_ROUTE_INPUTS = flow/eco_route.tcl flow/settings/eco_route.tcl $(CORNER_SETUP) flow/settings/place.tcl \
    flow/settings/route.tcl $(PNR_HOOKS)

# The product rules on a DEF of the ECO: $(1) DEF, $(2) report folder
ECO_RULES = python3 flow/npc_pairs.py --def $(1) --gds $(CELL_GDS) --lef $(CELL_LEF) \
        > $(2)/npc_pairs.log 2>&1 || { tail -5 $(2)/npc_pairs.log; exit 1; }; \
    tail -1 $(2)/npc_pairs.log; \
    $(RULES) --def $(1) --report $(2)/rules.txt > $(2)/rules.log 2>&1 \
        || { grep "^rules:" $(2)/rules.log | tail -12; exit 1; }; \
    grep "^rules: reserved tracks [0-9]" $(2)/rules.log

$(eval $(call eco_stage,edit,$(ECO_DIR)/cones/inputs.sha $(FLOW_DIR)/eco/inputs.sha,flow/eco_edit.tcl,$(ECO_EDIT_INPUTS),$(FLOW_DIR)/eco/eco.odb,$(ECO_PATCH)))
$(eval $(call eco_stage,route,$(ECO_DIR)/edit/inputs.sha,flow/eco_route.tcl,$(ECO_ROUTE_INPUTS),$(ECO_DIR)/edit/edit.odb))
$(eval $(call eco_stage,fill,$(ECO_DIR)/route/inputs.sha,flow/fill.tcl,$(CORNER_SETUP) flow/settings/fill.tcl,$(ECO_DIR)/route/route.odb))
$(eval $(call eco_stage,timing,$(ECO_DIR)/fill/inputs.sha,flow/final.tcl,$(CORNER_SETUP),$(ECO_DIR)/fill/fill.odb))

# Release 1.0's ECO stage on the ECO's routed database: the product rules before it, a repair
# round if a scene misses, and the hand-off netlist with scan and the DEF
$(eval $(call eco_stage,final,$(ECO_DIR)/timing/inputs.sha,flow/eco.tcl,$(CORNER_SETUP) flow/settings/place.tcl flow/settings/route.tcl flow/settings/fill.tcl flow/settings/eco.tcl flow/npc_pairs.py scripts/check_rules.py $(PNR_HOOKS),$(ECO_DIR)/timing/timing.odb,,$$(call ECO_RULES,$(ECO_DIR)/timing/timing.def,$(ECO_DIR)/timing)))

ECO_FINAL_ODB = $(ECO_DIR)/final/final.odb
ECO_FINAL_DEF = $(ECO_DIR)/final/$(TOP).def
ECO_FINAL_NETLIST = $(ECO_DIR)/final/$(TOP).v
ECO_FINAL_GDS = $(ECO_DIR)/final/$(TOP).gds
ECO_CHAINS = $(ECO_DIR)/edit/chains.txt
ECO_FROZEN_EXCEPT = $(ECO_DIR)/edit/frozen.toml
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_FINAL_ODB) ;

# The product rules on the ECO's final DEF
$(ECO_DIR)/final/rules.log: $(ECO_FINAL_ODB)
	$(call ECO_RULES,$(ECO_FINAL_DEF),$(ECO_DIR)/final) || { rm -f $@; exit 1; }

eco-layout: $(ECO_DIR)/final/rules.log

# GDS of the ECO, merged like release 1.0's
$(ECO_FINAL_GDS): $(ECO_DIR)/final/rules.log flow/gds.py
	@echo "== eco gds"
	python3 flow/gds.py --def $(ECO_FINAL_DEF) --top $(TOP) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --macros $(SRAM) --out $@ \
	    > $(ECO_DIR)/final/gds.log 2>&1 || { tail -20 $(ECO_DIR)/final/gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(ECO_DIR)/final/gds.log

eco-gds: $(ECO_FINAL_GDS)

# Picture of the ECO's routed layout, drawn like release 1.0's
$(ECO_DIR)/final/routed.png: $(ECO_FINAL_GDS) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_OUT=$(ECO_DIR)/final/routed_full.png IMAGE_RESOLUTION=2.0 \
	    openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(ECO_DIR)/final/image.log 2>&1
	convert $(ECO_DIR)/final/routed_full.png -resize 50% -colors 64 $@ || cp $(ECO_DIR)/final/routed_full.png $@

eco-image: $(ECO_DIR)/final/routed.png
