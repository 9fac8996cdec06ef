# Functional difference of patched sources

source flow/setup.tcl

if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
if {[info commands adopt_netlist] eq ""} {
    error "eco difference: no hook adopts a new netlist in this router"
}

set block [ord::get_db_block]

# Note every connection of the netlist of record
proc connections {} {
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set pins [list [$inst getName] [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
    }
    return $pins
}
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set before [connections]

# Note the clock gates of record with their clock, enable and gated clock nets
set record_gates {}
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set gate_nets {}
    foreach pin {CLK GATE GCLK} {
        set key [list [$inst getName] $pin]
        lappend gate_nets [expr {[dict exists $before $key] ? [dict get $before $key] : "-"}]
    }
    lappend record_gates [list [$inst getName] {*}$gate_nets]
}

# Drivers of record of every net: an output pin or an input port
proc drivers {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set driver "none"
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver "port [$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver "inst [[$iterm getInst] getName] [[$iterm getMTerm] getName]" }
        }
        dict set found [$net getName] $driver
    }
    return $found
}
set base_drivers [drivers]

# Take on the patched netlist, keeping every cell whose function still serves
set changed [adopt_netlist $::env(ECO_PATCHED_NETLIST)]
set after [connections]

# Write what came, what went and which pins changed nets
set out [open $stage_dir/difference.txt w]
set added 0
set removed 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} continue
    puts $out "added $name [[$inst getMaster] getName]"
    incr added
}
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
        puts $out "removed $name $master"
        incr removed
    }
}
dict for {key net} $after {
    lassign $key name pin
    if {[dict exists $masters $name]} {
        set old [expr {[dict exists $before $key] ? [dict get $before $key] : "-"}]
        if {$old ne $net} {
            puts $out "changed $name $pin $old $net"
            incr moved
        }
    } else {
        puts $out "pin $name $pin $net"
    }
}

# Clock gates of record
foreach gate $record_gates {
    puts $out "gate [join $gate]"
}

# Drivers of every net that the difference names
set named {}
dict for {key net} $after {
    lassign $key name pin
    set old [expr {[dict exists $before $key] ? [dict get $before $key] : "-"}]
    if {![dict exists $masters $name] || $old ne $net} { lappend named $net }
}
dict for {key net} $before {
    lassign $key name pin
    if {[dict exists $after $key] && [dict get $after $key] ne $net} { lappend named $net }
}
set after_drivers [drivers]
foreach net [lsort -unique $named] {
    if {$net eq "-"} continue
    if {[dict exists $after_drivers $net]} { puts $out "driver $net [dict get $after_drivers $net]" }
    if {[dict exists $base_drivers $net]} { puts $out "base_driver $net [dict get $base_drivers $net]" }
}
close $out
write_verilog $stage_dir/difference.v
puts "eco difference: $added cells come, $removed go, $moved pins of kept cells change nets, $changed nets with other pins"
