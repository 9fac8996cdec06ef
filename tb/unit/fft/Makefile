# FFT unit tests

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/fft
JOBS  ?= 4

RTL := $(addprefix $(ROOT)/rtl/,analysis_fft.sv synthesis_fft.sv fft16_engine.sv fft_butterfly.sv \
	fft_twiddle_table.sv clock_gate.sv sram_256x32.sv)
MODELS := $(wildcard $(ROOT)/tb/models/*.v)
CONFIG := $(CURDIR)/models.vlt
BENCH  := $(CURDIR)/fft_unit_tb.sv

VERILATOR_BUILD := verilator --binary --timing --assert -j $(JOBS) --x-assign unique --x-initial unique
RANDOM_START    := +verilator+rand+reset+2

.PHONY: test lint vectors negative clean

test: lint analysis_4 synthesis_4 analysis_2 synthesis_2 negative
	@echo "fft unit tests: all passed"

lint:
	@for lanes in 4 2; do \
		for top in analysis_fft synthesis_fft; do \
			echo "lint $$top at $$lanes lanes"; \
			verilator --lint-only -Wall $(CONFIG) $(RTL) $(MODELS) --top-module $$top -GLANES=$$lanes || exit 1; \
		done; \
	done

vectors: $(BUILD)/forward/expected.hex $(BUILD)/inverse/expected.hex

$(BUILD)/forward/expected.hex: make_vectors.py $(ROOT)/model/datapath.py
	python3 make_vectors.py --blocks 40 --seed 11 --output $(BUILD)/forward

$(BUILD)/inverse/expected.hex: make_vectors.py $(ROOT)/model/datapath.py
	python3 make_vectors.py --inverse --blocks 40 --seed 12 --output $(BUILD)/inverse

# one bench for each unit and lane count, named unit_lanes
unit_of  = $(word 1,$(subst _, ,$(1)))
lanes_of = $(word 2,$(subst _, ,$(1)))

$(BUILD)/%/fft_unit_tb: $(BENCH) $(RTL) $(MODELS) $(CONFIG)
	@mkdir -p $(BUILD)/$*
	$(VERILATOR_BUILD) -GINVERSE=$(if $(filter synthesis,$(call unit_of,$*)),1,0) -GLANES=$(call lanes_of,$*) \
		--top-module fft_unit_tb -Mdir $(BUILD)/$*/obj -o ../fft_unit_tb $(CONFIG) $(BENCH) $(RTL) $(MODELS) \
		> $(BUILD)/$*.build.log

# two runs a unit: holds between frames, then holds in any cycle
define unit_runs
.PHONY: $(1)_$(2)
$(1)_$(2): $(BUILD)/$(1)_$(2)/fft_unit_tb vectors
	@echo "run $(1)_fft at $(2) lanes, seed 1"
	$$< +vectors=$(BUILD)/$(3) +seed=1 $(RANDOM_START) > $(BUILD)/$(1)_$(2)/seed1.log
	@grep -E "^(PASS|FAIL)" $(BUILD)/$(1)_$(2)/seed1.log
	@echo "run $(1)_fft at $(2) lanes, seed 2, holds anywhere"
	$$< +vectors=$(BUILD)/$(3) +seed=2 +holds_anywhere +hold_percent=30 $(RANDOM_START) \
		> $(BUILD)/$(1)_$(2)/seed2.log
	@grep -E "^(PASS|FAIL)" $(BUILD)/$(1)_$(2)/seed2.log
endef

$(foreach lanes,4 2,$(eval $(call unit_runs,analysis,$(lanes),forward)))
$(foreach lanes,4 2,$(eval $(call unit_runs,synthesis,$(lanes),inverse)))

# each of these runs must fail, with the message named
negative: $(BUILD)/analysis_4/fft_unit_tb $(BUILD)/synthesis_4/fft_unit_tb $(BUILD)/analysis_2/fft_unit_tb vectors
	@echo "check that a wrong expected word fails"
	@! $(BUILD)/analysis_4/fft_unit_tb +vectors=$(BUILD)/forward +flip_expected=1000 \
		> $(BUILD)/negative_flip.log 2>&1
	@grep -q MISMATCH $(BUILD)/negative_flip.log
	@echo "check that an access in an even cycle fails"
	@! $(BUILD)/synthesis_4/fft_unit_tb +vectors=$(BUILD)/inverse +even_read \
		> $(BUILD)/negative_even.log 2>&1
	@grep -q "access from outside" $(BUILD)/negative_even.log
	@echo "check that a late write into the region under transform fails"
	@! $(BUILD)/analysis_4/fft_unit_tb +vectors=$(BUILD)/forward +late_write \
		> $(BUILD)/negative_late.log 2>&1
	@grep -q "write into region" $(BUILD)/negative_late.log
	@echo "check that a late write into the region under transform fails at two lanes"
	@! $(BUILD)/analysis_2/fft_unit_tb +vectors=$(BUILD)/forward +late_write \
		> $(BUILD)/negative_late_2.log 2>&1
	@grep -q "write into region" $(BUILD)/negative_late_2.log
	@echo "negative checks: all failed as expected"

clean:
	rm -rf $(BUILD)
