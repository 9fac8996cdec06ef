# Four-state simulation

# Run a bench in four states and keep its log: $(1) file list, $(2) top module, $(3) log, $(4)
# plusargs, with the design file's defines, which set the lane count. The simulator exits 1 on $error,
# $fatal or a failed assertion.
define four_state_sim
	set -o pipefail; poppy sim -f $(1) --top $(2) $(addprefix -D,$(DESIGN_DEFINES)) --timescale 1ns/1ps --seed 1 --threads $(THREADS) $(4) 2>&1 | tee $(3)
endef

# The same on a gate netlist with the kit's functional cell models, which take no delays and
# no timing checks. Every register starts unknown, as in the RTL run.
define four_state_netlist_sim
	set -o pipefail; poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads $(THREADS) \
	    -DFUNCTIONAL -DUNIT_DELAY= -nospecify $(4) 2>&1 | tee $(3)
endef
