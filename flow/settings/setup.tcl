# Setup settings

# Design
set top subband_equalizer
set flow_dir $::env(FLOW_DIR)
set netlist $flow_dir/synth/subband_equalizer.v
set sdc_func constraints/func.sdc

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd

# SRAM run-time views
set macro_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lef $flow_dir/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set macro_lib $flow_dir/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# Cells kept out of repair and placement. Repair must not size a gate down to and2_0: its npc
# breaks npc.2 beside nine common west neighbours, and the legalizer leaves an already legal
# cell in place whatever its padding asks.
set dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp*
    sky130_fd_sc_hd__and2_0}

# Supplies
set power_net VDD
set ground_net VSS
