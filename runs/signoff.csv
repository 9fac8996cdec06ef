name,figure,value
subband_equalizer,bench_lanes,4
subband_equalizer,bench_latency_samples,161
subband_equalizer,bench_sample_cycles,32
subband_equalizer,bench_steady_from_ns,58565
subband_equalizer,bench_steady_to_ns,210455
subband_equalizer,cell_area_um2,669502
subband_equalizer,core_area_um2,4.46269e+06
subband_equalizer,die_area_um2,4.51032e+06
subband_equalizer,excepted_endpoints,1504
subband_equalizer,exceptions,25
subband_equalizer,hold_slack_ns,0.098812
subband_equalizer,max_delays_ns,13.333
subband_equalizer,period_ns,13.333
subband_equalizer,power_mw,120.447
subband_equalizer,sample_rate,128
subband_equalizer,setup_slack_ns,1.07001
subband_equalizer,synth_cells,50203
subband_equalizer,timed_endpoints,51303
subband_equalizer,wire_length_um,2.91625e+06
