# Timing-driven placement

source flow/setup.tcl
source flow/settings/place.tcl
source $padding_rules

# Put a buffer between each port and the logic that its pin meets, the loads of an input or the
# driver of an output, so that placement, the tree and repair see it. The chains are stitched by
# now, so the scan inputs have their loads.
set block [ord::get_db_block]
set core [ord::get_db_core]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $unbuffered_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
        if {!($output ? [$iterm isOutputSignal] : [$iterm isInputSignal])} continue
        set master [[[$iterm getInst] getMaster] getName]
        set matched 0
        foreach pattern $port_buffer_patterns { if {[string match $pattern $master]} { set matched 1 } }
        if {!$matched} { set bare 1 }
    }
    if {!$bare} continue

    # Start the buffer at the core's edge beside the pin
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    $buffer setDoNotTouch 1

    # Take back the numbers that the insertion appends to the names
    $buffer rename $name
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [$iterm getSigType] ni {POWER GROUND}} {
            [$iterm getNet] rename ${name}_net
        }
    }
    incr buffered
}
puts "place: $buffered ports buffered"

# Place again from the stitched places, timed by the functional constraints. The buffers of
# its trial repairs are taken out again, since repair after placement does the real work.
global_placement -timing_driven -skip_initial_place -density $place_density -keep_resize_below_overflow 0

# Repair slew, load and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

# Timing at the slow corner
estimate_parasitics -placement
source flow/timing_reports.tcl

write_verilog $stage_dir/$top.v
save_stage
