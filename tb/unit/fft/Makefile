# FFT unit tests

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/fft

RTL := $(addprefix $(ROOT)/rtl/,analysis_fft.sv synthesis_fft.sv fft16_engine.sv fft_butterfly.sv \
	fft_twiddle_table.sv clock_gate.sv sram_256x32.sv)
MODELS := $(wildcard $(ROOT)/tb/models/*.v)
CONFIG := $(CURDIR)/models.vlt
BENCH  := $(CURDIR)/fft_unit_tb.sv

VERILATOR_BUILD := verilator --binary --timing --assert -j 4 --x-assign unique --x-initial unique
RANDOM_START    := +verilator+rand+reset+2

.PHONY: test lint vectors analysis synthesis negative clean

test: lint analysis synthesis negative
	@echo "fft unit tests: all passed"

lint:
	@for top in analysis_fft synthesis_fft; do \
		echo "lint $$top"; \
		verilator --lint-only -Wall $(CONFIG) $(RTL) $(MODELS) --top-module $$top || exit 1; \
	done

vectors: $(BUILD)/forward/expected.hex $(BUILD)/inverse/expected.hex

$(BUILD)/forward/expected.hex: make_vectors.py $(ROOT)/model/datapath.py
	python3 make_vectors.py --blocks 40 --seed 11 --output $(BUILD)/forward

$(BUILD)/inverse/expected.hex: make_vectors.py $(ROOT)/model/datapath.py
	python3 make_vectors.py --inverse --blocks 40 --seed 12 --output $(BUILD)/inverse

$(BUILD)/%/fft_unit_tb: $(BENCH) $(RTL) $(MODELS) $(CONFIG)
	@mkdir -p $(BUILD)/$*
	$(VERILATOR_BUILD) -GINVERSE=$(if $(filter synthesis,$*),1,0) --top-module fft_unit_tb \
		-Mdir $(BUILD)/$*/obj -o ../fft_unit_tb $(CONFIG) $(BENCH) $(RTL) $(MODELS) > $(BUILD)/$*.build.log

# two runs a unit: holds between frames, then holds in any cycle
analysis: $(BUILD)/analysis/fft_unit_tb vectors
	@echo "run analysis_fft, seed 1"
	$< +vectors=$(BUILD)/forward +seed=1 $(RANDOM_START) > $(BUILD)/analysis/seed1.log
	@grep -E "^(PASS|FAIL)" $(BUILD)/analysis/seed1.log
	@echo "run analysis_fft, seed 2, holds anywhere"
	$< +vectors=$(BUILD)/forward +seed=2 +holds_anywhere +hold_percent=30 $(RANDOM_START) \
		> $(BUILD)/analysis/seed2.log
	@grep -E "^(PASS|FAIL)" $(BUILD)/analysis/seed2.log

synthesis: $(BUILD)/synthesis/fft_unit_tb vectors
	@echo "run synthesis_fft, seed 1"
	$< +vectors=$(BUILD)/inverse +seed=1 $(RANDOM_START) > $(BUILD)/synthesis/seed1.log
	@grep -E "^(PASS|FAIL)" $(BUILD)/synthesis/seed1.log
	@echo "run synthesis_fft, seed 2, holds anywhere"
	$< +vectors=$(BUILD)/inverse +seed=2 +holds_anywhere +hold_percent=30 $(RANDOM_START) \
		> $(BUILD)/synthesis/seed2.log
	@grep -E "^(PASS|FAIL)" $(BUILD)/synthesis/seed2.log

# each of these runs must fail, with the message named
negative: $(BUILD)/analysis/fft_unit_tb $(BUILD)/synthesis/fft_unit_tb vectors
	@echo "check that a wrong expected word fails"
	@! $(BUILD)/analysis/fft_unit_tb +vectors=$(BUILD)/forward +flip_expected=1000 \
		> $(BUILD)/negative_flip.log 2>&1
	@grep -q MISMATCH $(BUILD)/negative_flip.log
	@echo "check that an access in an even cycle fails"
	@! $(BUILD)/synthesis/fft_unit_tb +vectors=$(BUILD)/inverse +even_read \
		> $(BUILD)/negative_even.log 2>&1
	@grep -q "access from outside" $(BUILD)/negative_even.log
	@echo "check that a late write into the region under transform fails"
	@! $(BUILD)/analysis/fft_unit_tb +vectors=$(BUILD)/forward +late_write \
		> $(BUILD)/negative_late.log 2>&1
	@grep -q "write into region" $(BUILD)/negative_late.log
	@echo "negative checks: all failed as expected"

clean:
	rm -rf $(BUILD)
