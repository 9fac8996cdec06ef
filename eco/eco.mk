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
