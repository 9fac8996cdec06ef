# Changes on the routed database

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/fill.tcl
source flow/settings/eco.tcl
source $padding_rules

set block [ord::get_db_block]

# Count the nets that share a name with an instance, which a Verilog netlist cannot declare
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
}
puts "eco: [llength $clashes] nets named like an instance"
foreach name [lrange $clashes 0 4] { puts "eco:   $name" }

# Count the ports whose pin meets logic before a buffer: the loads of an input, the driver of an output
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $unbuffered_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
        if {!($output ? [$iterm isOutputSignal] : [$iterm isInputSignal])} continue
        set master [[[$iterm getInst] getMaster] getName]
        set matched 0
        foreach pattern $port_buffer_patterns { if {[string match $pattern $master]} { set matched 1 } }
        if {!$matched} { lappend bare [$bterm getName] }
    }
}
set bare [lsort -unique $bare]
puts "eco: [llength $bare] ports meet logic directly"
foreach name [lrange $bare 0 4] { puts "eco:   $name" }

# Stop when either class comes back, because the stage before must leave none. The npc pairs and
# the wires on reserved tracks were counted on the final DEF before this stage started.
if {[llength $clashes] || [llength $bare]} {
    error "eco: FAIL [llength $clashes] nets named like an instance, [llength $bare] ports without a buffer"
}

# Time the final stage's extraction
set final_dir [file dirname $::env(FLOW_INPUT_DB)]
foreach scene $scenes {
    lassign $scene name mode corner
    read_spef -corner $name $final_dir/$corner.spef
}
read_tree_constraints
report_corners

# Find the scenes below their margins and the electrical misses
set misses {}
foreach scene $scenes {
    lassign $scene name mode corner
    set setup_worst [lindex [slack_totals $stage_dir/${mode}_${corner}_setup_endpoints.rpt] 0]
    set hold_worst [lindex [slack_totals $stage_dir/${mode}_${corner}_hold_endpoints.rpt] 0]
    if {$setup_worst < $eco_setup_margin} { lappend misses "$name setup $setup_worst" }
    if {$hold_worst < $eco_hold_margin} { lappend misses "$name hold $hold_worst" }
}
set report [open $stage_dir/electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $report]]
close $report
if {$electrical} { lappend misses "$electrical slew, load and fanout misses" }

if {![llength $misses]} {
    puts "eco: timing met in every scene, no change to the routed database"

    # Hand on the final stage's parasitics unchanged
    foreach corner $corners {
        file copy -force $final_dir/$corner.spef $stage_dir/$corner.spef
    }
} else {
    puts "eco: repair round for [join $misses {, }]"

    # Note every cell's master and place, then repair on the routed design
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    # Legalize the new and resized cells alone, with every other cell locked in place meanwhile
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Route the nets of every new, resized or moved cell again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
        }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    keep_net_layers [trunk_nets] $trunk_low_layer $trunk_high_layer
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    puts "eco: [llength $touched] nets routed again"

    # Fill the rows again
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # Time the routed wires at each corner and check the antennas
    extract_corners
    read_tree_constraints
    report_corners
    check_antennas -report_file $stage_dir/antenna.rpt
}

# Write the hand-off netlist, parasitics and DEF beside the stage's own files
write_verilog $stage_dir/$top.v
foreach corner $corners {
    file copy -force $stage_dir/$corner.spef $stage_dir/$top.$corner.spef
}
save_stage
file copy -force $stage_dir/$stage.def $stage_dir/$top.def
