# Base layers with one cell added

source flow/setup.tcl
source flow/base_layers.tcl

# Add a buffer beside the first spare, as a metal-only change must never do
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set inst [odb::dbInst_create $block $master eco_stop_test_buffer]
foreach spare [$block getInsts] {
    if {[string match spare_* [$spare getName]]} {
        $inst setLocation {*}[$spare getLocation]
        break
    }
}
$inst setPlacementStatus PLACED
check_base_layers $::env(ECO_BASE_LAYERS)
