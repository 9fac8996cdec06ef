# Place near a point

# Map the rows and the cells that already stand in them
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_object $found }
}
set rows {}
set taken [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Place a cell on the free sites nearest to a point, and fix it there
proc place_near {inst x y} {
    global rows taken site_object
    set width [[$inst getMaster] getWidth]
    set step [$site_object getWidth]
    set best {}
    foreach row $rows {
        lassign $row row_y left right orient
        set distance_y [expr {abs($row_y - $y)}]
        if {$right - $left < $width || ($best ne {} && $distance_y >= [lindex $best 0])} continue
        set start [expr {$left + $step * round((min(max($x, $left), $right - $width) - $left) / double($step))}]
        set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        set found {}
        for {set offset 0} {$offset < 400 && $found eq {}} {incr offset} {
            foreach candidate [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
                if {$candidate < $left || $candidate + $width > $right} continue
                set free 1
                foreach span $spans {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set free 0; break }
                }
                if {$free} { set found $candidate; break }
            }
        }
        if {$found eq {}} continue
        set cost [expr {$distance_y + abs($found - $x)}]
        if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $found $row_y $orient] }
    }
    if {$best eq {}} { error "no free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for [$inst getName]" }
    lassign $best cost left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $left [expr {$left + $width}]]
}
