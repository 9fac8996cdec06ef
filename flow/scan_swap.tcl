# Scan swap

source flow/setup.tcl
source flow/settings/scan.tcl
source flow/gate_pins.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Replace each flop by its scan twin under the same name and connections
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $scan_flop_pattern $master_name]} continue
    set scan_master [$db findMaster [regsub $scan_flop_pattern $master_name $scan_flop_replacement]]
    if {$scan_master eq "NULL"} { error "scan: no scan twin for $master_name" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable

    # Hold each scan input on its own flop's output until the chains are stitched
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_hold"]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    dict incr swapped $master_name
}

# Drive the test pin of every clock gate from the scan enable, so that every gated flop shifts.
# Synthesis ties the test pins of the gates that it infers low.
set tied 0
foreach inst [$block getInsts] {
    if {![regexp $gate_cell_pattern [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm $clock_gate_test_pin]
    if {[$test_pin getNet] ne $scan_enable} {
        $test_pin disconnect
        $test_pin connect $scan_enable
        incr tied
    }
}
puts "scan: $tied clock gate test pins moved to $scan_enable_port"

set total 0
dict for {master count} $swapped {
    puts [format "scan: %6d %s" $count $master]
    incr total $count
}
puts "scan: $total flops swapped to scan flops"

# Check the gates
check_gate_test_pins

save_stage
