# Clock gate with its test pin tied low

source flow/setup.tcl
source flow/settings/scan.tcl
source flow/gate_pins.tcl

# Tie the test pin of the first clock gate to a tie cell's low output
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp $gate_cell_pattern [[$inst getMaster] getName]]} break
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] gate_test_tie]
set low [odb::dbNet_create $block gate_test_low]
[$tie findITerm LO] connect $low
set test_pin [$inst findITerm $clock_gate_test_pin]
$test_pin disconnect
$test_pin connect $low
puts "$stage: [$inst getName] has its $clock_gate_test_pin pin tied low"

# Check the gates, which must fail
check_gate_test_pins
