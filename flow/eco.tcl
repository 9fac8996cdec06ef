# Changes on the routed database

source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/fill.tcl
source flow/settings/eco.tcl
source $padding_rules

set block [ord::get_db_block]

# Rename each net that shares its name with an instance, as the SRAM drivers' nets do. A
# Verilog netlist cannot declare both, and readers of the final netlist stop on it.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from their instances"

# Cells whose npc comes too close to a neighbour, listed from the cell layouts before this stage
source $stage_dir/npc_pairs.tcl

# Open the routed design for edits
remove_fillers
global_route -start_incremental

# Put a buffer between each port and the logic that its pin meets: the loads of an input,
# the driver of an output
proc is_buffer {master} {
    global port_buffer_patterns
    foreach pattern $port_buffer_patterns {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}
set old_cells {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $npc_movers} { lappend old_cells $inst }
}
set touched {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $unbuffered_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set bare 0
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
        if {($output ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && ![is_buffer [[$iterm getInst] getMaster]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $name -net_name ${name}_net]
    $buffer setDoNotTouch 1
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
    }
    puts "eco: buffer on [$bterm getName]"
}

# Move each cell whose npc comes within 0.27 um of its western neighbour's one site east
foreach name $npc_movers {
    set inst [$block findInst $name]
    set_placement_padding -left 1 -instances [get_cells $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
    }
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $npc_movers] cells moved off an npc neighbour"

# Legalize the new and moved cells alone: everything else is locked in place meanwhile
set locked {}
foreach inst $old_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route the touched nets again. The new blockages on the reserved tracks over the SRAM edges
# make the router move the wires that ran there too.
block_reserved_macro_edges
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

# Write the hand-off netlist, parasitics and DEF beside the stage's own files
write_verilog $stage_dir/$top.v
file copy -force $stage_dir/slow.spef $stage_dir/$top.slow.spef
file copy -force $stage_dir/fast.spef $stage_dir/$top.fast.spef
save_stage
file copy -force $stage_dir/$stage.def $stage_dir/$top.def
