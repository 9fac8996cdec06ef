# Stage power

source flow/settings/setup.tcl
source flow/settings/power.tcl

set power_dir $::env(POWER_DIR)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)

# Read the typical corner and the stage's database
read_liberty $typical_lib
read_liberty $macro_lib
read_db $::env(FLOW_INPUT_DB)
puts "power: [llength [get_cells *]] instances in $::env(FLOW_INPUT_DB)"

# Estimate the wires from the placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Group the instances as the timer sees them in the mode: registers, cells that drive a clock
# and macros. A cell in none of these is combinational.
read_sdc $sdc_func
set groups [dict create]
foreach inst [all_registers -cells] {
    dict set groups [string map {\\ {}} [get_full_name $inst]] sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set groups [string map {\\ {}} [get_full_name [$pin instance]]] clock
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set groups [string map {\\ {}} [$inst getName]] macro
    }
}
set table [open $power_dir/groups.tsv w]
puts $table "instance\tgroup"
dict for {name group} $groups {
    puts $table "$name\t$group"
}
close $table
puts "power: [dict size $groups] instances grouped as sequential, clock or macro"

# Remove the clocks, which would run every clock pin without annotated activity at the full
# rate. Ports keep the mode's drivers and loads, and all activity comes from the workload.
delete_clock [all_clocks]

# Read the workload's activity
if {[catch {read_saif -scope $scope $saif} message]} {
    error "power: cannot read the activity of $scope from $saif: $message"
}

# Write each instance's power and count the pins whose activity the workload gave. OpenROAD
# marks such a pin's activity as set by the user, and some timers name the file's kind instead.
set annotated_origins {user saif vcd}
set table [open $power_dir/instances.tsv w]
set unannotated [open $power_dir/unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
set unknown {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]

    # A cell without Liberty counts only where it drives a net, as the taps do not
    if {[$inst liberty_cell] eq "NULL"} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [get_property $pin direction] eq "output"} {
                lappend unknown $cell
            }
        }
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] in $annotated_origins} {
            incr annotated
        } else {
            puts $unannotated [get_full_name $pin]
        }
    }
}
close $table
close $unannotated
puts "power: $annotated of $pins connected pins annotated from $saif"
if {[llength $unknown]} {
    error "power: no Liberty for [lsort -unique $unknown], so their power is not known"
}

report_power > $power_dir/report.txt
