# Spare cell clusters

source flow/setup.tcl
source flow/settings/scan.tcl
source flow/settings/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [ord::get_db_core]
proc um {dbu} { format %.2f [ord::dbu_to_microns $dbu] }

# Row segments by height, with their site width and orientation; rows are cut at the macros
set segments [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getSpacing] [$row getOrient]]
}
set rows [lsort -integer [dict keys $segments]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Sites taken by fixed cells and macros, row by row
set first_row_y [lindex $rows 0]
set taken [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$inst isFixed]} continue
    set box [$inst getBBox]
    set from [expr {max(0, ([$box yMin] - $first_row_y) / $row_height)}]
    set to [expr {min([llength $rows] - 1, ([$box yMax] - 1 - $first_row_y) / $row_height)}]
    for {set index $from} {$index <= $to} {incr index} {
        dict lappend taken [lindex $rows $index] [list [$box xMin] [$box xMax]]
    }
}

# Central band: from the top of the south macro row to the foot of the north one
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} { set band_bottom [expr {max($band_bottom, [$box yMax])}] }
    if {[$box yMin] > $middle} { set band_top [expr {min($band_top, [$box yMin])}] }
}
puts "spares: band [um $band_bottom] to [um $band_top] um, $spare_columns x $spare_rows clusters"

# Cells of one cluster, shared among its rows widest first, each with its gap
set cluster_cells {}
foreach {function master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} { lappend cluster_cells [list $function $index $master] }
}
set cluster_cells [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $cluster_cells]
set row_cells [lrepeat $spare_cluster_rows {}]
set row_widths [lrepeat $spare_cluster_rows 0]
foreach cell $cluster_cells {
    set narrowest 0
    foreach width $row_widths index [lsearch -all $row_widths *] {
        if {$width < [lindex $row_widths $narrowest]} { set narrowest $index }
    }
    lset row_cells $narrowest [concat [lindex $row_cells $narrowest] [list $cell]]
    lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [[lindex $cell 2] getWidth]}]
}

# Keep the padded spares inside their rows, with a plain spare at each end
set ordered {}
foreach cells $row_cells {
    set padded {}
    set plain {}
    foreach cell $cells {
        if {[[lindex $cell 2] getName] in $spare_padded_masters} { lappend padded $cell } else { lappend plain $cell }
    }
    if {[llength $padded] && [llength $plain] < 2} { error "spares: a cluster row has padded spares at its ends" }
    lappend ordered [concat [lrange $plain 0 0] $padded [lrange $plain 1 end]]
}
set row_cells $ordered

# Next free start at or after x in a row, with a gap before the cell and after any fixed cell
proc free_start {y x width gap} {
    global taken
    set moved 1
    while {$moved} {
        set moved 0
        foreach interval [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            lassign $interval left right
            if {$x < $right + $gap && $left < $x + $width + $gap} {
                set x [expr {$right + $gap}]
                set moved 1
            }
        }
    }
    return $x
}

# Scan enable and clock of the spare flops, both before their buffers and tree
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set clock [[$block findBTerm $core_clock_port] getNet]
if {$scan_enable eq "NULL" || $clock eq "NULL"} { error "spares: no $scan_enable_port or $core_clock_port net" }

# Place the clusters on the grid, each on the rows around its centre
set report [open $stage_dir/spares.txt w]
set placed 0
set area 0
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set band_row 0} {$band_row < $spare_rows} {incr band_row} {
        set cluster [format x%02dy%02d $column $band_row]
        set centre_x [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $spare_columns)}]
        set centre_y [expr {$band_bottom + (($band_top - $band_bottom) * (2 * $band_row + 1)) / (2 * $spare_rows)}]

        # First of the cluster's rows: the row nearest below its centre, less half the rows
        set first 0
        foreach y $rows {
            if {$y > $centre_y - ($spare_cluster_rows * $row_height) / 2} break
            incr first
        }
        set first [expr {max(0, $first - 1)}]

        # Tie nets of the cluster
        set low [odb::dbNet_create $block spare_${cluster}_low]
        set high [odb::dbNet_create $block spare_${cluster}_high]
        foreach cells $row_cells y [lrange $rows $first [expr {$first + $spare_cluster_rows - 1}]] {
            set row_left ""
            foreach segment [dict get $segments $y] {
                lassign $segment left right site orient
                if {$left <= $centre_x && $centre_x < $right} { set row_left $left; set row_right $right; break }
            }
            if {$row_left eq ""} { error "spares: cluster $cluster has no row at [um $y] um" }
            set width 0
            foreach cell $cells { incr width [expr {[[lindex $cell 2] getWidth] + $spare_gap_sites * $site}] }
            set x [expr {$row_left + (($centre_x - $width / 2 - $row_left) / $site) * $site}]
            foreach cell $cells {
                lassign $cell function index master
                set gap [expr {$spare_gap_sites * $site}]
                set x [free_start $y [expr {$x + $gap}] [$master getWidth] $gap]
                if {$x + [$master getWidth] > $row_right} { error "spares: cluster $cluster leaves its row" }
                set inst [odb::dbInst_create $block $master spare_${cluster}_${function}_${index}]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
                puts $report "[$inst getName] $function [$master getName] [um $x] [um $y]"
                set x [expr {$x + [$master getWidth]}]
                incr placed
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
            }
        }
    }
}
close $report

# Tie the spares: gate inputs low, the reset flop's reset high; flops on scan enable and the
# free clock, ahead of stitching
set ties 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(x\d+y\d+)_([a-z]+)_\d+$} [$inst getName] -> cluster function]} continue
    set low [$block findNet spare_${cluster}_low]
    set high [$block findNet spare_${cluster}_high]
    switch $function {
        tie {
            [$inst findITerm LO] connect $low
            [$inst findITerm HI] connect $high
        }
        diode {}
        flop - rflop {
            [$inst findITerm D] connect $low
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm CLK] connect $clock
            if {$function eq "rflop"} { [$inst findITerm RESET_B] connect $high }
        }
        default {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
                    $iterm connect $low
                    incr ties
                }
            }
        }
    }
    if {$function ni {flop rflop}} { $inst setDoNotTouch 1 }
}

# Drop an unused high net, and keep the tie nets out of repair
foreach net [$block getNets] {
    if {![string match spare_x*_* [$net getName]]} continue
    if {[llength [$net getITerms]] < 2} {
        odb::dbNet_destroy $net
    } else {
        $net setDoNotTouch 1
    }
}
global_connect

puts [format "spares: %d clusters, %d spares, %.0f um2, %d gate inputs tied" \
    [expr {$spare_columns * $spare_rows}] $placed [expr {$area / 1.0e6}] $ties]
save_stage
