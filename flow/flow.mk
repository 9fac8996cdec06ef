# Layout flow

TOP ?= subband_equalizer
BUILD ?= build
FLOW_DIR = $(BUILD)/flow
export FLOW_DIR
RTL_SOURCES = $(or $(RTL),$(wildcard rtl/*.sv))
SDC_FILES = $(wildcard constraints/*.sdc)

# Kit and SRAM views
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
KIT_SRAM_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
KIT_SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
MACRO_LEF = $(FLOW_DIR)/views/$(SRAM).lef
MACRO_LIB = $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C.lib
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

SYNTH_NETLIST = $(FLOW_DIR)/synth/$(TOP).v
PLACED_DEF = $(FLOW_DIR)/place/place.def
PLACED_NETLIST = $(FLOW_DIR)/place/$(TOP).v
GLOBAL_NETLIST = $(FLOW_DIR)/global/$(TOP).v
STAGE_SETUP = flow/setup.tcl flow/settings/setup.tcl

# A block with settings of its own (BLOCK_SETTINGS, a folder) runs each stage through
# flow/block_settings.tcl, which sources the block's files in place of the shared ones of the same
# name, and its stages' stamps hold those files too. Other blocks run the stage scripts directly,
# with the stamps' inputs as before.
BLOCK_SETTINGS ?=
export FLOW_BLOCK_SETTINGS := $(BLOCK_SETTINGS)
# The floorplan and spare checks' settings are no stage's input.
BLOCK_STAMP_FILES = $(if $(BLOCK_SETTINGS),flow/block_settings.tcl $(sort $(filter-out %/floorplan_check.tcl %/spares_check.tcl %/metal_eco.tcl,$(wildcard $(BLOCK_SETTINGS)/*.tcl))))
STAGE_RUN_WITH = $(if $(BLOCK_SETTINGS),FLOW_STAGE_SCRIPT=$(2) $(1) flow/block_settings.tcl,$(1) $(2))
STAGE_RUN = $(call STAGE_RUN_WITH,$(PNR),$(1))

.PHONY: unit-cells views synth floorplan scan grid global spares stitch channels place tree repair groute route fill final eco eco-gate-test gate-pins-test gds \
        check-clock-layers layout cells outline timing layout-image routed-image spare-image equiv-synth equiv-global equiv-place flow-clean FORCE

# A stage is redone when the content of its inputs changes: each stamp holds a sum over its
# inputs and the stamp of the stage before, and is rewritten only when that sum changes.
FORCE:

# SRAM run-time views
$(FLOW_DIR)/views/inputs.sha: FORCE
	@python3 flow/stamp.py $@ flow/views.py $(KIT_SRAM_LEF) $(KIT_SRAM_LIB)

$(MACRO_LIB): $(FLOW_DIR)/views/inputs.sha
	python3 flow/views.py --lef $(KIT_SRAM_LEF) --lib $(KIT_SRAM_LIB) --out $(FLOW_DIR)/views

$(MACRO_LEF): $(MACRO_LIB)

views: $(MACRO_LIB)

# Synthesis
$(FLOW_DIR)/synth/inputs.sha: $(FLOW_DIR)/views/inputs.sha FORCE
	@python3 flow/stamp.py $@ $< $(RTL_SOURCES) $(SDC_FILES) $(SYNTHESIS_SCRIPT) $(SLOW_LIB) flow/netlist_lanes.py \
	    --text $(SYNTHESIS_VERSION) DEFINES=$(DESIGN_DEFINES) LANES=$(LANES)

$(SYNTH_NETLIST): $(FLOW_DIR)/synth/inputs.sha | $(MACRO_LIB)
	@echo "== synthesis"
	rm -rf $(FLOW_DIR)/synth/stages && mkdir -p $(FLOW_DIR)/synth
	$(call synthesize,$(RTL_SOURCES),constraints/synthesis.sdc,$(FLOW_DIR)/synth)
	$(LANE_CHECK) --netlist $@ || { rm -f $@; exit 1; }
	$(OUTLINE)

synth: $(SYNTH_NETLIST)

# The netlist's lane count must be the design file's and the one that the build expects
LANE_CHECK = python3 flow/netlist_lanes.py --define $(DESIGN_LANES) --expected $(LANES)

OUTLINE = python3 flow/outline.py --netlist $(SYNTH_NETLIST) --lib $(SLOW_LIB) --cell-lef $(CELL_LEF) \
    --macro-lef $(MACRO_LEF) | tee $(FLOW_DIR)/synth/outline.txt

# Cells by unit, from a second synthesis that keeps the units whole. The netlist of record is flat.
UNIT_MODULES = input_framer input_fifo sequencer config_decoder coefficient_store analysis_bank analysis_fft \
    equalizer rls_engine synthesis_fft synthesis_bank output_queue

unit-cells: export SYNTH_UNITS = $(UNIT_MODULES)
unit-cells: | $(MACRO_LIB)
	rm -rf $(FLOW_DIR)/units && mkdir -p $(FLOW_DIR)/units
	$(call synthesize,$(RTL_SOURCES),constraints/synthesis.sdc,$(FLOW_DIR)/units)
	python3 flow/unit_cells.py --netlist $(FLOW_DIR)/units/$(TOP).v --top $(TOP) --lib $(SLOW_LIB) \
	    | tee $(FLOW_DIR)/units/units.txt

cells outline: $(SYNTH_NETLIST)
	$(OUTLINE)

# Floorplan, from the netlist
$(FLOW_DIR)/floorplan/inputs.sha: $(FLOW_DIR)/synth/inputs.sha FORCE
	@python3 flow/stamp.py $@ $< $(STAGE_SETUP) flow/floorplan.tcl flow/settings/floorplan.tcl flow/place_near.tcl $(BLOCK_STAMP_FILES) --text $(PNR_VERSION)

$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan/inputs.sha | $(SYNTH_NETLIST)
	@echo "== floorplan"
	@mkdir -p $(FLOW_DIR)/floorplan
	FLOW_STAGE=floorplan FLOW_STAGE_DIR=$(FLOW_DIR)/floorplan \
	    $(call STAGE_RUN,flow/floorplan.tcl) > $(FLOW_DIR)/floorplan/floorplan.log 2>&1 \
	    && $(PNR_LOG_CHECK) $(FLOW_DIR)/floorplan/floorplan.log \
	    || { tail -20 $(FLOW_DIR)/floorplan/floorplan.log; rm -f $@; exit 1; }
	@grep "^floorplan:" $(FLOW_DIR)/floorplan/floorplan.log

floorplan: $(FLOW_DIR)/floorplan/floorplan.odb

# Later stages read the database of the stage before: name, stage before, script, settings
define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha: $(FLOW_DIR)/$(2)/inputs.sha FORCE
	@python3 flow/stamp.py $$@ $$< $(STAGE_SETUP) $(3) $(4) $(BLOCK_STAMP_FILES) --text $(PNR_VERSION)

$(FLOW_DIR)/$(1)/$(1).odb: $(FLOW_DIR)/$(1)/inputs.sha | $(FLOW_DIR)/$(2)/$(2).odb
	@echo "== $(1)"
	@mkdir -p $(FLOW_DIR)/$(1)
	$(5)
	FLOW_STAGE=$(1) FLOW_STAGE_DIR=$(FLOW_DIR)/$(1) FLOW_INPUT_DB=$(FLOW_DIR)/$(2)/$(2).odb \
	    $(call STAGE_RUN,$(3)) > $(FLOW_DIR)/$(1)/$(1).log 2>&1 \
	    && $(PNR_LOG_CHECK) $(FLOW_DIR)/$(1)/$(1).log \
	    || { tail -20 $(FLOW_DIR)/$(1)/$(1).log; rm -f $$@; exit 1; }
	@grep "^$(1):" $(FLOW_DIR)/$(1)/$(1).log

$(1): $(FLOW_DIR)/$(1)/$(1).odb
endef

PADDING = python3 flow/padding.py --lib $(SLOW_LIB) --gds $(CELL_GDS) --lef $(CELL_LEF) --out $(FLOW_DIR)/global/padding.tcl

$(eval $(call layout_stage,scan,floorplan,flow/scan_swap.tcl,flow/settings/scan.tcl flow/gate_pins.tcl))
$(eval $(call layout_stage,grid,scan,flow/grid.tcl,flow/settings/grid.tcl flow/settings/floorplan.tcl))
$(eval $(call layout_stage,global,grid,flow/global.tcl,flow/settings/place.tcl flow/place_near.tcl flow/padding.py flow/npc_pairs.py flow/liberty.py,$(PADDING)))
$(eval $(call layout_stage,spares,global,flow/spares.tcl,flow/settings/scan.tcl flow/settings/spares.tcl))
$(eval $(call layout_stage,stitch,spares,flow/scan_stitch.tcl,flow/settings/scan.tcl))
$(eval $(call layout_stage,channels,stitch,flow/channels.tcl,flow/settings/channels.tcl))
$(eval $(call layout_stage,place,channels,flow/place.tcl,flow/settings/place.tcl flow/timing_reports.tcl))

# Stages after placement, timed at the slow and the fast corner
CORNER_SETUP = flow/corners.tcl flow/corner_reports.tcl flow/settings/corners.tcl

$(eval $(call layout_stage,tree,place,flow/tree.tcl,$(CORNER_SETUP) flow/settings/place.tcl flow/settings/tree.tcl))
$(eval $(call layout_stage,repair,tree,flow/repair.tcl,$(CORNER_SETUP) flow/settings/place.tcl flow/settings/repair.tcl))
$(eval $(call layout_stage,groute,repair,flow/groute.tcl,$(CORNER_SETUP) flow/settings/place.tcl flow/settings/route.tcl $(PNR_HOOKS)))
$(eval $(call layout_stage,route,groute,flow/route.tcl,$(CORNER_SETUP) flow/settings/place.tcl flow/settings/route.tcl $(PNR_HOOKS)))
$(eval $(call layout_stage,fill,route,flow/fill.tcl,$(CORNER_SETUP) flow/settings/fill.tcl))
$(eval $(call layout_stage,final,fill,flow/final.tcl,$(CORNER_SETUP)))

# ECO on the routed database. The stage stops before it starts when the final DEF has neighbours
# whose npc breaks npc.2 or any miss of the product rules, reserved tracks among them. The stage
# itself counts the nets named like an instance and the ports without a buffer.
ECO_INPUT_DEF = $(FLOW_DIR)/final/final.def
ECO_GATE = python3 flow/npc_pairs.py --def $(ECO_INPUT_DEF) --gds $(CELL_GDS) --lef $(CELL_LEF) \
        > $(FLOW_DIR)/eco/npc_pairs.log 2>&1 || { tail -5 $(FLOW_DIR)/eco/npc_pairs.log; exit 1; }; \
    tail -1 $(FLOW_DIR)/eco/npc_pairs.log; \
    $(RULES) --def $(ECO_INPUT_DEF) --report $(FLOW_DIR)/eco/rules.txt > $(FLOW_DIR)/eco/rules.log 2>&1 \
        || { grep "^rules:" $(FLOW_DIR)/eco/rules.log | tail -12; exit 1; }; \
    grep "^rules: reserved tracks [0-9]" $(FLOW_DIR)/eco/rules.log

$(eval $(call layout_stage,eco,final,flow/eco.tcl,$(CORNER_SETUP) flow/settings/place.tcl flow/settings/route.tcl flow/settings/fill.tcl flow/settings/eco.tcl flow/npc_pairs.py scripts/check_rules.py $(PNR_HOOKS),$$(ECO_GATE)))

# Hand-off layout: the routed database after its ECO
FINAL_DEF = $(FLOW_DIR)/eco/$(TOP).def
FINAL_NETLIST = $(FLOW_DIR)/eco/$(TOP).v
$(FINAL_DEF) $(FINAL_NETLIST): $(FLOW_DIR)/eco/eco.odb ;

# GDS, from the final DEF with the kit's layouts of the cells and the SRAM
FINAL_GDS = $(FLOW_DIR)/eco/$(TOP).gds

$(FINAL_GDS): $(FLOW_DIR)/eco/eco.odb flow/gds.py
	@echo "== gds"
	python3 flow/gds.py --def $(FINAL_DEF) --top $(TOP) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --macros $(SRAM) --out $@ \
	    > $(FLOW_DIR)/eco/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/eco/gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(FLOW_DIR)/eco/gds.log

gds: $(FINAL_GDS)

# Clock trunks on the routed DEF: met1 and met2 only within reach of a pin
check-clock-layers: $(FINAL_DEF)
	python3 flow/clock_layers.py --def $(FINAL_DEF) --lef $(CELL_LEF) $(MACRO_LEF)

layout: gds

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_DIR)/place/place.odb ;
$(GLOBAL_NETLIST): $(FLOW_DIR)/global/global.odb ;

# Timing by clock at the slow corner
timing: place
	python3 flow/timing_summary.py $(FLOW_DIR)/place/setup_endpoints.rpt

# Picture of the placed layout, drawn at 2 um a pixel so that cells show, then halved and
# reduced to 64 colours to keep it small
$(FLOW_DIR)/place/place.png: $(FLOW_DIR)/place/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_OUT=$(FLOW_DIR)/place/place_full.png IMAGE_RESOLUTION=2.0 \
	    openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(FLOW_DIR)/place/image.log 2>&1
	convert $(FLOW_DIR)/place/place_full.png -resize 50% -colors 64 $@ || cp $(FLOW_DIR)/place/place_full.png $@

layout-image: $(FLOW_DIR)/place/place.png

# Equivalence of the synthesized and the placed netlists to the RTL
equiv-synth: $(SYNTH_NETLIST)
	$(call prove_equal,$(SYNTH_NETLIST),$(FLOW_DIR)/equiv/synth)

equiv-global: $(GLOBAL_NETLIST)
	$(call prove_equal,$(GLOBAL_NETLIST),$(FLOW_DIR)/equiv/global)

equiv-place: place
	$(call prove_equal,$(PLACED_NETLIST),$(FLOW_DIR)/equiv/place,--stitched)

flow-clean:
	rm -rf $(FLOW_DIR)

# Picture of the routed layout, drawn like the placed one
$(FLOW_DIR)/eco/routed.png: $(FLOW_DIR)/eco/eco.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_OUT=$(FLOW_DIR)/eco/routed_full.png IMAGE_RESOLUTION=2.0 \
	    openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(FLOW_DIR)/eco/image.log 2>&1
	convert $(FLOW_DIR)/eco/routed_full.png -resize 50% -colors 64 $@ || cp $(FLOW_DIR)/eco/routed_full.png $@

routed-image: $(FLOW_DIR)/eco/routed.png

# Picture of the spare clusters on the routed layout, with the spares that a change uses marked
SPARE_PICTURE = python3 scripts/spare_picture.py --lef $(CELL_LEF) $(MACRO_LEF)

$(FLOW_DIR)/eco/spares.png: $(FINAL_DEF) scripts/spare_picture.py
	$(SPARE_PICTURE) --def $(FINAL_DEF) --out $@

spare-image: $(FLOW_DIR)/eco/spares.png

# The ECO stage must stop on a database that an earlier stage left unclean: the globally placed
# one, whose ports have no buffers yet, and a row in which an and2_0 abuts an o21ai_1. The same
# two cells one site apart must pass.
ECO_TEST_DIR = $(FLOW_DIR)/eco_test
NPC_PAIR_DEF = printf '%s\n' 'VERSION 5.8 ;' 'DESIGN npc_pair ;' 'UNITS DISTANCE MICRONS 1000 ;' 'COMPONENTS 2 ;' \
    '    - west sky130_fd_sc_hd__o21ai_1 + PLACED ( 0 0 ) N ;' \
    '    - east sky130_fd_sc_hd__and2_0 + PLACED ( $(1) 0 ) N ;' 'END COMPONENTS' 'END DESIGN' > $(2)
NPC_PAIRS_CHECK = python3 flow/npc_pairs.py --gds $(CELL_GDS) --lef $(CELL_LEF) --def

eco-gate-test: $(FLOW_DIR)/global/global.odb
	@mkdir -p $(ECO_TEST_DIR)
	$(MUST_FAIL) $(ECO_TEST_DIR)/ports.log "ports without a buffer" \
	    env FLOW_STAGE=eco FLOW_STAGE_DIR=$(ECO_TEST_DIR) FLOW_INPUT_DB=$(FLOW_DIR)/global/global.odb \
	    $(call STAGE_RUN,flow/eco.tcl)
	$(call NPC_PAIR_DEF,1840,$(ECO_TEST_DIR)/abutting.def)
	$(MUST_FAIL) $(ECO_TEST_DIR)/abutting.log "FAIL 1 neighbour pairs break the npc spacing" \
	    $(NPC_PAIRS_CHECK) $(ECO_TEST_DIR)/abutting.def
	$(call NPC_PAIR_DEF,2300,$(ECO_TEST_DIR)/apart.def)
	$(NPC_PAIRS_CHECK) $(ECO_TEST_DIR)/apart.def

# The scan stage's gate check must stop on the scanned database with one clock gate's test pin
# tied low
GATE_PINS_TEST_DIR = $(FLOW_DIR)/gate_pins_test

gate-pins-test: $(FLOW_DIR)/scan/scan.odb
	@mkdir -p $(GATE_PINS_TEST_DIR)
	$(MUST_FAIL) $(GATE_PINS_TEST_DIR)/tied_low.log "clock gates with the test pin off scan_en" \
	    env FLOW_STAGE=gate_pins_test FLOW_STAGE_DIR=$(GATE_PINS_TEST_DIR) FLOW_INPUT_DB=$(FLOW_DIR)/scan/scan.odb \
	    $(call STAGE_RUN,tests/checks/gate_pin_tied_low.tcl)
