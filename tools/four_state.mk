# Four-state simulation

# Run a bench in four states and keep its log: $(1) file list, $(2) top module, which takes the
# lane count as its parameter LANES, $(3) log, $(4) plusargs. The simulator exits 1 on $error,
# $fatal or a failed assertion.
define four_state_sim
	set -o pipefail; poppy sim -f $(1) --top $(2) -G LANES=$(LANES) --timescale 1ns/1ps --seed 1 --threads $(THREADS) $(4) 2>&1 | tee $(3)
endef
