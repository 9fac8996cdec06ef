# Hand-off views

source flow/settings/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/corners.tcl
source flow/settings/handoff.tcl

# Take folders, database, task, corner and mode from make
set view_dir $::env(HANDOFF_DIR)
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

if {$task eq "layout"} {
    # Read the routed database
    read_liberty $slow_lib
    read_liberty $macro_lib
    read_db $routed_db
    set block [ord::get_db_block]

    # Write the netlists, the second with supply pins for LVS
    write_verilog $view_dir/$top.v
    write_verilog -include_pwr_gnd $view_dir/$top.pwr.v

    # Cover every layer in use
    write_abstract_lef -bloat_occupied_layers $work_dir/$top.covered.lef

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
    set input [open $work_dir/$top.covered.lef]
    set output [open $view_dir/$top.lef w]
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
} elseif {$task eq "arrival"} {
    if {![info exists view_lib($corner)]} {
        error "handoff: corner $corner has no cell library in the settings"
    }

    # Read the routed database with this corner's cells and parasitics
    read_liberty $view_lib($corner)
    read_liberty $macro_lib
    read_db $routed_db
    read_spef $view_dir/$top.$corner.spef

    # Constrain the mode on the built tree, as sign-off does. Each mode takes a session of its
    # own, because in a session with both modes the second mode's scene gave a wrong arrival.
    set ::clock_tree_built 1
    read_sdc $mode_sdc($mode)
    set_propagated_clock [all_clocks]

    # Write the mean arrival of each clock at its registers. The project's constraints source
    # sign-off's helper, and its mean_clock_arrival is the figure that the port budgets count from.
    set channel [open $work_dir/arrival.$corner.$mode.txt w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrival [mean_clock_arrival $name]
        if {$arrival <= 0} {
            error "handoff: $name has no arrival at its registers in $mode at $corner"
        }
        puts $channel [format "%s %.3f" $name $arrival]
        puts [format "handoff: %s %s mean arrival of %s %.3f ns" $corner $mode $name $arrival]
    }
    close $channel
} elseif {$task eq "constraints"} {
    # Read the mode's mean clock arrivals: setup budgets count from the first corner's, hold
    # budgets from the second's
    set setup_corner $::env(HANDOFF_SETUP_CORNER)
    set hold_corner $::env(HANDOFF_HOLD_CORNER)
    foreach side {max min} budget_corner [list $setup_corner $hold_corner] {
        set channel [open $work_dir/arrival.$budget_corner.$mode.txt]
        foreach {name value} [read $channel] {
            set arrival($side,$name) $value
        }
        close $channel
    }

    # Copy the mode's constraints into one file
    set flat $work_dir/$top.$mode.flat.sdc
    set channel [open $flat w]
    flatten_sdc $mode_sdc($mode) $channel
    close $channel

    # Write the port delays as numbers. An input's delay is its budget plus the clock's mean
    # arrival and an output's is its budget less it, because a delay without a reference pin
    # counts from the clock's edge at the port.
    set input [open $flat]
    set output [open $view_dir/$top.$mode.sdc w]
    puts $output "# Hand-off constraints, $mode mode"
    puts $output "# Generated by flow/handoff.tcl from $mode_sdc($mode) and the routed database.\n"
    set reference [dict create]
    set rewritten 0
    foreach line [split [string trimright [read $input] "\n"] "\n"] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
            if {$file ne $arrival_helper} {
                error "handoff: $mode constraints source $file, which an integrator cannot read"
            }
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            if {![info exists arrival(max,$clock)] || ![info exists arrival(min,$clock)]} {
                error "handoff: no arrival of $clock in $mode"
            }
            if {![dict size $reference]} {
                puts $output "# Each delay below is its budget plus the clock's mean arrival at its registers for an"
                puts $output "# input, and its budget less that arrival for an output. The -max delays take the arrival"
                puts $output "# at $setup_corner and the -min delays the one at $hold_corner, where their checks bind."
                puts $output "# Timed at another corner, a delay is off by the change in arrival."
            }
            dict set reference $variable $clock
            puts $output [format "# Mean arrival of %s: %.3f ns at %s, %.3f ns at %s" $clock $arrival(max,$clock) \
                $setup_corner $arrival(min,$clock) $hold_corner]
            continue
        }
        if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
                -> indent direction variable side budget targets] && [dict exists $reference $variable]} {
            set clock [dict get $reference $variable]
            set sign [expr {$direction eq "input" ? 1 : -1}]
            set delay [expr {$budget + $sign * $arrival($side,$clock)}]
            puts $output [format "%sset_%s_delay -clock %s -%s %.3f %s" $indent $direction $clock $side $delay $targets]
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
    puts "handoff: $mode constraints with $rewritten port delays as numbers, sourcing nothing"
} elseif {$task eq "corner"} {
    if {![info exists view_lib($corner)] || ![info exists view_rules($corner)]} {
        error "handoff: corner $corner has no cell library or extraction rules in the settings"
    }

    # Read the routed database with this corner's cells alone, so that no other corner's delays
    # reach the model
    read_liberty $view_lib($corner)
    read_liberty $macro_lib
    read_db $routed_db

    # Extract at the corner
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $view_rules($corner)
    write_spef $view_dir/$top.$corner.spef
    read_spef $view_dir/$top.$corner.spef

    # Constrain the mode on the built tree
    set view_sdc $work_dir/$top.$corner.$view_mode.sdc
    set channel [open $view_sdc w]
    flatten_sdc $mode_sdc($view_mode) $channel $view_dropped_lines
    close $channel
    set ::clock_tree_built 1
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]
    puts [format "handoff: %s %s worst setup slack %.3f ns, hold %.3f ns" $corner $view_mode \
        [worst_slack -max] [worst_slack -min]]

    # Write the timing view
    write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/$top.$corner.lib
    puts "handoff: $corner timing view and parasitics written"
} else {
    error "handoff: unknown task $task"
}
