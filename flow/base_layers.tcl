# Base layers of a routed layout

# What a metal-only change must keep: every instance with its master, place, orientation and
# status, the die, core and rows, the pins' shapes and the supply grid's wires
proc base_layers {} {
    set block [ord::get_db_block]
    set record [dict create]
    foreach inst [$block getInsts] {
        dict set record inst:[$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set die [$block getDieArea]
    set core [ord::get_db_core]
    dict set record outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax] [llength [$block getRows]]]
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set record pin:[$bterm getName] $shapes
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set shapes 0
        foreach swire [$net getSWires] { incr shapes [llength [$swire getWires]] }
        dict set record grid:[$net getName] $shapes
    }
    return $record
}

proc write_base_layers {file} {
    set handle [open $file w]
    dict for {key value} [base_layers] { puts $handle [list $key $value] }
    close $handle
}

# Stop on any difference from a record of the kept layers, naming the first few
proc check_base_layers {file} {
    set base [dict create]
    set handle [open $file]
    foreach line [split [string trim [read $handle]] "\n"] { dict set base {*}$line }
    close $handle
    set now [base_layers]
    set differences {}
    dict for {key value} $base {
        if {![dict exists $now $key]} {
            lappend differences "$key removed"
        } elseif {[dict get $now $key] ne $value} {
            lappend differences "$key changed"
        }
    }
    dict for {key value} $now {
        if {![dict exists $base $key]} { lappend differences "$key added" }
    }
    if {[llength $differences]} {
        foreach difference [lrange $differences 0 9] { puts "metal eco:   $difference" }
        error "metal eco: FAIL [llength $differences] changes to the base layers (instances, outline, pins or grid)"
    }
    puts "metal eco: base layers kept: [dict size $base] instances, outline, pins and grid as before"
}
