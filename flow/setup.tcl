# Stage setup

source flow/settings/setup.tcl

# Read the slow corner and the SRAM
read_liberty $slow_lib
read_liberty $macro_lib

# Take the stage's folders from make
set stage_dir $::env(FLOW_STAGE_DIR)
set stage $::env(FLOW_STAGE)
file mkdir $stage_dir

# Open the previous stage, or the netlist for the first
if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    read_verilog $netlist
    link_design $top
}
read_sdc $sdc_func

# Wire models and layers, once the floorplan has tracks
source $platform_dir/setRC.tcl
set_dont_use $dont_use
if {[info exists ::env(FLOW_INPUT_DB)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Write the stage's database and DEF
proc save_stage {} {
    global stage_dir stage
    write_db $stage_dir/$stage.odb
    write_def $stage_dir/$stage.def
    puts "$stage: wrote $stage_dir/$stage.odb and .def"
}
