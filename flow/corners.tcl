# Stage setup at both corners and in both modes

source flow/settings/setup.tcl
source flow/settings/corners.tcl

# Read the cells at each corner; the SRAM has its typical view at both
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $corner_lib($corner)
    read_liberty -corner $corner $macro_lib
}

# Take the stage's folders from make and open the stage before
set stage_dir $::env(FLOW_STAGE_DIR)
set stage $::env(FLOW_STAGE)
file mkdir $stage_dir
read_db $::env(FLOW_INPUT_DB)

# Give every mode a scene at each corner, so that repairs see scan shift as well. The first
# mode keeps the scenes that the corners made.
set main_mode [lindex $modes 0]
set scenes {}
foreach corner $corners { lappend scenes [list $corner $main_mode $corner] }
set_mode $main_mode
foreach mode [lrange $modes 1 end] {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [list $corner_lib($corner) $macro_lib]
        lappend scenes [list ${mode}_$corner $mode $corner]
    }
}
set_mode $main_mode

# Wire models and layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock trunk nets: clock nets that feed a clock buffer, an inverter or a clock gate's clock
# pin. A net that also reaches register or SRAM clock pins is a trunk all the same.
proc trunk_nets {} {
    global tree_cell_pattern clock_gate_pattern clock_gate_pin
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp $tree_cell_pattern $master]
                || ([regexp $clock_gate_pattern $master] && [[$iterm getMTerm] getName] eq $clock_gate_pin)} {
                lappend trunks [$net getName]
                break
            }
        }
    }
    return $trunks
}

# Block the reserved met4 tracks over the edge strips of each SRAM, where its own met4
# obstruction does not reach (x below 7 um or above 473 um of the macro). The grid stage leaves
# the whole footprint open, and the router otherwise runs wires along those tracks and steps
# off the macro's edge onto them.
proc block_reserved_macro_edges {} {
    source flow/settings/floorplan.tcl
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $reserved_layer]
    set existing {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [ord::dbu_to_microns [$box xMin]]
        set right [ord::dbu_to_microns [$box xMax]]
        set x [expr {$reserved_offset + $reserved_pitch * ceil(($left - $reserved_offset) / $reserved_pitch)}]
        for {} {$x <= $right} {set x [expr {$x + $reserved_pitch}]} {
            if {$x >= $left + $reserved_exempt_from && $x <= $left + $reserved_exempt_to} continue
            set strip [list [ord::microns_to_dbu [expr {$x - $reserved_width / 2}]] [$box yMin] \
                [ord::microns_to_dbu [expr {$x + $reserved_width / 2}]] [$box yMax]]
            if {$strip in $existing} continue
            odb::dbObstruction_create $block $layer {*}$strip
            incr added
        }
    }
    puts "$::stage: $added reserved track strips blocked over the SRAM edges"
}

# Keep nets to a layer range, by the router's own command from its hook file
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
if {[info commands keep_net_layers] eq ""} {
    proc keep_net_layers {nets low high} { error "no hook keeps single nets to a layer range in this router" }
}

# Read each mode's constraints into its own scenes
proc read_modes {} {
    global modes mode_sdc
    foreach mode $modes {
        read_sdc -mode $mode $mode_sdc($mode)
    }
}

# Read the constraints with ideal clocks, before the tree
proc read_ideal_constraints {} {
    set ::clock_tree_built 0
    read_modes
}

# Read them again on the built tree. The port budgets then count from the registers' mean
# clock arrival, so parasitics must be in place first.
proc read_tree_constraints {} {
    global modes main_mode
    set ::clock_tree_built 1
    read_modes
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode $main_mode
}

# Extract the routed wires at each corner with its own rules, and hand them to every scene
# of that corner
proc extract_corners {} {
    global corners corner_rules stage_dir scenes
    foreach corner $corners {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $corner_rules($corner)
        write_spef $stage_dir/$corner.spef
    }
    foreach scene $scenes {
        lassign $scene name mode corner
        read_spef -corner $name $stage_dir/$corner.spef
    }
}

# Write the stage's database and DEF
proc save_stage {} {
    global stage_dir stage
    write_db $stage_dir/$stage.odb
    write_def $stage_dir/$stage.def
    puts "$stage: wrote $stage_dir/$stage.odb and .def"
}

source flow/corner_reports.tcl
