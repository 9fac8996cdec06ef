# Global placement ahead of stitching

source flow/setup.tcl
source flow/settings/place.tcl
source $padding_rules

# Stop on an unconstrained endpoint before spending time on placement
check_setup -verbose -unconstrained_endpoints > $stage_dir/unconstrained.rpt
set report [open $stage_dir/unconstrained.rpt]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
    puts $unconstrained
    error "global: unconstrained endpoints"
}

# Check the macros: inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [ord::get_db_core]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "global: [$inst getName] is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "global: [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "global: [$inst getName] overlaps another macro"
        }
    }
    lappend macros $box
}

# Put each SRAM read capture register beside its dout1 pin, and keep buffers off that net,
# so that the read settles in its half cycle and dout1 drives no more than its 27.6 fF
source flow/place_near.tcl
set captured 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match dout1* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] { if {$load ne $iterm} { lappend loads $load } }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "global: [$inst getName]/[[$iterm getMTerm] getName] feeds [llength $loads] pins, not one register"
        }
        set box [$iterm getBBox]
        place_near [[lindex $loads 0] getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $net setDoNotTouch 1
        incr captured
    }
}
puts "global: $captured SRAM read registers placed beside their dout1 pins"

# Place for wire length only: the chains are not stitched yet
global_placement -density $place_density

write_verilog $stage_dir/$top.v
save_stage
