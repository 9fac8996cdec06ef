# Readback ECO: detailed routing and antennas

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco_route.tcl
source $padding_rules

set block [ord::get_db_block]

# Note the cells before routing, and the release cells that the edit removed
set present [dict create]
foreach inst [$block getInsts] { dict set present [$inst getName] 1 }
set gone [dict create]
set report [open [file dirname $::env(FLOW_INPUT_DB)]/removed.txt]
foreach name [split [read $report] "\n"] { if {$name ne ""} { dict set gone $name 1 } }
close $report

# Lock every placed cell, so that the router's own antenna cure puts its diodes into free
# sites and moves no cell
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Route the touched nets on their global routes, the clock trunks on their own layers
keep_net_layers [trunk_nets] $trunk_low_layer $trunk_high_layer
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Count the nets that break an antenna rule in a report of the checker
proc antenna_nets {file} {
    set report [open $file]
    set count [regexp -all -line {^Net:} [read $report]]
    close $report
    return $count
}

# Put diodes on nets whose rerouted wires still break the antenna ratio and route again
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    check_antennas -report_file $stage_dir/antenna_$round.rpt
    set violations [antenna_nets $stage_dir/antenna_$round.rpt]
    puts "$stage: round $round, $violations nets break the antenna rules"
    if {!$violations} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only
    check_placement -verbose
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
check_antennas -report_file $stage_dir/antenna.rpt
puts "$stage: [antenna_nets $stage_dir/antenna.rpt] nets break the antenna rules after routing"
foreach inst $locked { $inst setPlacementStatus PLACED }

# Rename the diodes and gates of the antenna cure that took the name of a removed release cell
foreach inst [$block getInsts] {
    if {![dict exists $present [$inst getName]] && [dict exists $gone [$inst getName]]} {
        $inst rename "eco_[$inst getName]"
    }
}

save_stage
