# Floorplan

source flow/setup.tcl
source flow/settings/floorplan.tcl

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Size the core in whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_object $found }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin_x}]
set die_ury [expr {$core_ury + $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_urx $die_ury]

# Find each SRAM by its master and the name of its wrapper instance
proc find_macro {slot} {
    global block macro_master
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master && [string match "*$slot.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] instances of $macro_master match $slot" }
    return [lindex $found 0]
}

# Put macro origins on the 2.76 um period of the reserved tracks
proc snap_origin {x} {
    global macro_origin_pitch macro_origin_offset
    expr {$macro_origin_offset + $macro_origin_pitch * round(($x - $macro_origin_offset) / $macro_origin_pitch)}
}

# Put the macro's top edge 0.8 um above a multiple of 6.9 um, an offset at which these
# SRAMs have routed on this kit
proc snap_top {y height rounding} {
    global macro_top_pitch macro_top_offset
    set steps [tcl::mathfunc::$rounding [expr {($y + $height - $macro_top_offset) / $macro_top_pitch}]]
    expr {$macro_top_offset + $macro_top_pitch * $steps - $height}
}

# Place the two macro rows in columns centred on the core
set master [[find_macro [lindex $north_row 0]] getMaster]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set span [expr {4 * $macro_width + 3 * $column_channel}]
set first_x [expr {$core_llx + ($core_width - $span) / 2}]
set south_y [snap_top [expr {$core_lly + $outer_channel}] $macro_height ceil]
set north_y [snap_top [expr {$core_ury - $outer_channel - $macro_height}] $macro_height floor]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [snap_origin [expr {$first_x + $column * ($macro_width + $column_channel)}]]
}
foreach slot $north_row x $column_x {
    set inst [find_macro $slot]
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $north_orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-22s %s at (%.2f, %.2f)" $slot $north_orient $x $north_y]
}
foreach slot $south_row x $column_x {
    set inst [find_macro $slot]
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation $south_orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-22s %s at (%.2f, %.2f)" $slot $south_orient $x $south_y]
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins by side: streams in the central band, clocks, resets and scan on the south edge
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}
set band_low [expr {$south_y + $macro_height}]
set band_high $north_y
set_io_pin_constraint -pin_names [port_names $west_pins] -region "left:$band_low-$band_high"
set_io_pin_constraint -pin_names [port_names $east_pins] -region "right:$band_low-$band_high"
set middle_low [expr {[lindex $column_x 1] + $macro_width}]
set middle_high [lindex $column_x 2]
set_io_pin_constraint -pin_names [port_names $south_core_pins] -region "bottom:$middle_low-$middle_high"
set_io_pin_constraint -pin_names [port_names $south_fe_pins] -region "bottom:$core_llx-[lindex $column_x 0]"
place_pins -hor_layers $edge_pin_layer -ver_layers $south_pin_layer

source flow/place_near.tcl

# Drive every SRAM address and mask pin from a strong inverter pair placed beside it
set driver [[ord::get_db] findMaster $sram_driver_master]
set pairs 0
foreach slot [concat $north_row $south_row] {
    set macro [find_macro $slot]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set matched 0
        foreach pattern $sram_driven_pins { if {[string match $pattern $pin]} { set matched 1 } }
        if {!$matched} continue
        set net [$iterm getNet]
        set name "sram_drive_${slot}_[string map {[ _ ] {}} $pin]"
        set first [odb::dbInst_create $block $driver ${name}_a]
        set second [odb::dbInst_create $block $driver ${name}_b]
        # Name the nets apart from the inverters, since a Verilog netlist cannot declare a net
        # and an instance of one name
        set middle [odb::dbNet_create $block ${name}_inverted]
        set last [odb::dbNet_create $block ${name}_pin]
        $iterm disconnect
        [$first findITerm A] connect $net
        [$first findITerm Y] connect $middle
        [$second findITerm A] connect $middle
        [$second findITerm Y] connect $last
        $iterm connect $last
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        place_near $second $pin_x $pin_y
        set box [$second getBBox]
        place_near $first [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
        foreach object [list $first $second $middle $last] { $object setDoNotTouch 1 }
        incr pairs
    }
}
puts "floorplan: $pairs inverter pairs beside SRAM address and mask pins"

save_stage
