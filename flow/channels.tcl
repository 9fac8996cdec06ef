# Soft blockages at the SRAM channel mouths

source flow/setup.tcl
source flow/settings/channels.tcl

set block [ord::get_db_block]
set core [ord::get_db_core]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set depth [ord::microns_to_dbu $channel_mouth_depth]

# Collect the SRAM outlines, west to east
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros [lsort -integer -index 0 $macros]

# Block the inner end of the gap between each SRAM and its eastern neighbour in the same row
set blockages 0
foreach west $macros {
    lassign $west west_left west_bottom west_right west_top
    set east {}
    foreach other $macros {
        lassign $other left bottom
        if {$bottom == $west_bottom && $left > $west_right && ($east eq {} || $left < [lindex $east 0])} { set east $other }
    }
    if {$east eq {}} continue
    if {$west_bottom > $core_middle} {
        set bottom $west_bottom
        set top [expr {$west_bottom + $depth}]
    } else {
        set bottom [expr {$west_top - $depth}]
        set top $west_top
    }
    set blockage [odb::dbBlockage_create $block $west_right $bottom [lindex $east 0] $top]
    $blockage setSoft
    incr blockages
    puts [format "channels: soft blockage (%.2f, %.2f) to (%.2f, %.2f)" [ord::dbu_to_microns $west_right] \
        [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [lindex $east 0]] [ord::dbu_to_microns $top]]
}
puts "channels: $blockages channel mouths blocked for placement"

save_stage
