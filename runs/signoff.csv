name,figure,value
subband_equalizer,bench_lanes,2
subband_equalizer,bench_latency_samples,161
subband_equalizer,bench_sample_cycles,64
subband_equalizer,bench_stall_first_packet_cycles,1167
subband_equalizer,bench_stall_next_packet_cycles,69
subband_equalizer,bench_steady_from_ns,113177
subband_equalizer,bench_steady_to_ns,416956
subband_equalizer,cell_area_um2,576118
subband_equalizer,core_area_um2,4.40156e+06
subband_equalizer,die_area_um2,4.44886e+06
subband_equalizer,die_aspect,1.59505
subband_equalizer,excepted_endpoints,1622
subband_equalizer,exceptions,25
subband_equalizer,hold_slack_ns,0.094753
subband_equalizer,max_delays_ns,13.333
subband_equalizer,period_ns,13.333
subband_equalizer,power_mw,77.2367
subband_equalizer,sample_rate,128
subband_equalizer,setup_slack_ns,1.2278
subband_equalizer,synth_cells,40383
subband_equalizer,timed_endpoints,52127
subband_equalizer,wire_length_um,2.77543e+06
subband_equalizer_channel_hold,bench_lanes,2
subband_equalizer_channel_hold,bench_latency_samples,161
subband_equalizer_channel_hold,bench_sample_cycles,64
subband_equalizer_channel_hold,bench_stall_first_packet_cycles,1167
subband_equalizer_channel_hold,bench_stall_next_packet_cycles,69
subband_equalizer_channel_hold,bench_steady_from_ns,113177
subband_equalizer_channel_hold,bench_steady_to_ns,416956
subband_equalizer_channel_hold,cell_area_um2,576118
subband_equalizer_channel_hold,core_area_um2,4.40156e+06
subband_equalizer_channel_hold,die_area_um2,4.44886e+06
subband_equalizer_channel_hold,die_aspect,1.59505
subband_equalizer_channel_hold,excepted_endpoints,1670
subband_equalizer_channel_hold,exceptions,25
subband_equalizer_channel_hold,hold_slack_ns,0.094753
subband_equalizer_channel_hold,max_delays_ns,13.333
subband_equalizer_channel_hold,period_ns,13.333
subband_equalizer_channel_hold,power_mw,77.2907
subband_equalizer_channel_hold,sample_rate,128
subband_equalizer_channel_hold,setup_slack_ns,1.2214
subband_equalizer_channel_hold,synth_cells,40480
subband_equalizer_channel_hold,timed_endpoints,52207
subband_equalizer_channel_hold,wire_length_um,2.80548e+06
subband_equalizer_compact,bench_lanes,2
subband_equalizer_compact,bench_latency_samples,161
subband_equalizer_compact,bench_sample_cycles,64
subband_equalizer_compact,bench_stall_first_packet_cycles,1167
subband_equalizer_compact,bench_stall_next_packet_cycles,69
subband_equalizer_compact,bench_steady_from_ns,113177
subband_equalizer_compact,bench_steady_to_ns,416956
subband_equalizer_compact,cell_area_um2,571185
subband_equalizer_compact,core_area_um2,3.24864e+06
subband_equalizer_compact,die_area_um2,3.28929e+06
subband_equalizer_compact,die_aspect,1.59477
subband_equalizer_compact,excepted_endpoints,1574
subband_equalizer_compact,exceptions,25
subband_equalizer_compact,hold_slack_ns,0.088081
subband_equalizer_compact,max_delays_ns,13.333
subband_equalizer_compact,period_ns,13.333
subband_equalizer_compact,power_mw,76.546
subband_equalizer_compact,sample_rate,128
subband_equalizer_compact,setup_slack_ns,1.41354
subband_equalizer_compact,synth_cells,40383
subband_equalizer_compact,timed_endpoints,51923
subband_equalizer_compact,wire_length_um,2.77975e+06
subband_equalizer_compact_channel_hold,bench_lanes,2
subband_equalizer_compact_channel_hold,bench_latency_samples,161
subband_equalizer_compact_channel_hold,bench_sample_cycles,64
subband_equalizer_compact_channel_hold,bench_stall_first_packet_cycles,1167
subband_equalizer_compact_channel_hold,bench_stall_next_packet_cycles,69
subband_equalizer_compact_channel_hold,bench_steady_from_ns,113177
subband_equalizer_compact_channel_hold,bench_steady_to_ns,416956
subband_equalizer_compact_channel_hold,cell_area_um2,571185
subband_equalizer_compact_channel_hold,core_area_um2,3.24864e+06
subband_equalizer_compact_channel_hold,die_area_um2,3.28929e+06
subband_equalizer_compact_channel_hold,die_aspect,1.59477
subband_equalizer_compact_channel_hold,excepted_endpoints,1622
subband_equalizer_compact_channel_hold,exceptions,25
subband_equalizer_compact_channel_hold,hold_slack_ns,0.097253
subband_equalizer_compact_channel_hold,max_delays_ns,13.333
subband_equalizer_compact_channel_hold,period_ns,13.333
subband_equalizer_compact_channel_hold,power_mw,76.6065
subband_equalizer_compact_channel_hold,sample_rate,128
subband_equalizer_compact_channel_hold,setup_slack_ns,1.39295
subband_equalizer_compact_channel_hold,synth_cells,40480
subband_equalizer_compact_channel_hold,timed_endpoints,52003
subband_equalizer_compact_channel_hold,wire_length_um,2.81056e+06
subband_equalizer_compact_revision,bench_lanes,2
subband_equalizer_compact_revision,bench_latency_samples,161
subband_equalizer_compact_revision,bench_sample_cycles,64
subband_equalizer_compact_revision,bench_stall_first_packet_cycles,1167
subband_equalizer_compact_revision,bench_stall_next_packet_cycles,69
subband_equalizer_compact_revision,bench_steady_from_ns,113177
subband_equalizer_compact_revision,bench_steady_to_ns,416956
subband_equalizer_compact_revision,cell_area_um2,571185
subband_equalizer_compact_revision,core_area_um2,3.24864e+06
subband_equalizer_compact_revision,die_area_um2,3.28929e+06
subband_equalizer_compact_revision,die_aspect,1.59477
subband_equalizer_compact_revision,excepted_endpoints,1622
subband_equalizer_compact_revision,exceptions,25
subband_equalizer_compact_revision,hold_slack_ns,0.097253
subband_equalizer_compact_revision,max_delays_ns,13.333
subband_equalizer_compact_revision,period_ns,13.333
subband_equalizer_compact_revision,power_mw,76.6124
subband_equalizer_compact_revision,sample_rate,128
subband_equalizer_compact_revision,setup_slack_ns,1.40043
subband_equalizer_compact_revision,synth_cells,40542
subband_equalizer_compact_revision,timed_endpoints,52003
subband_equalizer_compact_revision,wire_length_um,2.81461e+06
subband_equalizer_eco,bench_lanes,2
subband_equalizer_eco,bench_latency_samples,161
subband_equalizer_eco,bench_sample_cycles,64
subband_equalizer_eco,bench_stall_first_packet_cycles,1167
subband_equalizer_eco,bench_stall_next_packet_cycles,69
subband_equalizer_eco,bench_steady_from_ns,113177
subband_equalizer_eco,bench_steady_to_ns,416956
subband_equalizer_eco,cell_area_um2,579935
subband_equalizer_eco,core_area_um2,4.40156e+06
subband_equalizer_eco,die_area_um2,4.44886e+06
subband_equalizer_eco,die_aspect,1.59505
subband_equalizer_eco,excepted_endpoints,1578
subband_equalizer_eco,exceptions,25
subband_equalizer_eco,hold_slack_ns,0.083808
subband_equalizer_eco,max_delays_ns,13.333
subband_equalizer_eco,period_ns,13.333
subband_equalizer_eco,power_mw,108.021
subband_equalizer_eco,sample_rate,128
subband_equalizer_eco,setup_slack_ns,0.501446
subband_equalizer_eco,synth_cells,47839
subband_equalizer_eco,timed_endpoints,50497
subband_equalizer_eco,wire_length_um,2.98193e+06
subband_equalizer_four_lane,bench_lanes,4
subband_equalizer_four_lane,bench_latency_samples,161
subband_equalizer_four_lane,bench_sample_cycles,32
subband_equalizer_four_lane,bench_stall_first_packet_cycles,1135
subband_equalizer_four_lane,bench_stall_next_packet_cycles,69
subband_equalizer_four_lane,bench_steady_from_ns,58565
subband_equalizer_four_lane,bench_steady_to_ns,210455
subband_equalizer_four_lane,cell_area_um2,603884
subband_equalizer_four_lane,core_area_um2,4.40156e+06
subband_equalizer_four_lane,die_area_um2,4.44886e+06
subband_equalizer_four_lane,die_aspect,1.59505
subband_equalizer_four_lane,excepted_endpoints,1632
subband_equalizer_four_lane,exceptions,25
subband_equalizer_four_lane,hold_slack_ns,0.084806
subband_equalizer_four_lane,max_delays_ns,13.333
subband_equalizer_four_lane,period_ns,13.333
subband_equalizer_four_lane,power_mw,94.552
subband_equalizer_four_lane,sample_rate,128
subband_equalizer_four_lane,setup_slack_ns,1.37383
subband_equalizer_four_lane,synth_cells,42177
subband_equalizer_four_lane,timed_endpoints,53309
subband_equalizer_four_lane,wire_length_um,2.96012e+06
subband_equalizer_four_lane_channel_hold,bench_lanes,4
subband_equalizer_four_lane_channel_hold,bench_latency_samples,161
subband_equalizer_four_lane_channel_hold,bench_sample_cycles,32
subband_equalizer_four_lane_channel_hold,bench_stall_first_packet_cycles,1135
subband_equalizer_four_lane_channel_hold,bench_stall_next_packet_cycles,69
subband_equalizer_four_lane_channel_hold,bench_steady_from_ns,58565
subband_equalizer_four_lane_channel_hold,bench_steady_to_ns,210455
subband_equalizer_four_lane_channel_hold,cell_area_um2,603884
subband_equalizer_four_lane_channel_hold,core_area_um2,4.40156e+06
subband_equalizer_four_lane_channel_hold,die_area_um2,4.44886e+06
subband_equalizer_four_lane_channel_hold,die_aspect,1.59505
subband_equalizer_four_lane_channel_hold,excepted_endpoints,1680
subband_equalizer_four_lane_channel_hold,exceptions,25
subband_equalizer_four_lane_channel_hold,hold_slack_ns,0.084806
subband_equalizer_four_lane_channel_hold,max_delays_ns,13.333
subband_equalizer_four_lane_channel_hold,period_ns,13.333
subband_equalizer_four_lane_channel_hold,power_mw,94.6071
subband_equalizer_four_lane_channel_hold,sample_rate,128
subband_equalizer_four_lane_channel_hold,setup_slack_ns,1.37371
subband_equalizer_four_lane_channel_hold,synth_cells,43380
subband_equalizer_four_lane_channel_hold,timed_endpoints,53389
subband_equalizer_four_lane_channel_hold,wire_length_um,2.99014e+06
subband_equalizer_four_lane_revision,bench_lanes,4
subband_equalizer_four_lane_revision,bench_latency_samples,161
subband_equalizer_four_lane_revision,bench_sample_cycles,32
subband_equalizer_four_lane_revision,bench_stall_first_packet_cycles,1135
subband_equalizer_four_lane_revision,bench_stall_next_packet_cycles,69
subband_equalizer_four_lane_revision,bench_steady_from_ns,58565
subband_equalizer_four_lane_revision,bench_steady_to_ns,210455
subband_equalizer_four_lane_revision,cell_area_um2,603884
subband_equalizer_four_lane_revision,core_area_um2,4.40156e+06
subband_equalizer_four_lane_revision,die_area_um2,4.44886e+06
subband_equalizer_four_lane_revision,die_aspect,1.59505
subband_equalizer_four_lane_revision,excepted_endpoints,1680
subband_equalizer_four_lane_revision,exceptions,25
subband_equalizer_four_lane_revision,hold_slack_ns,0.084806
subband_equalizer_four_lane_revision,max_delays_ns,13.333
subband_equalizer_four_lane_revision,period_ns,13.333
subband_equalizer_four_lane_revision,power_mw,94.6117
subband_equalizer_four_lane_revision,sample_rate,128
subband_equalizer_four_lane_revision,setup_slack_ns,1.37345
subband_equalizer_four_lane_revision,synth_cells,43079
subband_equalizer_four_lane_revision,timed_endpoints,53389
subband_equalizer_four_lane_revision,wire_length_um,2.99446e+06
subband_equalizer_rehearsal,bench_lanes,2
subband_equalizer_rehearsal,bench_latency_samples,161
subband_equalizer_rehearsal,bench_sample_cycles,64
subband_equalizer_rehearsal,bench_stall_first_packet_cycles,1167
subband_equalizer_rehearsal,bench_stall_next_packet_cycles,69
subband_equalizer_rehearsal,bench_steady_from_ns,113177
subband_equalizer_rehearsal,bench_steady_to_ns,416956
subband_equalizer_rehearsal,cell_area_um2,576118
subband_equalizer_rehearsal,core_area_um2,4.40156e+06
subband_equalizer_rehearsal,die_area_um2,4.44886e+06
subband_equalizer_rehearsal,die_aspect,1.59505
subband_equalizer_rehearsal,excepted_endpoints,1624
subband_equalizer_rehearsal,exceptions,25
subband_equalizer_rehearsal,hold_slack_ns,0.094753
subband_equalizer_rehearsal,max_delays_ns,13.333
subband_equalizer_rehearsal,period_ns,13.333
subband_equalizer_rehearsal,power_mw,77.3189
subband_equalizer_rehearsal,sample_rate,128
subband_equalizer_rehearsal,setup_slack_ns,1.22707
subband_equalizer_rehearsal,synth_cells,40276
subband_equalizer_rehearsal,timed_endpoints,52147
subband_equalizer_rehearsal,wire_length_um,2.81233e+06
subband_equalizer_revision,bench_lanes,2
subband_equalizer_revision,bench_latency_samples,161
subband_equalizer_revision,bench_sample_cycles,64
subband_equalizer_revision,bench_stall_first_packet_cycles,1167
subband_equalizer_revision,bench_stall_next_packet_cycles,69
subband_equalizer_revision,bench_steady_from_ns,113177
subband_equalizer_revision,bench_steady_to_ns,416956
subband_equalizer_revision,cell_area_um2,576118
subband_equalizer_revision,core_area_um2,4.40156e+06
subband_equalizer_revision,die_area_um2,4.44886e+06
subband_equalizer_revision,die_aspect,1.59505
subband_equalizer_revision,excepted_endpoints,1670
subband_equalizer_revision,exceptions,25
subband_equalizer_revision,hold_slack_ns,0.094752
subband_equalizer_revision,max_delays_ns,13.333
subband_equalizer_revision,period_ns,13.333
subband_equalizer_revision,power_mw,77.2994
subband_equalizer_revision,sample_rate,128
subband_equalizer_revision,setup_slack_ns,1.21641
subband_equalizer_revision,synth_cells,40542
subband_equalizer_revision,timed_endpoints,52207
subband_equalizer_revision,wire_length_um,2.81123e+06
