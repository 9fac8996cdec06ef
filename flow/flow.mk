# Layout flow

TOP ?= subband_equalizer
BUILD ?= build
FLOW_DIR = $(BUILD)/flow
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

SYNTH_NETLIST = $(FLOW_DIR)/synth/$(TOP).v
PLACED_DEF = $(FLOW_DIR)/place/place.def
PLACED_NETLIST = $(FLOW_DIR)/place/$(TOP).v
GLOBAL_NETLIST = $(FLOW_DIR)/global/$(TOP).v
STAGE_SETUP = flow/setup.tcl flow/settings/setup.tcl

.PHONY: views synth floorplan scan grid global stitch place layout cells outline timing \
        layout-image equiv-synth equiv-global equiv-place flow-clean FORCE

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
	@python3 flow/stamp.py $@ $< $(RTL_SOURCES) $(SDC_FILES) $(SYNTHESIS_SCRIPT) $(SLOW_LIB) --text $(SYNTHESIS_VERSION)

$(SYNTH_NETLIST): $(FLOW_DIR)/synth/inputs.sha | $(MACRO_LIB)
	@echo "== synthesis"
	rm -rf $(FLOW_DIR)/synth/stages && mkdir -p $(FLOW_DIR)/synth
	$(call synthesize,$(RTL_SOURCES),constraints/func.sdc,$(FLOW_DIR)/synth)
	$(OUTLINE)

synth: $(SYNTH_NETLIST)

OUTLINE = python3 flow/outline.py --netlist $(SYNTH_NETLIST) --lib $(SLOW_LIB) --cell-lef $(CELL_LEF) \
    --macro-lef $(MACRO_LEF) | tee $(FLOW_DIR)/synth/outline.txt

cells outline: $(SYNTH_NETLIST)
	$(OUTLINE)

# Floorplan, from the netlist
$(FLOW_DIR)/floorplan/inputs.sha: $(FLOW_DIR)/synth/inputs.sha FORCE
	@python3 flow/stamp.py $@ $< $(STAGE_SETUP) flow/floorplan.tcl flow/settings/floorplan.tcl flow/place_near.tcl --text $(PNR_VERSION)

$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan/inputs.sha | $(SYNTH_NETLIST)
	@echo "== floorplan"
	@mkdir -p $(FLOW_DIR)/floorplan
	FLOW_STAGE=floorplan FLOW_STAGE_DIR=$(FLOW_DIR)/floorplan \
	    $(PNR) flow/floorplan.tcl > $(FLOW_DIR)/floorplan/floorplan.log 2>&1 \
	    && $(PNR_LOG_CHECK) $(FLOW_DIR)/floorplan/floorplan.log \
	    || { tail -20 $(FLOW_DIR)/floorplan/floorplan.log; rm -f $@; exit 1; }
	@grep "^floorplan:" $(FLOW_DIR)/floorplan/floorplan.log

floorplan: $(FLOW_DIR)/floorplan/floorplan.odb

# Later stages read the database of the stage before: name, stage before, script, settings
define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha: $(FLOW_DIR)/$(2)/inputs.sha FORCE
	@python3 flow/stamp.py $$@ $$< $(STAGE_SETUP) $(3) $(4) --text $(PNR_VERSION)

$(FLOW_DIR)/$(1)/$(1).odb: $(FLOW_DIR)/$(1)/inputs.sha | $(FLOW_DIR)/$(2)/$(2).odb
	@echo "== $(1)"
	@mkdir -p $(FLOW_DIR)/$(1)
	$(5)
	FLOW_STAGE=$(1) FLOW_STAGE_DIR=$(FLOW_DIR)/$(1) FLOW_INPUT_DB=$(FLOW_DIR)/$(2)/$(2).odb \
	    $(PNR) $(3) > $(FLOW_DIR)/$(1)/$(1).log 2>&1 \
	    && $(PNR_LOG_CHECK) $(FLOW_DIR)/$(1)/$(1).log \
	    || { tail -20 $(FLOW_DIR)/$(1)/$(1).log; rm -f $$@; exit 1; }
	@grep "^$(1):" $(FLOW_DIR)/$(1)/$(1).log

$(1): $(FLOW_DIR)/$(1)/$(1).odb
endef

PADDING = python3 flow/padding.py --lib $(SLOW_LIB) --out $(FLOW_DIR)/global/padding.tcl

$(eval $(call layout_stage,scan,floorplan,flow/scan_swap.tcl,flow/settings/scan.tcl))
$(eval $(call layout_stage,grid,scan,flow/grid.tcl,flow/settings/grid.tcl flow/settings/floorplan.tcl))
$(eval $(call layout_stage,global,grid,flow/global.tcl,flow/settings/place.tcl flow/place_near.tcl flow/padding.py flow/liberty.py,$(PADDING)))
$(eval $(call layout_stage,stitch,global,flow/scan_stitch.tcl,flow/settings/scan.tcl))
$(eval $(call layout_stage,place,stitch,flow/place.tcl,flow/settings/place.tcl flow/timing_reports.tcl))

layout: place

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
