# Hand-off views

source flow/settings/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/corners.tcl
source flow/settings/handoff.tcl

# Take folders, cell, database, task, corner and mode from make
set view_dir $::env(HANDOFF_DIR)
set cell $::env(HANDOFF_CELL)
set work_dir $::env(HANDOFF_WORK)
set routed_db $::env(HANDOFF_DB)
set task $::env(HANDOFF_TASK)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
file mkdir $view_dir $work_dir

# Copy a mode's constraints into one file with the project's files that it sources in place,
# leaving out the lines that match a pattern
proc flatten_sdc {file channel {dropped ""}} {
    set input [open $file]
    foreach line [split [read $input] "\n"] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            flatten_sdc $inner $channel $dropped
        } elseif {$dropped eq "" || ![regexp $dropped $line]} {
            puts $channel $line
        }
    }
    close $input
}

# Boxes of a via on one layer, placed at the via's origin
proc via_boxes {via origin layer} {
    lassign $origin x y
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Clock reconvergence credit of the worst path from or to some ports. A delay with a reference
# register gets it from the timer, but a delay given as a number cannot.
proc worst_path_credit {direction ports side} {
    with_output_to_variable report \
        [list report_checks [expr {$direction eq "input" ? "-from" : "-to"}] $ports -path_delay $side -digits 6]
    set worst ""
    set credit ""
    set found ""
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> value]} {
            set found $value
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack\s} $line -> slack]} {
            if {$found eq ""} {
                error "handoff: a $side path of [llength $ports] ports shows no reconvergence figure"
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set credit [expr {abs($found)}]
            }
            set found ""
        }
    }
    if {$credit eq ""} {
        error "handoff: no $side path from or to [llength $ports] ports"
    }
    return $credit
}

if {$task eq "database"} {
    # Read the renamed DEF back into a database. The database cannot rename its block, and the
    # DEF is the layout that sign-off reads.
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    read_def $::env(HANDOFF_DEF)
    set block [ord::get_db_block]
    if {[$block getName] ne $cell} {
        error "handoff: the DEF names its design [$block getName], not $cell"
    }
    write_db $routed_db
    puts "handoff: database of $cell with [llength [$block getInsts]] instances and [llength [$block getNets]] nets"
} elseif {$task eq "layout"} {
    # Read the routed database
    read_liberty $slow_lib
    read_liberty $macro_lib
    read_db $routed_db
    set block [ord::get_db_block]

    # Write the netlists, the second with supply pins for LVS
    write_verilog $view_dir/$cell.v
    write_verilog -include_pwr_gnd $view_dir/$cell.pwr.v

    # Cover every layer in use
    write_abstract_lef -bloat_occupied_layers $work_dir/$cell.covered.lef

    # Open a slot along each reserved track for the chip's wires. It holds a wire of the track's
    # width with the layer's spacing to the cover on both sides.
    set dbu [$block getDbUnitsPerMicron]
    set track_layer [[ord::get_db_tech] findLayer $open_track_layer]
    set half_slot [expr {round($reserved_width * $dbu / 2) + [$track_layer getSpacing]}]
    set track_pitch [expr {round($reserved_pitch * $dbu)}]
    set die [$block getDieArea]
    set first_track [expr {[$die xMin] + round($reserved_offset * $dbu)}]
    set slots {}
    for {set x $first_track} {$x + $half_slot <= [$die xMax]} {incr x $track_pitch} {
        lappend slots $x
    }

    # Keep the slots shut over each SRAM and its pin access, where the macro's own metal and
    # the wires into its pins may stand on a reserved track
    set access [expr {round($reserved_pin_access * $dbu)}]
    set zones {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend zones [list [$box xMin] [expr {max([$box yMin] - $access, [$die yMin])}] \
            [$box xMax] [expr {min([$box yMax] + $access, [$die yMax])}]]
    }

    # Gather the layer's wires, vias and grid
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lappend shapes {*}[via_boxes $via [$shape getViaXY] $track_layer]
                } elseif {[$shape getTechLayer] eq $track_layer} {
                    lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lappend shapes {*}[via_boxes $via [$box getViaXY] $track_layer]
                } elseif {[$box getTechLayer] eq $track_layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    odb::delete_dbWireShapeItr $iterator

    # Stop on a shape in an open slot
    set intruders 0
    foreach rect $shapes {
        lassign $rect x0 y0 x1 y1
        set track [expr {$first_track + (($x0 - $half_slot - $first_track) / $track_pitch + 1) * $track_pitch}]
        for {} {$track < $x1 + $half_slot} {incr track $track_pitch} {
            set shut 0
            foreach zone $zones {
                lassign $zone zone_x0 zone_y0 zone_x1 zone_y1
                if {$track + $half_slot > $zone_x0 && $track - $half_slot < $zone_x1 && $y0 >= $zone_y0 && $y1 <= $zone_y1} {
                    set shut 1
                }
            }
            if {!$shut} {
                incr intruders
                puts "handoff: $open_track_layer shape at [lmap value $rect {expr {$value / double($dbu)}}] um is in the slot at [expr {$track / double($dbu)}] um"
            }
        }
    }
    if {$intruders} {
        error "handoff: $intruders $open_track_layer shapes lie in the open slots of the reserved tracks"
    }

    # Cover between the slots and over the SRAMs, leaving out strips narrower than a wire
    set covered {}
    set least [$track_layer getWidth]
    set left [$die xMin]
    foreach track $slots {
        if {$track - $half_slot - $left >= $least} {
            lappend covered [list $left [$die yMin] [expr {$track - $half_slot}] [$die yMax]]
        }
        set left [expr {$track + $half_slot}]
    }
    if {[$die xMax] - $left >= $least} {
        lappend covered [list $left [$die yMin] [$die xMax] [$die yMax]]
    }
    foreach track $slots {
        foreach zone $zones {
            lassign $zone zone_x0 zone_y0 zone_x1 zone_y1
            if {$track + $half_slot > $zone_x0 && $track - $half_slot < $zone_x1} {
                lappend covered [list [expr {$track - $half_slot}] $zone_y0 [expr {$track + $half_slot}] $zone_y1]
            }
        }
    }

    # Write the abstract with those covers. The grid's top layer keeps its supply pins and no cover.
    set input [open $work_dir/$cell.covered.lef]
    set output [open $view_dir/$cell.lef w]
    set in_obstructions 0
    set skip 0
    set rewritten 0
    foreach line [split [string trimright [read $input] "\n"] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq $open_track_layer || $layer in $pin_only_layers}]
        } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            puts $output "    LAYER $open_track_layer ;"
            foreach rect $covered {
                puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
            }
            set in_obstructions 0
            set skip 0
            incr rewritten
        }
        if {!$skip} { puts $output $line }
    }
    close $input
    close $output
    if {$rewritten != 1} {
        error "handoff: the abstract has $rewritten obstruction sections, where one was expected"
    }
    puts "handoff: abstract with [llength $slots] reserved tracks open outside [llength $zones] SRAMs,\
        [llength $shapes] $open_track_layer shapes clear of them"
} elseif {$task eq "parasitics"} {
    if {![info exists view_rules($corner)]} {
        error "handoff: corner $corner has no extraction rules in the settings"
    }

    # Read the delivered DEF, which this extractor reads in place of the router's database
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    read_def $::env(HANDOFF_DEF)

    # Give the cuts the kit's resistance. The technology LEF has none, and the database carries the
    # platform's wire estimates, whose via3 and via4 values lie far below the kit's.
    set tech [ord::get_db_tech]
    foreach {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }

    # Extract at the corner
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $view_rules($corner)
    write_spef $view_dir/$cell.$corner.spef
    puts "handoff: $corner parasitics written, cut resistance [join $cut_resistance { }] ohm"
} elseif {$task eq "constraints"} {
    if {![info exists view_lib($corner)]} {
        error "handoff: corner $corner has no cell library in the settings"
    }

    # Read the routed database with this corner's cells and parasitics
    read_liberty $view_lib($corner)
    read_liberty $macro_lib
    read_db $routed_db
    read_spef $view_dir/$cell.$corner.spef

    # Constrain the mode with the project's own files on the built tree, as sign-off does. Each
    # mode and corner takes a session of its own, so that the helper sees one corner and one mode.
    set ::clock_tree_built 1
    read_sdc $mode_sdc($mode)
    set_propagated_clock [all_clocks]

    # Copy the mode's constraints into one file
    set flat $work_dir/$cell.$mode.$corner.flat.sdc
    set channel [open $flat w]
    flatten_sdc $mode_sdc($mode) $channel
    close $channel

    # Write the port delays as numbers
    set input [open $flat]
    set output [open $view_dir/$cell.$mode.$corner.sdc w]
    puts $output "# Hand-off constraints, $mode mode at $corner"
    puts $output "# Generated by flow/handoff.tcl from $mode_sdc($mode), the routed database and its $corner parasitics.\n"
    set reference [dict create]
    set rewritten 0
    foreach line [split [string trimright [read $input] "\n"] "\n"] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
            if {$file ne $arrival_helper} {
                error "handoff: $mode constraints source $file, which an integrator cannot read"
            }
            continue
        }

        # Take the reference register that the project's constraints chose, and its clock arrival
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            set words [set ::$variable]
            set at [lsearch -exact $words -reference_pin]
            if {$at < 0} {
                error "handoff: $clock has no reference register in $mode at $corner"
            }
            set pin [lindex $words $at+1]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "handoff: no rising arrival of $clock at [get_full_name $pin] in $mode at $corner"
            }
            if {![dict size $reference]} {
                puts $output "# The port delays below count from the clock arrival at a reference register near the"
                puts $output "# mean of its clock, as sign-off's own constraints do. A -max input delay takes the"
                puts $output "# register's late arrival and a -min input delay its early one. An output takes the early"
                puts $output "# arrival for -max and the late one for -min, less the clock reconvergence credit that"
                puts $output "# sign-off gives the worst path of each port. The figures hold at $corner only."
            }
            dict set reference $variable [list $clock $early $late]
            puts $output [format "# Clock arrival of %s at %s, %s: %.3f ns early, %.3f ns late" $clock $corner \
                [get_full_name $pin] $early $late]
            continue
        }

        # Count each delay from that arrival, with the credit of the worst path it bounds
        if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
                -> indent direction variable side budget targets] && [dict exists $reference $variable]} {
            lassign [dict get $reference $variable] clock early late
            set ports [uplevel #0 [list subst $targets]]
            set group_credit [worst_path_credit $direction $ports $side]

            # Give each port the credit of its own worst path, because the registers behind the
            # ports of one group share different lengths of the tree with the reference register.
            # A port without a timed path keeps the group's credit.
            set by_credit [dict create]
            foreach port $ports {
                if {[catch {worst_path_credit $direction [list $port] $side} credit]} {
                    set credit $group_credit
                }
                dict lappend by_credit [format %.3f $credit] [get_full_name $port]
            }

            if {$direction eq "input"} {
                set arrival [expr {$side eq "max" ? $late : $early}]
                set delay [expr {$budget + $arrival}]
            } else {
                set arrival [expr {$side eq "max" ? $early : $late}]
                set delay [expr {$budget - $arrival}]
            }
            dict for {credit names} $by_credit {
                set port_delay [expr {$side eq "max" ? $delay - $credit : $delay + $credit}]
                set port_targets [expr {[dict size $by_credit] == 1 ? $targets : "\[get_ports {[join [lsort -dictionary $names] { }]}\]"}]
                puts $output [format "%s# Budget %s ns, clock arrival %.3f ns, reconvergence credit %.3f ns" $indent \
                    $budget $arrival $credit]
                puts $output [format "%sset_%s_delay -clock %s -%s %.3f %s" $indent $direction $clock $side $port_delay \
                    $port_targets]
                puts [format "handoff: %s %s %s %s -%s %.3f ns on %s" $corner $mode $direction $clock $side $port_delay \
                    $port_targets]
            }
            incr rewritten
            continue
        }

        if {[regexp {at_mean_arrival|mean_clock_arrival|(^|[;\[\{])\s*source\s} $line] && ![regexp {^\s*#} $line]} {
            error "handoff: $mode constraints line '$line' needs sign-off's helper"
        }
        foreach variable [dict keys $reference] {
            if {[string first "\$$variable" $line] >= 0} {
                error "handoff: $mode constraints line '$line' uses the arrival in a form not rewritten"
            }
        }
        puts $output $line
    }
    close $input

    # Propagate the clocks, which the port delays assume
    puts $output "\n# Clocks of the routed block"
    puts $output "# The clocks propagate through the block's own tree, whose arrival the port delays above assume."
    puts $output "set_propagated_clock \[all_clocks\]"
    close $output
    if {!$rewritten} {
        error "handoff: no port delay of $mode counted from a mean clock arrival"
    }
    puts "handoff: $mode constraints at $corner with $rewritten port delays as numbers, sourcing nothing"
} elseif {$task eq "view"} {
    # Read the routed database with this corner's cells alone, so that no other corner's delays
    # reach the model
    read_liberty $view_lib($corner)
    read_liberty $macro_lib
    read_db $routed_db
    read_spef $view_dir/$cell.$corner.spef

    # Constrain the mode with its delivered constraints of this corner
    set view_sdc $work_dir/$cell.$view_mode.$corner.view.sdc
    set channel [open $view_sdc w]
    flatten_sdc $view_dir/$cell.$view_mode.$corner.sdc $channel $view_dropped_lines
    close $channel
    read_sdc $view_sdc
    puts [format "handoff: %s %s worst setup slack %.3f ns, hold %.3f ns" $corner $view_mode \
        [worst_slack -max] [worst_slack -min]]

    # Write the timing view
    write_timing_model -library_name ${cell}_$corner -cell_name $cell $view_dir/$cell.$corner.lib
    puts "handoff: $corner timing view written"
} else {
    error "handoff: unknown task $task"
}
