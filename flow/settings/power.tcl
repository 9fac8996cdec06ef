# Power estimate settings

# Typical corner of the cells. The SRAM's only view is typical already.
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# Mode whose port drivers, loads and case analysis apply
set power_mode func
