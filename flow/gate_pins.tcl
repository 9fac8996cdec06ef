# Clock gate test pins

# Count the clock gate cells whose test pin is on another net than the scan enable, and
# stop the stage when there is one
proc check_gate_test_pins {} {
    global gate_cell_pattern clock_gate_test_pin scan_enable_port stage
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set gates 0
    set elsewhere {}
    foreach inst [$block getInsts] {
        if {![regexp $gate_cell_pattern [[$inst getMaster] getName]]} continue
        incr gates
        set net [[$inst findITerm $clock_gate_test_pin] getNet]
        if {$net eq "NULL" || [$net getId] != [$scan_enable getId]} {
            lappend elsewhere "[$inst getName] ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
        }
    }
    foreach gate [lrange $elsewhere 0 9] {
        puts "$stage: clock gate $gate has its $clock_gate_test_pin pin off $scan_enable_port"
    }
    if {$gates == 0} {
        error "$stage: no clock gate cell found"
    }
    if {[llength $elsewhere]} {
        error "$stage: FAIL [llength $elsewhere] of $gates clock gates with the test pin off $scan_enable_port"
    }
    puts "$stage: all $gates clock gates have their $clock_gate_test_pin pin on $scan_enable_port"
}
