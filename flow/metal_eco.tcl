# Metal-only change on the routed database of record

source flow/corners.tcl
source flow/settings/route.tcl
source flow/settings/metal_eco.tcl
if {[info commands route_metal_only] eq ""} {
    error "metal eco: no hook routes without adding cells in this router"
}

set block [ord::get_db_block]
proc um {dbu} { format %.2f [ord::dbu_to_microns $dbu] }

# Note what the change must keep
source flow/base_layers.tcl
write_base_layers $stage_dir/base_layers.txt

# Timing of the database of record, on its own extraction
set record_dir [file dirname $::env(FLOW_INPUT_DB)]
foreach scene $scenes {
    lassign $scene name mode corner
    read_spef -corner $name $record_dir/$corner.spef
}
read_tree_constraints
set after_dir $stage_dir
set stage_dir $after_dir/before
file mkdir $stage_dir
report_corners
set stage_dir $after_dir

# Worst setup slack of record, in ns: the change's target is to lose no more than the settings'
# loss from it, so loaded nets of record on paths below that take spare buffers too
set base_worst ""
foreach scene $scenes {
    foreach path_end [find_timing_paths -scenes [lindex $scene 0] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {$base_worst eq "" || [$path_end slack] < $base_worst} { set base_worst [$path_end slack] }
    }
}
set mend_margin [expr {max($eco_mend_margin, $base_worst * 1e9 - $eco_mend_loss)}]
puts "metal eco: setup of record [format %.3f [expr {$base_worst * 1e9}]] ns, mend margin [format %.3f $mend_margin] ns"

# Tie nets of the clusters, by place, for constants and for the inputs of retired cells
set ties {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(x\d+y\d+)_tie_\d+$} [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    lappend ties [list $cluster $x $y]
}
proc tie_net {value cluster inst} {
    global ties block
    if {$cluster eq "nearest"} {
        lassign [$inst getLocation] x y
        set best ""
        foreach tie $ties {
            set distance [expr {abs([lindex $tie 1] - $x) + abs([lindex $tie 2] - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list [lindex $tie 0] $distance] }
        }
        set cluster [lindex $best 0]
    }
    set net [$block findNet spare_${cluster}_$value]
    if {$net eq "NULL"} { error "metal eco: no tie net spare_${cluster}_$value" }
    return $net
}

# The router moves the pin access of nets of record near the change when it routes the change's
# nets, although neither their pins nor their loads changed. Every net that has its wire while the
# router works is held: it becomes a special net for that route, with its wire's shapes as
# special wires of the same extent, which the router takes as fixed shapes and does not route.
# After the route the special wires go and the net is a signal net again, with its own wire,
# which the router never read, unchanged. Only nets without a wire, those of the change, are
# routed. A net of record whose met1 or lower shapes come within eco_access_margin of a pin that
# the change wired is left free, since it may shut that pin in; the router may move it, and it
# counts as routed again if its wire changed.
set access_pins {}
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                lappend shapes [list via $via $x $y [[$via getBottomLayer] getName] \
                                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                set layer [$shape getTechLayer]
                lappend shapes [list rect $layer [$layer getName] \
                                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

proc hold_routed_nets {} {
    global access_pins eco_access_margin
    set block [ord::get_db_block]
    # Boxes around the change's pins that still wait for their wire, in buckets of 20 um
    set bucket [ord::microns_to_dbu 20.0]
    set margin [ord::microns_to_dbu $eco_access_margin]
    set boxes [dict create]
    foreach pin [lsort -unique $access_pins] {
        lassign $pin inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
        set box [$iterm getBBox]
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        for {set bx [expr {[lindex $area 0] / $bucket}]} {$bx <= [lindex $area 2] / $bucket} {incr bx} {
            for {set by [expr {[lindex $area 1] / $bucket}]} {$by <= [lindex $area 3] / $bucket} {incr by} {
                dict lappend boxes "$bx,$by" $area
            }
        }
    }
    set held {}
    set free {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [wire_shapes $wire]
        set near 0
        foreach shape $shapes {
            # A via whose bottom is li1 or met1 has met1 shapes
            if {[lindex $shape 0] eq "via"} {
                if {[lindex $shape 4] ni {li1 met1}} continue
                lassign [lrange $shape 5 8] left bottom right top
            } else {
                if {[lindex $shape 2] ni {li1 met1}} continue
                lassign [lrange $shape 3 6] left bottom right top
            }
            set key "[expr {$left / $bucket}],[expr {$bottom / $bucket}]"
            if {![dict exists $boxes $key]} continue
            foreach area [dict get $boxes $key] {
                lassign $area al ab ar at
                if {$left < $ar && $right > $al && $bottom < $at && $top > $ab} {
                    set near 1
                    break
                }
            }
            if {$near} break
        }
        if {$near} {
            lappend free [list $net $shapes]
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                odb::dbSBox_create $swire $via $x $y STRIPE
            } else {
                # A stripe's ends are not extended, so the shape keeps its extent
                lassign $shape - layer - left bottom right top
                odb::dbSBox_create $swire $layer $left $bottom $right $top STRIPE
            }
        }
        $net setSpecial
        lappend held $net
    }
    return [list $held $free]
}

proc release_held_nets {held} {
    foreach net $held {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
    }
}

# Detailed routing of the nets without a wire, every other net held but those near the change's
# pins; a free net whose wire the router changed is routed again
proc route_changed_nets {} {
    global stage_dir touched
    lassign [hold_routed_nets] held free
    puts "metal eco: [llength $held] routed nets held while the change's nets are routed,\
          [llength $free] left free near the change's pins"
    route_metal_only -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    release_held_nets $held
    set changed 0
    foreach entry $free {
        lassign $entry net shapes
        set wire [$net getWire]
        if {$wire ne "NULL" && [wire_shapes $wire] eq $shapes} continue
        dict set touched [$net getName] $net
        incr changed
    }
    puts "metal eco: $changed of the free nets routed again by the router"
    report_router_markers [lmap net $held {$net getName}]
}

# The router's markers, split into those on a routed net and those between held nets' shapes
# alone. The router's last check reads each held via as a cut of its own; held wiring is the
# wiring of record, unchanged.
proc report_router_markers {held_names} {
    global stage_dir
    set held [dict create]
    foreach name $held_names { dict set held $name 1 }
    set routed 0
    set held_only 0
    set other 0
    set report [open $stage_dir/drc.rpt]
    set types [dict create]
    set type ""
    while {[gets $report line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set on_routed 0
        set on_held 1
        foreach source [split [string trim $sources]] {
            if {![regexp {^net:(.*)$} $source -> name]} {
                set on_held 0
            } elseif {![dict exists $held $name]} {
                set on_routed 1
            }
        }
        if {$on_routed} {
            incr routed
            dict incr types $type
        } elseif {$on_held} {
            incr held_only
        } else {
            incr other
        }
    }
    close $report
    puts "metal eco: $routed router markers on routed nets ([expr {$routed ? $types : "none"}]),\
          $held_only between held nets' shapes alone, $other others"
}

# Nets of the change: each by the routed net on its pin of record, or new. All are found
# before any pin moves.
proc routed_net {inst_name pin} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal eco: no instance $inst_name in the routed database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "metal eco: $inst_name/$pin meets no net" }
    return [$iterm getNet]
}
set edits_file $::env(ECO_EDITS)
set handle [open $edits_file]
set edits [split [string trim [read $handle]] "\n"]
close $handle
set nets [dict create]
set created_nets [dict create]
set created 0
foreach edit $edits {
    set fields [split $edit]
    if {[lindex $fields 0] ne "net"} continue
    lassign $fields - name kind
    switch $kind {
        base { dict set nets $name [routed_net [lindex $fields 3] [lindex $fields 4]] }
        port {
            set bterm [$block findBTerm [lindex $fields 3]]
            set net [$bterm getNet]
            set buffer [$block findInst port_buffer_[string map {[ _ ] {}} [lindex $fields 3]]]
            if {$buffer ne "NULL"} { set net [[$buffer findITerm X] getNet] }
            dict set nets $name $net
        }
        new {
            set net [odb::dbNet_create $block eco_[string map {[ _ ] _ \\ {}} $name]]
            dict set nets $name $net
            dict set created_nets [$net getName] 1
            incr created
        }
        default { error "metal eco: cannot read edit '$edit'" }
    }
}

# Move pins, with dont_touch lifted from a spare while it is wired
set touched [dict create]
set added_loads [dict create]
set moved 0
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
proc move_pin {inst_name pin net} {
    global block moved
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "metal eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal eco: $inst_name has no pin $pin" }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    if {$net ne "NULL"} {
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_kept
        touch $net
        lappend ::access_pins [list $inst_name $pin]
        if {![dict exists $::created_nets [$net getName]] && ![string match spare_* [$net getName]] && [$iterm isInputSignal]} {
            dict lappend ::added_loads [$net getName] [list $inst_name $pin]
        }
    }
    $inst setDoNotTouch $kept
    incr moved
}

global_route -start_incremental
set retired 0
foreach edit $edits {
    set fields [split $edit]
    switch [lindex $fields 0] {
        net {}
        connect { move_pin [lindex $fields 1] [lindex $fields 2] [dict get $nets [lindex $fields 3]] }
        tie {
            set inst [$block findInst [lindex $fields 1]]
            move_pin [lindex $fields 1] [lindex $fields 2] [tie_net [lindex $fields 3] [lindex $fields 4] $inst]
        }
        disconnect { move_pin [lindex $fields 1] [lindex $fields 2] NULL }
        retire {
            # A cell that goes stays as a spare: inputs tied low, outputs open
            set inst [$block findInst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal]} {
                    move_pin [$inst getName] [[$iterm getMTerm] getName] [tie_net low nearest $inst]
                } elseif {[$iterm getNet] ne "NULL"} {
                    move_pin [$inst getName] [[$iterm getMTerm] getName] NULL
                }
            }
            incr retired
        }
        default { error "metal eco: cannot read edit '$edit'" }
    }
}
puts "metal eco: $moved pins moved, $created nets created, $retired cells retired, [dict size $touched] nets touched"

# Destroy the wires of every touched net and route them again, with no cell added in the
# router's antenna cure
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
keep_net_layers [trunk_nets] $trunk_low_layer $trunk_high_layer
route_changed_nets
check_base_layers $stage_dir/base_layers.txt

# Timing after the change, on its own extraction
extract_corners
read_tree_constraints
report_corners

# Nets of record that the change loaded and that lie on a path of record below its setup margin,
# in any scene
proc loaded_failing_nets {} {
    global scenes added_loads mend_margin
    set found [dict create]
    foreach scene $scenes {
        set name [lindex $scene 0]
        foreach path_end [find_timing_paths -scenes $name -path_delay max -slack_max $mend_margin \
                              -group_path_count 1000 -endpoint_path_count 1] {
            set pins [[$path_end path] pins]
            for {set i 0} {$i < [llength $pins] - 1} {incr i} {
                set net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins $i]]]
                if {$net eq "NULL" || ![dict exists $added_loads [$net getName]]} continue
                # Skip a path that goes on through the change's own load, which a buffer only slows
                if {[string match spare_* [get_full_name [lindex $pins [expr {$i + 1}]]]]} continue
                dict set found [$net getName] $net
            }
        }
    }
    return [dict values $found]
}

# Worst setup slack over the scenes, in seconds
proc worst_setup {} {
    global scenes
    set worst ""
    foreach scene $scenes {
        foreach path_end [find_timing_paths -scenes [lindex $scene 0] -path_delay max -group_path_count 1 \
                              -endpoint_path_count 1] {
            if {$worst eq "" || [$path_end slack] < $worst} { set worst [$path_end slack] }
        }
    }
    return $worst
}

# Route the nets whose wires were destroyed, and time the result
proc route_again {} {
    global stage_dir
    global_route -end_incremental
    route_changed_nets
    check_base_layers $stage_dir/base_layers.txt
    extract_corners
    read_tree_constraints
    report_corners
}

# Destroy the wires of nets that are to be routed again
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Mend setup misses that the change caused with spare buffers: the change's loads on such a net
# move behind the nearest unused spare buffer to its driver, so the net's own paths see a
# single pin again. A round that leaves the worst slack lower is undone, because the buffer
# also slows the change's own paths through that net.
for {set round 1} {$round <= $eco_mend_rounds} {incr round} {
    set failing [loaded_failing_nets]
    puts "metal eco: mend round $round, [llength $failing] loaded nets of record on paths below the setup margin"
    if {![llength $failing]} break
    set before [worst_setup]
    set mends {}
    global_route -start_incremental
    foreach net $failing {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
        set best ""
        foreach inst [$block getInsts] {
            if {![regexp {^spare_x\d+y\d+_buf_\d+$} [$inst getName]] || [[$inst findITerm X] getNet] ne "NULL"} continue
            lassign [$inst getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
        }
        if {$best eq "" || [lindex $best 1] > [ord::microns_to_dbu $eco_search_distance]} {
            puts "metal eco:   no spare buffer within reach of [$net getName]"
            continue
        }
        set buffer [lindex $best 0]
        set buffered [odb::dbNet_create $block [$net getName]_eco_buffer]
        dict set created_nets [$buffered getName] 1
        set loads [dict get $added_loads [$net getName]]
        lappend mends [list $net $buffered $buffer [[$buffer findITerm A] getNet] $loads]
        foreach load $loads { move_pin {*}$load $buffered }
        move_pin [$buffer getName] A $net
        move_pin [$buffer getName] X $buffered
        dict unset added_loads [$net getName]
        destroy_wires [list $net $buffered]
        puts "metal eco:   [$buffer getName] takes the change's loads of [$net getName], [um [lindex $best 1]] um from its driver"
    }
    route_again
    set after [worst_setup]
    if {$after >= $before} continue

    # Undo the round: loads back on their nets, buffers back on their ties
    puts "metal eco: mend round $round undone, since the worst setup slack fell from\
          [sta::format_time $before 3] to [sta::format_time $after 3] ns"
    global_route -start_incremental
    foreach mend $mends {
        lassign $mend net buffered buffer tie loads
        foreach load $loads { move_pin {*}$load $net }
        move_pin [$buffer getName] X NULL
        move_pin [$buffer getName] A $tie
        dict set added_loads [$net getName] $loads
        destroy_wires [list $net $tie]
        dict unset touched [$buffered getName]
        dict unset created_nets [$buffered getName]
        odb::dbNet_destroy $buffered
    }
    route_again
    break
}

# Data pins of registers whose hold slack at the fast corner lies below the margin, each with its
# worst slack. Asynchronous pins, macro pins and ports are counted apart, since a delay cell on
# them is no mend.
proc hold_misses {} {
    global scenes eco_hold_margin
    set found [dict create]
    set others [dict create]
    foreach scene $scenes {
        lassign $scene scene_name mode corner
        if {$corner ne "fast"} continue
        foreach path_end [find_timing_paths -scenes $scene_name -path_delay min -slack_max $eco_hold_margin \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set pin [$path_end pin]
            set slack [sta::format_time [$path_end slack] 3]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL"} {
                dict set others [get_full_name $pin] $slack
                continue
            }
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name in {RESET_B SET_B} || [[[$iterm getInst] getMaster] isBlock]} {
                dict set others [get_full_name $pin] $slack
                continue
            }
            set key [list [[$iterm getInst] getName] $pin_name]
            if {![dict exists $found $key] || $slack < [dict get $found $key]} { dict set found $key $slack }
        }
    }
    return [list $found $others]
}

# Mend hold misses with spare delay cells: the nearest unused one to each endpoint goes in front of
# its data pin, and the two nets are routed again
set hold_mended 0
set hold_left 0
for {set round 1} {$round <= $eco_hold_rounds + 1} {incr round} {
    lassign [hold_misses] misses others
    set hold_left [dict size $misses]
    puts "metal eco: hold round $round, $hold_left data pins below the hold margin of $eco_hold_margin ns at the fast corner,\
          [dict size $others] other endpoints"
    foreach {name slack} [lrange $others 0 19] { puts "metal eco:   $name at $slack ns is no data pin, left as it is" }
    if {!$hold_left || $round > $eco_hold_rounds} break
    global_route -start_incremental
    set short 0
    dict for {key slack} $misses {
        lassign $key inst_name pin_name
        set inst [$block findInst $inst_name]
        lassign [$inst getLocation] x y
        set best ""
        foreach spare [$block getInsts] {
            if {![regexp {^spare_x\d+y\d+_delay_\d+$} [$spare getName]] || [[$spare findITerm X] getNet] ne "NULL"} continue
            lassign [$spare getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $spare $distance] }
        }
        if {$best eq "" || [lindex $best 1] > [ord::microns_to_dbu $eco_search_distance]} {
            puts "metal eco:   no spare delay cell within $eco_search_distance um of $inst_name/$pin_name"
            incr short
            continue
        }
        set delay [lindex $best 0]
        set net [[$inst findITerm $pin_name] getNet]
        set delayed [odb::dbNet_create $block [$net getName]_eco_hold$hold_mended]
        dict set created_nets [$delayed getName] 1
        move_pin $inst_name $pin_name $delayed
        move_pin [$delay getName] A $net
        move_pin [$delay getName] X $delayed
        destroy_wires [list $net $delayed]
        incr hold_mended
        puts "metal eco:   [$delay getName] before $inst_name/$pin_name at $slack ns, [um [lindex $best 1]] um away"
    }
    if {$short} {
        error "metal eco: FAIL $short hold misses found no unused spare delay cell within $eco_search_distance um"
    }
    route_again
}
if {$hold_mended} {
    puts "metal eco: $hold_mended hold misses mended with spare delay cells, $hold_left left below the margin"
} elseif {$hold_left} {
    puts "metal eco: $hold_left hold misses left below the margin"
} else {
    puts "metal eco: no hold miss"
}

# Drivers over their Liberty slew or load limit after the change, by the stage's own report: the
# change's loads on a net of record move behind the unused spare buffer nearest its driver, and,
# where that is not enough or the net is new, the far half of its loads behind the one nearest
# them. The stage's load estimate
# reads a multi-pin net's box, about half of its routed length.
proc overloaded_drivers {} {
    global stage_dir block
    set report [open $stage_dir/electrical.rpt]
    set drivers [dict create]
    foreach line [split [read $report] "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} continue
        dict set drivers [$net getName] $net
    }
    close $report
    return [dict values $drivers]
}

for {set round 1} {$round <= $eco_electrical_rounds} {incr round} {
    set overloaded [overloaded_drivers]
    puts "metal eco: electrical round $round, [llength $overloaded] nets over a driver's slew or load limit"
    if {![llength $overloaded]} break
    global_route -start_incremental
    foreach net $overloaded {
        set name [$net getName]
        set driver ""
        set loads {}
        set places [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                set load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                lappend loads $load
                dict set places $load [[$iterm getInst] getLocation]
            }
        }
        if {$driver eq "" || [llength $loads] < 1} continue
        set of_record [expr {![string match spare_* [$driver getName]] && ![dict exists $created_nets $name]}]
        if {[dict exists $added_loads $name]} {
            set moving [dict get $added_loads $name]
        } elseif {$of_record && ![dict exists $touched $name]} {
            puts "metal eco:   $name is a net of record that the change did not touch"
            continue
        } else {
            set of_record 0
            lassign [$driver getLocation] x y
            set ranked {}
            foreach load $loads {
                lassign [dict get $places $load] lx ly
                lappend ranked [list [expr {abs($lx - $x) + abs($ly - $y)}] $load]
            }
            set ranked [lsort -real -decreasing -index 0 $ranked]
            set moving {}
            foreach entry [lrange $ranked 0 [expr {max(0, ([llength $ranked] + 1) / 2 - 1)}]] { lappend moving [lindex $entry 1] }
        }
        lassign [$driver getLocation] dx dy
        set cx $dx
        set cy $dy
        if {!$of_record} {
            set cx 0
            set cy 0
            foreach load $moving {
                lassign [dict get $places $load] lx ly
                set cx [expr {$cx + $lx / double([llength $moving])}]
                set cy [expr {$cy + $ly / double([llength $moving])}]
            }
        }
        set best ""
        foreach inst [$block getInsts] {
            if {![regexp {^spare_x\d+y\d+_buf_\d+$} [$inst getName]] || [[$inst findITerm X] getNet] ne "NULL"} continue
            lassign [$inst getLocation] bx by
            if {abs($bx - $dx) + abs($by - $dy) > [ord::microns_to_dbu $eco_search_distance]} continue
            set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
        }
        if {$best eq ""} {
            puts "metal eco:   no spare buffer within reach for $name"
            continue
        }
        set buffer [lindex $best 0]
        set buffered [odb::dbNet_create $block ${name}_eco_split$round]
        dict set created_nets [$buffered getName] 1
        foreach load $moving { move_pin {*}$load $buffered }
        move_pin [$buffer getName] A $net
        move_pin [$buffer getName] X $buffered
        if {[dict exists $added_loads $name]} { dict unset added_loads $name }
        destroy_wires [list $net $buffered]
        puts "metal eco:   [$buffer getName] takes [llength $moving] of the [llength $loads] loads of $name"
    }
    route_again
}
set overloaded [overloaded_drivers]
if {[llength $overloaded]} {
    puts "metal eco: [llength $overloaded] nets stay over a driver's slew or load limit:\
          [lmap net [lrange $overloaded 0 9] {$net getName}]"
}

# Clock trunk nets with routing off met3 and met4 more than 2 um from their pins, as the rule
# check judges them. The router rips up neighbours of the change, clock trunks among them, and
# can put a short trunk between two abutting tree buffers on met1 as if it were pin access.
proc trunk_offenders {} {
    global trunk_low_layer trunk_high_layer
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 2.0]
    set offenders {}
    foreach name [trunk_nets] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                              [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
                }
            }
        }
        set boxes {}
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {[$layer getType] ne "ROUTING"} continue
                        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                } else {
                    lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach box $boxes {
            lassign $box layer left bottom right top
            if {$layer in [list $trunk_low_layer $trunk_high_layer]} continue
            set near 0
            foreach pin $pins {
                lassign $pin pin_left pin_bottom pin_right pin_top
                if {$left >= $pin_left && $bottom >= $pin_bottom && $right <= $pin_right && $top <= $pin_top} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend offenders $name
                break
            }
        }
    }
    return $offenders
}

# Route such trunks again, alone, on their own layers
for {set round 1} {$round <= $eco_trunk_rounds} {incr round} {
    set offenders [trunk_offenders]
    puts "metal eco: trunk round $round, [llength $offenders] clock trunk nets off their layers away from their pins"
    if {![llength $offenders]} break
    global_route -start_incremental
    foreach name $offenders {
        set net [$block findNet $name]
        puts "metal eco:   $name routed again"
        dict set touched $name $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    keep_net_layers [trunk_nets] $trunk_low_layer $trunk_high_layer
    route_changed_nets
    check_base_layers $stage_dir/base_layers.txt
}
set offenders [trunk_offenders]
if {[llength $offenders]} {
    error "metal eco: FAIL [llength $offenders] clock trunk nets stay off their layers: [lrange $offenders 0 9]"
}

# Antennas: a spare diode of the nearest cluster on each net that breaks the ratio, then route
# that net again
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $stage_dir/antenna_$round.rpt]
    set report [open $stage_dir/antenna_$round.rpt]
    set broken [lsort -unique [regexp -all -inline -line {^\s*Net:?\s+(\S+)} [read $report]]]
    close $report
    set broken_nets {}
    foreach {- name} $broken { lappend broken_nets $name }
    puts "metal eco: antenna round $round, [llength $broken_nets] nets break the ratio"
    if {![llength $broken_nets]} break
    global_route -start_incremental
    foreach name $broken_nets {
        set net [$block findNet $name]
        set best ""
        set sink [lindex [$net getITerms] 0]
        lassign [[$sink getInst] getLocation] x y
        foreach inst [$block getInsts] {
            if {![regexp {^spare_x\d+y\d+_diode_\d+$} [$inst getName]]} continue
            if {[[$inst findITerm DIODE] getNet] ne "NULL"} continue
            lassign [$inst getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
        }
        if {$best eq ""} { error "metal eco: FAIL no spare diode left for $name" }
        move_pin [[lindex $best 0] getName] DIODE $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "metal eco:   [[lindex $best 0] getName] on $name, [um [lindex $best 1]] um away"
    }
    global_route -end_incremental
    route_changed_nets
    check_base_layers $stage_dir/base_layers.txt
}

# Timing of the patched block
extract_corners
read_tree_constraints
report_corners

# Outputs of the patched block
write_verilog $stage_dir/$top.v
foreach corner $corners {
    file copy -force $stage_dir/$corner.spef $stage_dir/$top.$corner.spef
}
set touched_file [open $stage_dir/touched.txt w]
dict for {name net} $touched { puts $touched_file $name }
close $touched_file
puts "metal eco: [dict size $touched] nets routed again"
save_stage
file copy -force $stage_dir/$stage.def $stage_dir/$top.def
