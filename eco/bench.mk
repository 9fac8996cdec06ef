# Readback ECO: testbench of the patched copy, and the stall runs on release 1.0's RTL

STALL_RUNS = stall_boundary stall_split stall_done stall_pending stall_two stall_backpressure stall_resume stall_quiet
ECO_BENCH_ONLY = $(ECO_DIR)/bench_only

.PHONY: eco-bench eco-bench-release

# every run of the patched copy's design file, at LANES
eco-bench: $(ECO_DESIGN)
	python3 scripts/run_bench.py --build $(ECO_DIR)/bench/lanes$(LANES) --jobs $(JOBS) --lanes $(LANES) \
	    --design $(ECO_DESIGN)

# Each stall run must fail on release 1.0's RTL with a readback packet that differs from the model's,
# in a copy that takes the testbench patch alone.
eco-bench-release:
	python3 scripts/eco_sources.py --out $(ECO_BENCH_ONLY) --patches eco/bench.patch
	python3 scripts/run_bench.py --build $(ECO_BENCH_ONLY)/lanes$(LANES) --jobs $(JOBS) --lanes $(LANES) \
	    --design $(ECO_BENCH_ONLY)/design.json --plusargs $(addprefix +test=,$(STALL_RUNS)) --must-fail readback_lanes
	@echo "eco-bench-release: every stall run fails on release 1.0's RTL, as it must"
