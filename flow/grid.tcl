# Power grid

source flow/setup.tcl
source flow/settings/grid.tcl
source flow/settings/floorplan.tcl

proc dbu {microns} { ord::microns_to_dbu $microns }
proc um {dbu} { ord::dbu_to_microns $dbu }

# Connect the supplies of cells, taps and SRAMs
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern "^${macro_power_pin}\$"
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern "^${macro_ground_pin}\$"
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Centre the met4 straps between reserved tracks; pdngen counts the offset of a strap's
# centre from the core's edge
set core [ord::get_db_core]
set core_llx [um [$core xMin]]
set pitch [expr {$met4_gap * $met4_pitch_gaps}]
set first [expr {$met4_first_centre + $met4_gap * ceil(($core_llx + $met4_width - $met4_first_centre) / $met4_gap)}]
set offset [expr {$first - $core_llx}]
set spacing [expr {$met4_gap * $met4_pair_gaps - $met4_width}]
puts [format "grid: met4 straps %.2f um wide, pitch %.2f um, first centre at x = %.2f um" $met4_width $pitch $first]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $pitch -offset $offset -spacing $spacing
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grids: the met5 straps cross the macros' met4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -default -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Stop on a supply pin that no net reaches
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { error "grid: $open_supplies supply pins are not connected" }

# Block the reserved met4 tracks outside the SRAMs. Near the SRAM's long edges the band of pin
# access stays open where the macro's own met4 obstruction already covers the track. The
# blockages come after pdngen, which would otherwise cut its straps at them.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set die [ord::get_die_area]
set die_urx [lindex $die 2]
set die_ury [lindex $die 3]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set blockages 0
for {set x $reserved_offset} {$x < $die_urx} {set x [expr {$x + $reserved_pitch}]} {
    set open {}
    foreach macro $macros {
        lassign $macro left bottom right top
        if {$x < $left || $x > $right} continue
        if {$x >= $left + $reserved_exempt_from && $x <= $left + $reserved_exempt_to} {
            lappend open [list [expr {$bottom - $reserved_pin_access}] [expr {$top + $reserved_pin_access}]]
        } else {
            lappend open [list $bottom $top]
        }
    }
    set y 0.0
    foreach span [lsort -real -index 0 $open] {
        lassign $span from to
        if {$from > $y} {
            odb::dbObstruction_create $block $layer [dbu [expr {$x - $reserved_width / 2}]] [dbu $y] \
                [dbu [expr {$x + $reserved_width / 2}]] [dbu $from]
            incr blockages
        }
        set y [expr {max($y, $to)}]
    }
    if {$y < $die_ury} {
        odb::dbObstruction_create $block $layer [dbu [expr {$x - $reserved_width / 2}]] [dbu $y] \
            [dbu [expr {$x + $reserved_width / 2}]] [dbu $die_ury]
        incr blockages
    }
}
puts "grid: $blockages routing blockages on reserved $reserved_layer tracks"


save_stage
