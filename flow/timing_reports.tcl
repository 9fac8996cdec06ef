# Timing reports

# Write the worst paths, each endpoint's slack and the electrical misses
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 25 -format summary > $stage_dir/setup_summary.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/hold_paths.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 > $stage_dir/setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# Print the totals
report_wns
report_tns
report_design_area
