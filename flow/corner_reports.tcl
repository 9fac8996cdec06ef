# Timing reports at both corners

# Worst and total slack of one corner and side, from an end-point report
proc slack_totals {file} {
    set worst ""
    set total 0.0
    set count 0
    set report [open $file]
    foreach line [split [read $report] "\n"] {
        if {![regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    close $report
    if {$worst eq ""} { set worst 0.0 }
    return [list $worst $total $count]
}

# Latency of every register and SRAM clock pin of a clock at one corner, midway between its
# early and late arrival, so that the derates do not count as skew
proc sink_latencies {clock corner} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
            lappend found [list [expr {($early + $late) / 2}] [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $found]
}

# Write the paths, end points, skew and electrical misses of each scene, and print the totals
proc report_corners {} {
    global corners scenes skew_clocks stage_dir stage
    foreach scene $scenes {
        lassign $scene name mode corner
        set prefix $stage_dir/${mode}_$corner
        report_checks -scenes $name -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
            > ${prefix}_setup_paths.rpt
        report_checks -scenes $name -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
            > ${prefix}_hold_paths.rpt
        report_checks -scenes $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
            > ${prefix}_setup_endpoints.rpt
        report_checks -scenes $name -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
            > ${prefix}_hold_endpoints.rpt
        lassign [slack_totals ${prefix}_setup_endpoints.rpt] setup_worst setup_total setup_count
        lassign [slack_totals ${prefix}_hold_endpoints.rpt] hold_worst hold_total hold_count
        puts [format "%s: %-5s %-4s setup WNS %7.3f TNS %9.3f (%d), hold WNS %7.3f TNS %9.3f (%d)" $stage $mode $corner \
            $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    }

    set skew_file [open $stage_dir/skew.rpt w]
    foreach clock $skew_clocks {
        foreach corner $corners {
            set sinks [sink_latencies $clock $corner]
            if {![llength $sinks]} {
                puts "$stage: $clock has no timed sinks at $corner"
                continue
            }
            lassign [lindex $sinks 0] early_time early_pin
            lassign [lindex $sinks end] late_time late_pin
            puts $skew_file [format "%s %s sinks %d latency %.3f to %.3f skew %.3f first %s last %s" $clock $corner \
                [llength $sinks] $early_time $late_time [expr {$late_time - $early_time}] $early_pin $late_pin]
            puts [format "%s: %-4s %s skew %.3f ns over %d sinks, latency %.3f to %.3f ns" $stage $corner $clock \
                [expr {$late_time - $early_time}] [llength $sinks] $early_time $late_time]
        }
    }
    close $skew_file

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
    set violators [regexp -all {VIOLATED} [read [set file [open $stage_dir/electrical.rpt]]]]
    close $file
    puts "$stage: $violators slew, load and fanout misses"
    report_design_area
}
