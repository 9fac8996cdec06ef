# Scan stitching by place

source flow/setup.tcl
source flow/settings/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Trace a clock net back through buffers and clock gates to its port
set traced [dict create]
proc clock_port {net} {
    global traced
    if {$net eq "NULL"} { return "" }
    set name [$net getName]
    if {[dict exists $traced $name]} { return [dict get $traced $name] }
    set port ""
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {$port ne "" || ![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[[$input getMTerm] getName] in {A CLK}} { set port [clock_port [$input getNet]] }
        }
    }
    dict set traced $name $port
    return $port
}

# Sort the scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { set clock [$inst findITerm CLK_N] }
    set port [clock_port [$clock getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst [um $x] [um $y]]
}
dict for {port flops} $domains {
    if {$port ni [list $fe_clock_port $core_clock_port]} { error "stitch: [llength $flops] flops on unknown clock '$port'" }
}

# Order flops up the west half of their strip and down the east half
proc walk {flops} {
    global stitch_band
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set ordered {}
    foreach part [list [lrange $flops 0 $half-1] [lrange $flops $half end]] direction {1 -1} {
        set keyed {}
        foreach flop $part {
            set band [expr {int([lindex $flop 2] / $stitch_band)}]
            set along [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
            lappend keyed [list [expr {$direction * $band}] $along $flop]
        }
        foreach entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
    }
    return $ordered
}

# Cut a clock's flops into strips of equal count, one a chain
proc split_strips {flops count} {
    set flops [lsort -real -index 1 $flops]
    set strips {}
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$index * [llength $flops] / $count}]
        set to [expr {($index + 1) * [llength $flops] / $count - 1}]
        lappend strips [walk [lrange $flops $from $to]]
    }
    return $strips
}

# Keep a synchronizer's first stage off the end of a chain
proc move_first_stage {chain} {
    global first_stage_pattern
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $first_stage_pattern [[lindex $chain $index 0] getName]]} break
    }
    if {$index < 0} { error "stitch: a chain holds only first stages" }
    set last [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $last]]
}

set chains [dict create]
foreach number $fe_chains strip [split_strips [dict get $domains $fe_clock_port] [llength $fe_chains]] {
    dict set chains $number [move_first_stage $strip]
}
foreach number $core_chains strip [split_strips [dict get $domains $core_clock_port] [llength $core_chains]] {
    dict set chains $number [move_first_stage $strip]
}

# Connect scan_in, flop to flop, and the last flop to scan_out through a buffer
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set report [open $stage_dir/chains.txt w]
dict for {number chain} $chains {
    set previous [[$block findBTerm "$scan_in_port\[$number\]"] getNet]
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${number}_[llength [$block getNets]]"]
            $output connect $previous
        }
    }
    set out_net [[$block findBTerm "$scan_out_port\[$number\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $chain end 0] getLocation]
    $buffer setPlacementStatus PLACED
    puts $report "chain $number [llength $chain]"
    foreach flop $chain { puts $report "  [[lindex $flop 0] getName]" }
    puts [format "stitch: chain %d, %5d flops on %s, ends at %s" $number [llength $chain] \
        [expr {$number in $fe_chains ? $fe_clock_port : $core_clock_port}] [[lindex $chain end 0] getName]]
}
close $report

# Drop the tie cells and buffers that drove the scan outputs before, but no spare
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sky130_fd_sc_hd__conb_* $master] && ![string match sky130_fd_sc_hd__buf_* $master]} continue
        if {[$inst isDoNotTouch]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

# Check the balance of the core chains
set lengths {}
foreach number $core_chains { lappend lengths [llength [dict get $chains $number]] }
set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] - 1}]
if {$spread > $chain_balance} { error "stitch: core chains differ by [format %.1f [expr {100 * $spread}]]%" }

save_stage
