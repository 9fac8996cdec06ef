# Hand-off views

# Metal revision. Given the build folder of a metal-only change, the views show the revision's
# layout in a folder of their own, and the manifest names the revision, its base and its sign-off.
# The base's views stay where they are.
HANDOFF_REVISION_BUILD ?=
ifneq ($(HANDOFF_REVISION_BUILD),)
HANDOFF_REVISION ?= metal revision of the $(RECORD_DEF_RELEASE) base
HANDOFF_DIR ?= $(HANDOFF_REVISION_BUILD)/handoff
HANDOFF_SOURCE_DB ?= $(HANDOFF_REVISION_BUILD)/metal/metal_eco.odb
HANDOFF_SOURCE_DEF ?= $(HANDOFF_REVISION_BUILD)/metal/$(TOP).def
HANDOFF_SOURCE_GDS ?= $(HANDOFF_REVISION_BUILD)/metal/$(TOP).gds
HANDOFF_SOURCE_NETLIST ?= $(HANDOFF_REVISION_BUILD)/metal/$(TOP).v
HANDOFF_SIGNOFF ?= build/signoff/$(BLOCK)_$(notdir $(HANDOFF_REVISION_BUILD))
HANDOFF_BASE_DEF ?= $(FINAL_DEF)
HANDOFF_BASE_GDS ?= $(FINAL_GDS)
endif

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift

# Cell of the views. The design of record keeps the RTL top's name. The four-lane grade takes
# its block's name in every view, so that a chip library can hold both grades.
HANDOFF_CELL ?= $(BLOCK)

# Label of the run that builds the views, for the manifest
HANDOFF_RUN ?= unlabelled

# Layout that the views show, with its stitching report
HANDOFF_SOURCE_DB ?= $(FLOW_DIR)/eco/eco.odb
HANDOFF_SOURCE_DEF ?= $(FINAL_DEF)
HANDOFF_SOURCE_GDS ?= $(FINAL_GDS)
HANDOFF_SOURCE_NETLIST ?= $(FINAL_NETLIST)
HANDOFF_CHAINS ?= $(FLOW_DIR)/stitch/chains.txt
HANDOFF_LAYOUT ?=

# Layout of record: the ECO stage's database and DEF. A cell renamed for hand-off gets the DEF
# under its name and a database read back from that DEF. The other views are written from the
# delivered database.
HANDOFF_DB = $(HANDOFF_DIR)/$(HANDOFF_CELL).odb
HANDOFF_DEF = $(HANDOFF_DIR)/$(HANDOFF_CELL).def
HANDOFF_GDS = $(HANDOFF_DIR)/$(HANDOFF_CELL).gds
HANDOFF_INPUTS = $(HANDOFF_DB) flow/handoff.tcl flow/settings/handoff.tcl flow/settings/setup.tcl \
    flow/settings/floorplan.tcl flow/settings/corners.tcl $(SDC_FILES) $(BLOCK_STAMP_FILES)

HANDOFF_LAYOUT_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_CELL),.lef .v .pwr.v)
HANDOFF_SDC_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(HANDOFF_CELL).$(mode).%.sdc))
HANDOFF_TIMING_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_CELL).$(corner).lib \
    $(HANDOFF_DIR)/$(HANDOFF_CELL).$(corner).spef)
HANDOFF_MASKS = $(HANDOFF_DIR)/$(HANDOFF_CELL).masks.txt
HANDOFF_REPORTS = $(HANDOFF_DIR)/$(HANDOFF_CELL).rules.txt $(HANDOFF_DIR)/$(HANDOFF_CELL).scan.txt \
    $(HANDOFF_DIR)/$(HANDOFF_CELL).spares.txt $(if $(HANDOFF_REVISION_BUILD),$(HANDOFF_MASKS))
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_LAYOUT_VIEWS) \
    $(HANDOFF_SDC_VIEWS) $(HANDOFF_TIMING_VIEWS) $(HANDOFF_REPORTS)
HANDOFF_MANIFEST = $(HANDOFF_DIR)/$(HANDOFF_CELL).manifest.txt

HANDOFF_CHECK = python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --top $(HANDOFF_CELL) --module $(TOP) \
    --signed-def $(HANDOFF_SOURCE_DEF) --signed-gds $(HANDOFF_SOURCE_GDS) --signed-netlist $(HANDOFF_SOURCE_NETLIST) \
    --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" --timer "$(PNR)" \
    --macro-lib $(KIT_SRAM_LIB) --chains $(HANDOFF_CHAINS) $(if $(HANDOFF_LAYOUT),--layout "$(HANDOFF_LAYOUT)") \
    $(if $(HANDOFF_REVISION_BUILD),--revision "$(HANDOFF_REVISION)" --base-def $(HANDOFF_BASE_DEF) \
    --base-gds $(HANDOFF_BASE_GDS) --signoff-report $(HANDOFF_SIGNOFF)/report.json)

SCAN_CHAINS = $(LAYOUT_PYTHON) scripts/scan_chains.py --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
    --macro-lef $(MACRO_LEF)

.PHONY: handoff handoff-test gds-masks gds-masks-test

# Extraction of the parasitics views. OpenROAD extracts them from the delivered DEF, as sign-off
# does, because the router's own extraction reads more wire capacitance than sign-off's from the
# same rules and the views then time the block slower than it signs off.
HANDOFF_EXTRACTOR = openroad -threads $(THREADS) -no_splash -exit

# One session: $(1) its log, $(2) its task, $(3) corner, $(4) mode, $(5) its outputs, $(6) the
# tool, the router unless given
define handoff_session
	@echo "== handoff $(1)"
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DEF=$(HANDOFF_DEF) \
	    HANDOFF_TASK=$(2) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(4) HANDOFF_MODES="$(HANDOFF_MODES)" \
	    $(call STAGE_RUN_WITH,$(or $(6),$(PNR)),flow/handoff.tcl) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	    && $(PNR_LOG_CHECK) $(HANDOFF_WORK)/$(1).log \
	    || { tail -20 $(HANDOFF_WORK)/$(1).log; rm -f $(5); exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/$(1).log
endef

ifeq ($(HANDOFF_CELL),$(TOP))
# Routed database and DEF of the layout of record
$(HANDOFF_DB): $(HANDOFF_SOURCE_DB)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DEF): $(HANDOFF_SOURCE_DEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# GDS of the routed layout
$(HANDOFF_GDS): $(HANDOFF_SOURCE_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
else
# Routed DEF under the cell's name
$(HANDOFF_DEF): $(HANDOFF_SOURCE_DEF) flow/rename_design.py
	@echo "== handoff rename"
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/rename_design.py --def $< --design $(TOP) --name $(HANDOFF_CELL) --out $@ || { rm -f $@; exit 1; }

# Database read back from the renamed DEF, because the database cannot rename its block
$(HANDOFF_DB): $(HANDOFF_DEF) flow/handoff.tcl flow/settings/setup.tcl
	$(call handoff_session,database,database,,,$@)

# GDS merged from the renamed DEF, with the cell's name on its top
$(HANDOFF_GDS): $(HANDOFF_DEF) flow/gds.py
	@echo "== handoff gds"
	@mkdir -p $(HANDOFF_WORK)
	python3 flow/gds.py --def $(HANDOFF_DEF) --top $(HANDOFF_CELL) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --macros $(SRAM) --out $@ \
	    > $(HANDOFF_WORK)/gds.log 2>&1 || { tail -20 $(HANDOFF_WORK)/gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(HANDOFF_WORK)/gds.log
endif

# Abstract and netlists
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_INPUTS)
	$(call handoff_session,layout,layout,,,$(HANDOFF_LAYOUT_VIEWS))

# Parasitics of one corner
$(HANDOFF_DIR)/$(HANDOFF_CELL).%.spef: $(HANDOFF_DEF) $(HANDOFF_INPUTS)
	$(call handoff_session,parasitics.$*,parasitics,$*,,$@,$(HANDOFF_EXTRACTOR))

# Constraints of one mode at one corner, whose port delays are numbers taken on that corner's
# parasitics
define handoff_constraints
$(HANDOFF_DIR)/$(HANDOFF_CELL).$(2).$(1).sdc: $(HANDOFF_DIR)/$(HANDOFF_CELL).$(1).spef $(HANDOFF_INPUTS)
	$$(call handoff_session,constraints.$(2).$(1),constraints,$(1),$(2),$$@)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_constraints,$(corner),$(mode)))))

# Timing view of one corner, under that corner's constraints. Each corner has a session of its
# own, because with several corners loaded a view can take another corner's clock-to-output delays.
$(HANDOFF_DIR)/$(HANDOFF_CELL).%.lib: $(HANDOFF_DIR)/$(HANDOFF_CELL).%.spef $(HANDOFF_DIR)/$(HANDOFF_CELL).func.%.sdc $(HANDOFF_INPUTS)
	$(call handoff_session,view.$*,view,$*,,$@)

# Product rule check on the delivered DEF, with the rule table that it applied
$(HANDOFF_DIR)/$(HANDOFF_CELL).rules.txt: $(HANDOFF_DEF) scripts/check_rules.py scripts/rules_report.py flow/padding.py \
        flow/settings/floorplan.tcl flow/settings/corners.tcl
	@echo "== handoff rules"
	@mkdir -p $(HANDOFF_WORK)
	$(RULES) --def $(HANDOFF_DEF) --report $(HANDOFF_WORK)/rules_offending.txt > $(HANDOFF_WORK)/rules.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/rules.log; exit 1; }
	python3 scripts/rules_report.py --log $(HANDOFF_WORK)/rules.log --offending $(HANDOFF_WORK)/rules_offending.txt \
	    --lib $(SLOW_LIB) --out $@

# Scan chains of the delivered DEF, held to the stitching report
HANDOFF_SHIFT_SDC = $(HANDOFF_DIR)/$(HANDOFF_CELL).shift.$(firstword $(HANDOFF_CORNERS)).sdc

$(HANDOFF_DIR)/$(HANDOFF_CELL).scan.txt: $(HANDOFF_DEF) $(HANDOFF_SHIFT_SDC) $(HANDOFF_CHAINS) \
        scripts/scan_chains.py flow/settings/scan.tcl
	@echo "== handoff scan chains"
	$(SCAN_CHAINS) --def $(HANDOFF_DEF) --chains $(HANDOFF_CHAINS) \
	    --sdc $(HANDOFF_SHIFT_SDC) --out $@ > $(HANDOFF_WORK)/scan.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/scan.log; rm -f $@; exit 1; }
	grep "^scan:" $(HANDOFF_WORK)/scan.log

# Spare cells of the delivered DEF, with their places, for the chip's later metal-only changes. A
# revision's list marks the spares that its change uses and gives what is left of each function.
# Its reach is reported and not judged, since every used spare leaves a hole in the grid.
ifeq ($(HANDOFF_REVISION_BUILD),)
$(HANDOFF_DIR)/$(HANDOFF_CELL).spares.txt: $(HANDOFF_DEF) scripts/spare_list.py
	python3 scripts/spare_list.py --def $(HANDOFF_DEF) --out $@ || { rm -f $@; exit 1; }
else
$(HANDOFF_DIR)/$(HANDOFF_CELL).spares.txt: $(HANDOFF_DEF) $(HANDOFF_BASE_DEF) scripts/spare_list.py scripts/check_spares.py
	@echo "== handoff spares"
	@mkdir -p $(HANDOFF_WORK)
	$(SPARES_CHECK) --def $(HANDOFF_DEF) --unjudged --report $(HANDOFF_WORK)/spares_reach.txt > $(HANDOFF_WORK)/spares_reach.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/spares_reach.log; exit 1; }
	python3 scripts/spare_list.py --def $(HANDOFF_DEF) --base-def $(HANDOFF_BASE_DEF) \
	    --reach $(HANDOFF_WORK)/spares_reach.txt --out $@ || { rm -f $@; exit 1; }

# Masks of the delivered GDS that differ from the base's, with the base layers held
$(HANDOFF_MASKS): $(HANDOFF_GDS) $(HANDOFF_BASE_GDS) scripts/gds_masks.py
	@echo "== handoff masks"
	@mkdir -p $(HANDOFF_WORK)
	$(GDS_MASKS) --base $(HANDOFF_BASE_GDS) --base-top $(TOP) --revision $(HANDOFF_GDS) --top $(HANDOFF_CELL) \
	    --base-layers-fixed --report $@.new > $(HANDOFF_WORK)/masks.log 2>&1 \
	    || { grep "FAIL" $(HANDOFF_WORK)/masks.log; rm -f $@.new; exit 1; }
	@grep "changed\|PASS" $(HANDOFF_WORK)/masks.log
	mv $@.new $@
endif

# Manifest of every view. It is written at each call, because the commit and the run label
# can change while the views stay.
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) FORCE
	python3 scripts/manifest.py --dir $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" $(if $(HANDOFF_LAYOUT),--layout "$(HANDOFF_LAYOUT)") \
	    $(if $(filter-out $(TOP),$(HANDOFF_CELL)),--cell $(HANDOFF_CELL) --module $(TOP)) \
	    $(if $(HANDOFF_REVISION_BUILD),--revision "$(HANDOFF_REVISION)" --base-def $(HANDOFF_BASE_DEF) \
	    --signoff-report $(HANDOFF_SIGNOFF)/report.json) --out $@ $(notdir $(HANDOFF_VIEWS))

handoff: $(HANDOFF_MANIFEST)
	$(HANDOFF_CHECK)

# The check must fail on an abstract that lacks one port, on a folder without views, on
# constraints that source a file, name a port that does not exist, call an unknown command or
# carry a port delay 0.1 ns off, for a whole group or for one port of it, on a manifest whose checksum disagrees with its view, on a
# scan chain out of its order, on a spare list without one spare, on a manifest that names another layout where one is given,
# for a renamed cell, on an abstract or a timing view that keeps the RTL top's name, and, for a metal revision, on a spare list
# that marks a used spare unused or names no base, on a masks file of another GDS or with a base layer changed, on a manifest
# without the revision, and on a sign-off report that did not pass
HANDOFF_TEST = $(HANDOFF_WORK)/test
HANDOFF_FUNC_SDC = $(HANDOFF_DIR)/$(HANDOFF_CELL).func.$(firstword $(HANDOFF_CORNERS)).sdc

handoff-test: $(HANDOFF_MANIFEST)
	@mkdir -p $(HANDOFF_TEST)/empty
	awk '/^  PIN scan_out\[7\]$$/ { skip = 1 } !skip { print } /^  END scan_out\[7\]$$/ { skip = 0 }' \
	    $(HANDOFF_DIR)/$(HANDOFF_CELL).lef > $(HANDOFF_TEST)/missing_pin.lef
	$(MUST_FAIL) $(HANDOFF_TEST)/missing_pin.log "FAIL LEF pins: missing scan_out[7]" \
	    $(HANDOFF_CHECK) --lef $(HANDOFF_TEST)/missing_pin.lef
	$(MUST_FAIL) $(HANDOFF_TEST)/no_views.log "FAIL view $(HANDOFF_CELL).lef: missing" \
	    $(HANDOFF_CHECK) --dir $(HANDOFF_TEST)/empty
	sed '/^source constraints/d; 3a source constraints/ports.sdc' $(HANDOFF_FUNC_SDC) > $(HANDOFF_TEST)/sources.sdc
	$(MUST_FAIL) $(HANDOFF_TEST)/sources.log "FAIL func ss_100C_1v60 constraints alone: sources constraints/ports.sdc" \
	    $(HANDOFF_CHECK) --sdc func.ss_100C_1v60=$(HANDOFF_TEST)/sources.sdc
	sed 's/get_ports s_axis_tready/get_ports s_axis_tredy/' $(HANDOFF_FUNC_SDC) > $(HANDOFF_TEST)/misspelled.sdc
	$(MUST_FAIL) $(HANDOFF_TEST)/misspelled.log "s_axis_tredy' not found" \
	    $(HANDOFF_CHECK) --sdc func.ss_100C_1v60=$(HANDOFF_TEST)/misspelled.sdc
	sed 's/^set_load /set_lode /' $(HANDOFF_SHIFT_SDC) > $(HANDOFF_TEST)/unknown.sdc
	$(MUST_FAIL) $(HANDOFF_TEST)/unknown.log "FAIL shift ss_100C_1v60 constraints alone: unknown command set_lode" \
	    $(HANDOFF_CHECK) --sdc shift.ss_100C_1v60=$(HANDOFF_TEST)/unknown.sdc
	awk '/^set_input_delay .* -max .*m_axis_tready/ { $$5 = sprintf("%.3f", $$5 + 0.1) } { print }' \
	    $(HANDOFF_FUNC_SDC) > $(HANDOFF_TEST)/shifted.sdc
	$(MUST_FAIL) $(HANDOFF_TEST)/shifted.log "FAIL func ss_100C_1v60 agreement: m_axis_tready setup" \
	    $(HANDOFF_CHECK) --sdc func.ss_100C_1v60=$(HANDOFF_TEST)/shifted.sdc
	awk '{ print } /^set_input_delay -clock clk_fe -max / && !done { $$5 = sprintf("%.3f", $$5 + 0.1); \
	    $$6 = "[get_ports {s_axis_tdata[5]}]"; NF = 6; print; done = 1 }' $(HANDOFF_FUNC_SDC) > $(HANDOFF_TEST)/one_port.sdc
	$(MUST_FAIL) $(HANDOFF_TEST)/one_port.log "FAIL func ss_100C_1v60 agreement: s_axis_tdata[5] setup" \
	    $(HANDOFF_CHECK) --sdc func.ss_100C_1v60=$(HANDOFF_TEST)/one_port.sdc
	awk '$$1 == "$(HANDOFF_CELL).lef" { $$3 = ($$3 ~ /^0/ ? "1" : "0") substr($$3, 2) } { print }' $(HANDOFF_MANIFEST) > $(HANDOFF_TEST)/manifest.txt
	$(MUST_FAIL) $(HANDOFF_TEST)/manifest.log "FAIL manifest $(HANDOFF_CELL).lef: checksum" \
	    $(HANDOFF_CHECK) --manifest $(HANDOFF_TEST)/manifest.txt
	awk '/^chain / { chain = ($$2 == 3); row = 0 } chain && /^  / && ++row == 2 { held = $$0; next } { print } row == 3 && held != "" { print held; held = "" }' \
	    $(HANDOFF_CHAINS) > $(HANDOFF_TEST)/chains.txt
	awk '!done && /^spare_/ { done = 1; next } { print }' $(HANDOFF_DIR)/$(HANDOFF_CELL).spares.txt > $(HANDOFF_TEST)/spares.txt
	$(MUST_FAIL) $(HANDOFF_TEST)/spares.log "FAIL spare list: 1 spares of the DEF missing or elsewhere" \
	    $(HANDOFF_CHECK) --spares $(HANDOFF_TEST)/spares.txt
	$(MUST_FAIL) $(HANDOFF_TEST)/scan.log "FAIL chain 3 differs from the stitching" \
	    $(SCAN_CHAINS) --def $(HANDOFF_DEF) --chains $(HANDOFF_TEST)/chains.txt \
	    --sdc $(HANDOFF_SHIFT_SDC) --out $(HANDOFF_TEST)/scan.txt
ifneq ($(HANDOFF_CELL),$(TOP))
	sed 's/^MACRO $(HANDOFF_CELL)$$/MACRO $(TOP)/; s/^END $(HANDOFF_CELL)$$/END $(TOP)/' \
	    $(HANDOFF_DIR)/$(HANDOFF_CELL).lef > $(HANDOFF_TEST)/old_name.lef
	$(MUST_FAIL) $(HANDOFF_TEST)/old_name_lef.log "FAIL LEF cell name: MACRO $(TOP), where the cell is $(HANDOFF_CELL)" \
	    $(HANDOFF_CHECK) --lef $(HANDOFF_TEST)/old_name.lef
	sed 's/^\(  *cell *( *"*\)$(HANDOFF_CELL)\("* *)\)/\1$(TOP)\2/' \
	    $(HANDOFF_DIR)/$(HANDOFF_CELL).ss_100C_1v60.lib > $(HANDOFF_TEST)/old_name.lib
	$(MUST_FAIL) $(HANDOFF_TEST)/old_name_lib.log "FAIL ss_100C_1v60 timing cell name: cell $(TOP), where the cell is $(HANDOFF_CELL)" \
	    $(HANDOFF_CHECK) --liberty ss_100C_1v60=$(HANDOFF_TEST)/old_name.lib
endif
ifneq ($(HANDOFF_LAYOUT),)
	sed 's/^# layout .*/# layout another/' $(HANDOFF_MANIFEST) > $(HANDOFF_TEST)/layout_manifest.txt
	$(MUST_FAIL) $(HANDOFF_TEST)/layout.log "FAIL manifest layout: names another" \
	    $(HANDOFF_CHECK) --manifest $(HANDOFF_TEST)/layout_manifest.txt
endif
ifneq ($(HANDOFF_REVISION_BUILD),)
	awk '!done && !/^#/ && $$7 == "used" { $$7 = "unused"; done = 1 } { print }' $(HANDOFF_DIR)/$(HANDOFF_CELL).spares.txt \
	    > $(HANDOFF_TEST)/unmarked.spares.txt
	$(MUST_FAIL) $(HANDOFF_TEST)/unmarked.log "FAIL spare marks: 1 spares marked otherwise than the DEF wires them" \
	    $(HANDOFF_CHECK) --spares $(HANDOFF_TEST)/unmarked.spares.txt
	sed 's/^\(# revision .* sha256 \)[0-9a-f]*$$/\10000000000000000000000000000000000000000000000000000000000000000/' \
	    $(HANDOFF_MASKS) > $(HANDOFF_TEST)/other.masks.txt
	$(MUST_FAIL) $(HANDOFF_TEST)/other_masks.log "not the delivered GDS" \
	    $(HANDOFF_CHECK) --masks $(HANDOFF_TEST)/other.masks.txt
	awk '!done && $$3 == "base" && $$4 == "same" { $$4 = "changed"; done = 1 } { print }' \
	    $(HANDOFF_MASKS) > $(HANDOFF_TEST)/base.masks.txt
	$(MUST_FAIL) $(HANDOFF_TEST)/base_masks.log "FAIL masks: base layer" \
	    $(HANDOFF_CHECK) --masks $(HANDOFF_TEST)/base.masks.txt
	sed '/^# revision /d' $(HANDOFF_MANIFEST) > $(HANDOFF_TEST)/revision_manifest.txt
	$(MUST_FAIL) $(HANDOFF_TEST)/revision.log "FAIL manifest revision: names no revision" \
	    $(HANDOFF_CHECK) --manifest $(HANDOFF_TEST)/revision_manifest.txt
	sed '/^# metal revision of /d' $(HANDOFF_DIR)/$(HANDOFF_CELL).spares.txt > $(HANDOFF_TEST)/baseless.spares.txt
	$(MUST_FAIL) $(HANDOFF_TEST)/baseless.log "FAIL spare list revision: names no base" \
	    $(HANDOFF_CHECK) --spares $(HANDOFF_TEST)/baseless.spares.txt
	sed 's/"verdict": *"PASS"/"verdict": "FAIL"/' $(HANDOFF_SIGNOFF)/report.json > $(HANDOFF_TEST)/report.json
	$(MUST_FAIL) $(HANDOFF_TEST)/signoff.log "FAIL sign-off report: verdict FAIL" \
	    $(HANDOFF_CHECK) --signoff-report $(HANDOFF_TEST)/report.json
endif

# Masks that change between a base GDS and its metal revision, by default the design of record's
# and the rehearsal's. The comparison must fail, naming a base layer, on the revision with one
# standard cell moved by 3 um.
GDS_MASKS = python3 scripts/gds_masks.py --tech $(PLATFORM_DIR)/sky130hd.lyt --threads $(THREADS)
MASKS_BASE_GDS ?= $(FINAL_GDS)
MASKS_GDS ?= build/rehearsal/metal/$(TOP).gds
MASKS_DIR ?= $(BUILD)/masks

gds-masks:
	@mkdir -p $(MASKS_DIR)
	$(GDS_MASKS) --base $(MASKS_BASE_GDS) --revision $(MASKS_GDS) --base-layers-fixed --report $(MASKS_DIR)/masks.txt

gds-masks-test:
	rm -rf $(MASKS_DIR)/test && mkdir -p $(MASKS_DIR)/test
	python3 tests/checks/gds_moved_cell.py --gds $(MASKS_GDS) --out $(MASKS_DIR)/test/moved_cell.gds
	$(MUST_FAIL) $(MASKS_DIR)/test/moved_cell.log "FAIL base layer diff.drawing 65/20 changed" \
	    $(GDS_MASKS) --base $(MASKS_BASE_GDS) --revision $(MASKS_DIR)/test/moved_cell.gds --base-layers-fixed \
	    --report $(MASKS_DIR)/test/moved_cell.txt
	$(MUST_FAIL) $(MASKS_DIR)/test/missing.log "FAIL revision GDS $(MASKS_DIR)/test/missing.gds is missing" \
	    $(GDS_MASKS) --base $(MASKS_BASE_GDS) --revision $(MASKS_DIR)/test/missing.gds --report $(MASKS_DIR)/test/missing.txt
	echo "not a layout" > $(MASKS_DIR)/test/unreadable.gds
	$(MUST_FAIL) $(MASKS_DIR)/test/unreadable.log "FAIL revision GDS $(MASKS_DIR)/test/unreadable.gds is unreadable" \
	    $(GDS_MASKS) --base $(MASKS_BASE_GDS) --revision $(MASKS_DIR)/test/unreadable.gds --report $(MASKS_DIR)/test/unreadable.txt
	$(MUST_FAIL) $(MASKS_DIR)/test/top.log "FAIL top cell another_top not found in revision GDS" \
	    $(GDS_MASKS) --base $(MASKS_BASE_GDS) --revision $(MASKS_GDS) --top another_top --report $(MASKS_DIR)/test/top.txt
	@echo "gds-masks-test: the comparison fails on a moved cell, a missing or unreadable GDS and an unknown top, as it must"
