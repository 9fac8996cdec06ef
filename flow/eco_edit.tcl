# Readback ECO: new logic on the routed database

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl
source flow/settings/eco_edit.tcl
source $padding_rules

set block [ord::get_db_block]
set db [ord::get_db]

# Index the instances by name without escapes, and the registers by name without their suffix
set instances [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    dict set instances $plain $inst
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set registers [regsub {\$_[A-Z0-9_]+_$} $plain ""] $inst
    }
}
puts "$stage: [dict size $instances] instances, [dict size $registers] scan flops in the release database"

# Note every cell's master and place before the edit
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take the fill out and open an incremental session of the global router
remove_fillers
global_route -start_incremental

# Track every net whose pins change, and the nets that lose a load
set touched [dict create]
set released [dict create]
set created {}
set created_names [dict create]
proc note_created {inst} {
    global created created_names
    lappend created $inst
    dict set created_names [$inst getName] 1
}

proc attach {iterm net} {
    global touched released
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
        dict set released [$old getName] 1
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

proc find_or_create_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc escaped {name} { regsub -all {([][])} $name {\\\1} }

proc owner_inst {owner} {
    global instances registers
    set kind [lindex [split $owner :] 0]
    set name [join [lrange [split $owner :] 1 end] :]
    if {$kind eq "reg"} {
        if {![dict exists $registers $name]} { error "eco: no register $name in the database" }
        return [dict get $registers $name]
    }
    if {![dict exists $instances $name]} { error "eco: no instance $name in the database" }
    return [dict get $instances $name]
}

# Resolve a leaf of the patch to a net of the database: a register's or macro's output, a port
# after its buffer, or a tie cell of its own
set ties 0
proc leaf_net {token} {
    global block db unbuffered_ports port_buffer_patterns ties
    if {[string match eco_* $token]} { return [find_or_create_net $token] }
    set parts [split $token :]
    set kind [lindex $parts 0]
    switch $kind {
        reg - macro {
            set pin [lindex $parts end]
            set inst [owner_inst [join [lrange $parts 0 end-1] :]]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block "eco_[regsub -all {\W} [$inst getName] _]_$pin"]
            }
            return [$iterm getNet]
        }
        gate {
            return [[[owner_inst $token] findITerm GCLK] getNet]
        }
        port {
            set name [join [lrange $parts 1 end] :]
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            set net [$bterm getNet]
            if {$name in $unbuffered_ports} { return $net }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$iterm isInputSignal] || [string match *diode* [$master getName]]} continue
                foreach pattern $port_buffer_patterns {
                    if {[string match $pattern [$master getName]] && ![string match *inv* [$master getName]]} {
                        foreach output [[$iterm getInst] getITerms] {
                            if {[$output isOutputSignal]} { return [$output getNet] }
                        }
                    }
                }
            }
            error "eco: port $name has no buffer to take a new load from"
        }
        const {
            set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "eco_tie_[incr ties]"]
            note_created $tie
            set net [odb::dbNet_create $block "eco_tie_${ties}_[lindex $parts 1]"]
            [$tie findITerm [expr {[lindex $parts 1] ? "HI" : "LO"}]] connect $net
            return $net
        }
    }
    error "eco: cannot resolve $token"
}

# Commands of the patch file
set new_registers {}
set new_gates {}
set clock_pins {}

proc eco_instance {kind name master} {
    global block db registers instances new_registers new_gates scan_flop_pattern scan_flop_replacement
    if {$kind eq "reg"} {
        set scan_master [regsub $scan_flop_pattern $master $scan_flop_replacement]
        if {$scan_master eq $master} { error "eco: no scan twin for $master" }
        set inst [odb::dbInst_create $block [$db findMaster $scan_master] [escaped $name]]
        dict set registers [regsub {\$_[A-Z0-9_]+_$} $name ""] $inst
        lappend new_registers $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
        lappend new_gates $inst
    }
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    dict set instances $name $inst
    note_created $inst
}

proc eco_cell {name master pins} {
    global block db touched
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL" || [$block findInst $name] ne "NULL"} { error "eco: cannot create $name ($master)" }
    set inst [odb::dbInst_create $block $cell_master $name]
    note_created $inst
    foreach {pin token} $pins {
        set net [leaf_net $token]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

proc eco_connect {owner pin token} {
    if {$pin eq "-"} { error "eco: the patch changes the output port $owner, which this stage does not take" }
    set iterm [[owner_inst $owner] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $owner has no pin $pin" }

    # Step back over a pin's own drivers, the inverter pairs held by dont_touch, to their input
    set inversions 0
    while {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} { error "eco: $owner/$pin has a dont_touch net without a buffer or inverter" }
        if {[string match *inv* [[$driver getMaster] getName]]} { incr inversions }
        set iterm [$driver findITerm A]
    }
    if {$inversions % 2} { error "eco: $owner/$pin is driven through an odd number of inverters" }

    # Lift the pair's dont_touch for the new input net alone
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    attach $iterm [leaf_net $token]
    $inst setDoNotTouch $held
}

proc eco_clock {owner pin source} {
    global clock_pins
    lappend clock_pins [list $owner $pin $source]
}

# Build the new logic
source $eco_patch
puts "$stage: [llength $created] cells created, [llength $new_registers] of them scan flops, [llength $new_gates] clock gates"

# Remove the logic that drives nothing any more, from the nets that lost a load backwards. A
# cell is dead when none of its outputs has a load other than antenna diodes.
proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} { incr loads }
    }
    return $loads
}
proc sweep_dead {} {
    global block released touched removed removed_diodes
    set pending [dict keys $released]
    while {[llength $pending]} {
        set pending [lassign $pending name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [loads_of $net]} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [$driver findITerm SCD] ne "NULL" || [[$driver getMaster] isBlock]
            || [string match *sdlclkp* [[$driver getMaster] getName]]} continue
        set outputs {}
        set live 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
                if {[loads_of [$iterm getNet]]} { set live 1 }
            }
        }
        if {$live} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pending [$input getName]
                dict set touched [$input getName] 1
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach output $outputs {
            foreach iterm [$output getITerms] {
                lappend removed [[$iterm getInst] getName]
                lappend removed_diodes [[$iterm getInst] getName]
                odb::dbInst_destroy [$iterm getInst]
            }
            dict unset touched [$output getName]
            odb::dbNet_destroy $output
        }
    }
}
set removed {}
set removed_diodes {}

# Take out the old cones now, so that their sites are free for the new cells
sweep_dead

# Find the placed scan flop nearest to a point that a filter accepts
proc nearest_register {x y filter} {
    global registers
    set best ""
    set best_distance 1e30
    dict for {name inst} $registers {
        if {[$inst getPlacementStatus] eq "NONE" || ![{*}$filter $inst]} continue
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Place each new cell where its nets pull it: every round moves a cell to the weighted mean of
# the other pins on its nets, the release cells' pins standing still
set fixed [dict create]
set nets_of [dict create]
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        dict lappend nets_of [$inst getName] $net
        if {[dict exists $fixed [$net getName]]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set names {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[dict exists $created_names [$other_inst getName]]} {
                lappend names [$other_inst getName]
                continue
            }
            set box [$other_inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        dict set fixed [$net getName] [list $sum_x $sum_y $count [lsort -unique $names]]
    }
}
set core [$block getCoreArea]
set start_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set start_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set anchored_x 0.0
set anchored_y 0.0
set anchored 0
dict for {name entry} $fixed {
    lassign $entry sum_x sum_y count
    if {$count} {
        set anchored_x [expr {$anchored_x + $sum_x / $count}]
        set anchored_y [expr {$anchored_y + $sum_y / $count}]
        incr anchored
    }
}
if {$anchored} {
    set start_x [expr {$anchored_x / $anchored}]
    set start_y [expr {$anchored_y / $anchored}]
}
set position [dict create]
foreach inst $created { dict set position [$inst getName] [list $start_x $start_y] }
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    set net_sums [dict create]
    dict for {name entry} $fixed {
        lassign $entry sum_x sum_y count names
        foreach cell $names {
            lassign [dict get $position $cell] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        dict set net_sums $name [list $sum_x $sum_y $count]
    }
    set next [dict create]
    dict for {cell nets} $nets_of {
        lassign [dict get $position $cell] x y
        set weight_sum 0.0
        set target_x 0.0
        set target_y 0.0
        foreach net $nets {
            lassign [dict get $net_sums [$net getName]] sum_x sum_y count
            if {$count < 2} continue
            set weight [expr {1.0 / ($count - 1)}]
            set target_x [expr {$target_x + $weight * ($sum_x - $x) / ($count - 1)}]
            set target_y [expr {$target_y + $weight * ($sum_y - $y) / ($count - 1)}]
            set weight_sum [expr {$weight_sum + $weight}]
        }
        if {$weight_sum > 0} {
            dict set next $cell [list [expr {$target_x / $weight_sum}] [expr {$target_y / $weight_sum}]]
        } else {
            dict set next $cell [list $x $y]
        }
    }
    set position $next
}
foreach inst $created {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2.0, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2.0, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new and resized cells alone, every other release cell locked meanwhile
proc unchanged {inst} {
    global before
    set name [$inst getName]
    expr {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}
}
proc legalize_new {} {
    global block eco_max_displacement
    set locked {}
    foreach inst [$block getInsts] {
        if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $eco_max_displacement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new
puts "$stage: new cells legalized"

# Trace clock nets back through buffers and inverters to a port or a clock gate
set roots [dict create]
proc clock_root {net} {
    global roots
    if {$net eq "NULL"} { return "" }
    set name [$net getName]
    if {[dict exists $roots $name]} { return [dict get $roots $name] }
    set root ""
    foreach bterm [$net getBTerms] { set root "port:[$bterm getName]" }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
                set root "gate:[string map {\\ ""} [$inst getName]]"
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set root [clock_root [$input getNet]] }
                }
            }
        }
    }
    dict set roots $name $root
    return $root
}

# Mean latency of clock pins at one corner
proc mean_latency {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
        if {[regexp {\^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} { error "eco: no clock arrival at [lindex $pins 0]" }
    return [expr {$sum / $count}]
}

proc pin_name {inst pin} { return "[$inst getName]/$pin" }

# Time the clocks on placement wires
estimate_parasitics -placement
read_tree_constraints

# Hang each new gate's sinks on its own branch and balance it against their release latency
set branch_cells {}
set branch_sinks {}
foreach gate $new_gates {
    set gate_name [string map {\\ ""} [$gate getName]]
    set sinks {}
    foreach entry $clock_pins {
        lassign $entry owner pin source
        if {$source eq "gate:$gate_name"} { lappend sinks [list [owner_inst $owner] $pin] }
    }
    if {![llength $sinks]} { error "eco: $gate_name clocks nothing" }
    set sink_pins [lmap sink $sinks { pin_name {*}$sink }]
    foreach sink $sinks { lappend branch_sinks [lindex $sink 0] }
    set target_slow [mean_latency $sink_pins slow]
    set target_fast [mean_latency $sink_pins fast]

    # Take the clock where the named release gate takes it, through a buffer beside that gate.
    # The buffer keeps the long wire to the new gate off the release gate's clock net, whose
    # load would otherwise delay every sink of the release gate.
    set source [dict get $instances [dict get $eco_gate_clock_source $gate_name]]
    set prefix "eco_[regsub -all {\W} $gate_name _]"
    set feed [odb::dbInst_create $block [$db findMaster $eco_balance_buffer] "${prefix}_feed"]
    note_created $feed
    lappend branch_cells $feed
    attach [$feed findITerm A] [[$source findITerm CLK] getNet]
    set feed_net [odb::dbNet_create $block "${prefix}_feed_clock"]
    $feed_net setSigType CLOCK
    attach [$feed findITerm X] $feed_net
    attach [$gate findITerm CLK] $feed_net
    lassign [$source getLocation] x y
    $feed setLocation $x [expr {$y + [[$source getMaster] getHeight]}]
    $feed setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${prefix}_clock"]
    $branch setSigType CLOCK
    attach [$gate findITerm GCLK] $branch
    foreach sink $sinks { attach [[lindex $sink 0] findITerm [lindex $sink 1]] $branch }

    # Put the gate beside its sinks, then add buffers at its output until the latency matches
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [[lindex $sink 0] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set gate_x [expr {$sum_x / [llength $sinks]}]
    set gate_y [expr {$sum_y / [llength $sinks]}]
    $gate setLocation $gate_x $gate_y
    legalize_new
    estimate_parasitics -placement
    set latency [mean_latency $sink_pins slow]
    puts [format "%s: %s sinks %d, release latency %.3f ns slow, %.3f ns fast; unbuffered %.3f ns slow" \
        $stage $gate_name [llength $sinks] $target_slow $target_fast $latency]
    set gate_output $branch
    for {set count 1} {$latency < $target_slow - $eco_balance_tolerance && $count <= $eco_balance_limit} {incr count} {
        set master [expr {$count == 1 ? $eco_branch_driver : $eco_balance_buffer}]
        set buffer [odb::dbInst_create $block [$db findMaster $master] "${prefix}_buffer_$count"]
        note_created $buffer
        lappend branch_cells $buffer
        set input [odb::dbNet_create $block "${prefix}_clock_$count"]
        $input setSigType CLOCK
        attach [$gate findITerm GCLK] $input
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $gate_output
        set gate_output $input
        lassign [$gate getLocation] x y
        $buffer setLocation $x [expr {$y + [[$buffer getMaster] getHeight] * $count}]
        $buffer setPlacementStatus PLACED
        legalize_new
        estimate_parasitics -placement
        set latency [mean_latency $sink_pins slow]
        puts [format "%s: %s with %d buffers, %.3f ns slow" $stage $gate_name $count $latency]
    }
    set latency_fast [mean_latency $sink_pins fast]
    puts [format "%s: %s branch latency %.3f ns slow (release %.3f), %.3f ns fast (release %.3f)" \
        $stage $gate_name $latency $target_slow $latency_fast $target_fast]
}

# Clock the other new flops from leaf buffers of their own, each a twin of the leaf buffer that
# clocks the nearest release flop of the same root and fed from the same net, so that its
# latency matches and the release leaves keep their loads and slews
set groups [dict create]
foreach entry $clock_pins {
    lassign $entry owner pin source
    set inst [owner_inst $owner]
    if {[lsearch -exact $new_gates $inst] >= 0} continue
    if {[string match gate:* $source] && [lsearch -exact $new_gates [owner_inst $source]] >= 0} continue
    lassign [$inst getLocation] x y
    set neighbour [nearest_register $x $y [list apply {{source inst} {
        if {[dict exists $::created_names [$inst getName]]} { return 0 }
        expr {[clock_root [[$inst findITerm CLK] getNet]] eq $source}
    }} $source]]
    if {$neighbour eq ""} { error "eco: no release flop on $source near $owner" }
    dict lappend groups [[$neighbour findITerm CLK] getNet] [list $inst $pin]
}
set leaves 0
dict for {leaf pins} $groups {
    set driver ""
    foreach iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        foreach entry $pins { attach [[lindex $entry 0] findITerm [lindex $entry 1]] $leaf }
        continue
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clock_leaf_[incr leaves]"]
    note_created $buffer
    lappend branch_cells $buffer
    attach [$buffer findITerm A] [[$driver findITerm A] getNet]
    set net [odb::dbNet_create $block "eco_clock_leaf_${leaves}_clock"]
    $net setSigType CLOCK
    attach [$buffer findITerm X] $net
    set sum_x 0
    set sum_y 0
    foreach entry $pins {
        attach [[lindex $entry 0] findITerm [lindex $entry 1]] $net
        lassign [[lindex $entry 0] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
}
legalize_new
puts "$stage: [dict size $groups] leaf buffers of their own for the other new flops"

# Scan enable of the new flops from the nearest release flop
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set neighbour [nearest_register $x $y [list apply {{inst} { expr {![dict exists $::created_names [$inst getName]]} }}]]
    attach [$inst findITerm SCE] [[$neighbour findITerm SCE] getNet]
}

# Read the release chains
set chains [dict create]
set report [open $eco_release_chains]
foreach line [split [read $report] "\n"] {
    if {[regexp {^chain (\d+) \d+$} $line -> number]} {
        set chain $number
        dict set chains $chain {}
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [string trim $line]
    }
}
close $report

# Join each new flop to the core chain where it adds the least wire: between the two
# neighbours whose detour it shortens most
proc flop_place {name} {
    global block
    lassign [[$block findInst $name] getLocation] x y
    return [list $x $y]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
foreach inst $new_registers {
    set here [$inst getLocation]
    set best {}
    foreach number $core_chains {
        set order [dict get $chains $number]
        set places [lmap name $order { flop_place $name }]
        for {set index 0} {$index < [llength $order] - 1} {incr index} {
            set cost [expr {[distance [lindex $places $index] $here] + [distance $here [lindex $places $index+1]] \
                - [distance [lindex $places $index] [lindex $places $index+1]]}]
            if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $number $index] }
        }
    }
    lassign $best cost number index
    set order [dict get $chains $number]
    set previous [$block findInst [lindex $order $index]]
    set following [$block findInst [lindex $order $index+1]]
    attach [$inst findITerm SCD] [[$previous findITerm Q] getNet]
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "eco_[regsub -all {\W} [$inst getName] _]_Q"]
    }
    attach [$following findITerm SCD] [$output getNet]
    dict set chains $number [linsert $order $index+1 [$inst getName]]
}

# Check the balance of the core chains and write the chains as stitched now
set lengths [lmap number $core_chains { llength [dict get $chains $number] }]
set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] - 1}]
if {$spread > $chain_balance} { error "eco: core chains differ by [format %.1f [expr {100 * $spread}]]%" }
set report [open $stage_dir/chains.txt w]
dict for {number order} $chains {
    puts $report "chain $number [llength $order]"
    foreach name $order { puts $report "  $name" }
}
close $report
puts "$stage: [llength $new_registers] new flops joined the core chains, lengths [join $lengths {, }]"

# Take out what the clock branch and the chains left without loads
sweep_dead
puts "$stage: [llength $removed] dead cells removed"
set report [open $stage_dir/removed.txt w]
foreach name $removed { puts $report $name }
close $report

# Repair slew, load, setup and hold on the new logic and on the release nets that it loads.
# Every release cell is held by dont_touch and locked meanwhile, because the repairs would
# otherwise resize cells across the whole design, also where no path fails, and shift
# neighbours of the buffers that they add.
proc repair_new {parasitics} {
    global block before route_slew_margin route_cap_margin eco_edit_setup_margin eco_edit_hold_margin
    set held {}
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    estimate_parasitics -$parasitics
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -setup_margin $eco_edit_setup_margin
    repair_timing -hold -hold_margin $eco_edit_hold_margin
    foreach inst $held { $inst setDoNotTouch 0 }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    legalize_new
    check_placement -verbose
}

# Close the router's session: every net of a new cell and every net whose pins changed loses
# its wires and is routed again globally
proc close_session {} {
    global block touched trunk_low_layer trunk_high_layer
    foreach inst [$block getInsts] {
        if {[unchanged $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset touched $name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    keep_net_layers [trunk_nets] $trunk_low_layer $trunk_high_layer
    global_route -end_incremental
}

# Repair first on placement wires, then on the global routes of the new nets
repair_new placement
close_session
global_route -start_incremental
repair_new global_routing
close_session

# Rename the cells that the repairs gave the name of a removed release cell
set gone [dict create]
foreach name $removed { dict set gone $name 1 }
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [dict exists $gone [$inst getName]]} {
        $inst rename "eco_[$inst getName]"
    }
}

# Count what was added, resized and moved: only new cells may stand elsewhere
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master x y
    if {[list $x $y] ne [$inst getLocation]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { incr resized }
}
puts "$stage: [dict size $touched] nets touched, $added cells added, [llength $removed] removed"
puts "$stage: $moved release cells moved, $resized resized"
set report [open $stage_dir/touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $report $name }
close $report

# Write the changes that sign-off's frozen check is to excuse, and only those: the new clock
# gates with their buffers and sinks, the new flops on clk_core leaves, and the removed cells.
# The check does not count antenna diodes, so the removed diodes stay off the list.
proc toml_names {file comment names} {
    puts $file "    # $comment"
    foreach name [lsort -unique [lmap name $names { string map {\\ ""} $name }]] {
        puts $file "    \"$name\","
    }
}
set report [open $stage_dir/frozen.toml w]
puts $report "# Changes of the readback ECO that the frozen check excuses, written by flow/eco_edit.tcl"
puts $report "\[frozen\]"
puts $report "except = \["
toml_names $report "new clock gates, the buffers of their branches and the new flops' leaf buffers" \
    [lmap inst [concat $new_gates $branch_cells] { $inst getName }]
toml_names $report "clock pins moved to the new branches" [lmap inst $branch_sinks { $inst getName }]
toml_names $report "new flops" [lmap inst $new_registers { $inst getName }]
toml_names $report "release cells left without loads, clock tree leaves among them" \
    [lmap name $removed { expr {$name in $removed_diodes ? [continue] : $name} }]
puts $report "\]"
close $report

# Time the edit on global routes
estimate_parasitics -global_routing
report_corners

save_stage
