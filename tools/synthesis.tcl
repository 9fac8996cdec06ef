# Synthesis of the subband equalizer

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set threads  $::env(THREADS)

set_thread_count $threads

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)

# Keep scan, enable and low-power cells out of the netlist. Enable flops are barred so that
# every register maps to a flop with a five-pin scan twin.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp*
}

# Keep every register of the source under its own name and polarity, so that the
# register-by-register proofs against the RTL hold.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the named units whole, for a count by unit. The build of record is flat.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
    puts "synthesis: units kept whole: $::env(SYNTH_UNITS)"
    set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

# Read the sources with the design file's defines, which set the lane count, and no parameter
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
puts "synthesis: defines [expr {[llength $::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {none}}]"
read_rtl -top $top {*}$defines {*}$::env(SYNTH_SOURCES)
link_design $top

# Keep the clock gates that the RTL places
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synthesis: [llength $gates] clock gates kept"
set_dont_touch $gates

# Functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Infer clock gates on the load enables of banks of eight flops or more, with the scan-enabled
# gate, whose test pin the scan stage connects to scan_en. Registers behind the units' own gates
# get inferred gates too. The stream port registers and every register loaded through
# m_axis_tready stay on the free clock, because a gate would move the port budgets onto a gated
# branch and put m_axis_tready on a gate's enable pin.
set stream_port_registers {
    u_framer.*
    u_input_fifo.u_write.write_ready
    u_output.m_axis_*
    u_output.queue_head u_output.queue_count
    u_output.send_index u_output.sending_readback
    u_output.readback_full u_output.readback_room
    u_output.mid_set
}
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 8 -except $stream_port_registers

# Build, with the operators built as an earlier run chose them where SYNTH_LIKE names its
# choices. An ECO's resynthesis does so, so that its unchanged logic keeps release 1.0's
# structure and the proof of the ECO's layout against it closes.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    puts "synthesis: operators built like $::env(SYNTH_LIKE)"
    synthesize -stages $out/stages -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages $out/stages
}

# Hints for the equivalence checker, which needs them to pair the gated registers
write_hints $out/hints

# Reports
report_results > $out/results.rpt
report_choices > $out/choices.txt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_design_area

write_verilog -noattr $out/$top.v
