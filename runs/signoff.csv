name,figure,value
hstx,bench_build_cycles,28889
hstx,bench_lanes,6
hstx,bench_latency_max_cycles,6
hstx,bench_latency_min_cycles,6
hstx,bench_power_from_ns,1.33378e+06
hstx,bench_power_to_ns,3.33365e+06
hstx,build_efficiency,1.00309
hstx,cell_area_um2,977980
hstx,core_area_um2,4.67544e+06
hstx,die_area_um2,4.77047e+06
hstx,excepted_endpoints,178
hstx,exceptions,12
hstx,hold_slack_ns,0.100732
hstx,latency_spread_cycles,0
hstx,max_delays_ns,9.3
hstx,period_ns,9.3
hstx,power_mw,7.36638
hstx,setup_slack_ns,0.861159
hstx,synth_cells,33464
hstx,timed_endpoints,58629
hstx,wire_length_um,3.43379e+06
hstx-compact,bench_build_cycles,28889
hstx-compact,bench_lanes,6
hstx-compact,bench_latency_max_cycles,6
hstx-compact,bench_latency_min_cycles,6
hstx-compact,bench_power_from_ns,1.33378e+06
hstx-compact,bench_power_to_ns,3.33365e+06
hstx-compact,build_efficiency,1.00309
hstx-compact,cell_area_um2,972854
hstx-compact,core_area_um2,3.7228e+06
hstx-compact,die_area_um2,3.8143e+06
hstx-compact,excepted_endpoints,182
hstx-compact,exceptions,12
hstx-compact,hold_slack_ns,0.046957
hstx-compact,latency_spread_cycles,0
hstx-compact,max_delays_ns,9.3
hstx-compact,period_ns,9.3
hstx-compact,power_mw,7.51973
hstx-compact,setup_slack_ns,0.72694
hstx-compact,synth_cells,33464
hstx-compact,timed_endpoints,58631
hstx-compact,wire_length_um,3.44667e+06
hstx-flag,bench_build_cycles,28889
hstx-flag,bench_lanes,6
hstx-flag,bench_latency_max_cycles,6
hstx-flag,bench_latency_min_cycles,6
hstx-flag,bench_power_from_ns,1.33378e+06
hstx-flag,bench_power_to_ns,3.33365e+06
hstx-flag,build_efficiency,1.00309
hstx-flag,cell_area_um2,972967
hstx-flag,core_area_um2,3.7228e+06
hstx-flag,die_area_um2,3.8143e+06
hstx-flag,excepted_endpoints,182
hstx-flag,exceptions,12
hstx-flag,hold_slack_ns,0.046926
hstx-flag,latency_spread_cycles,0
hstx-flag,max_delays_ns,9.3
hstx-flag,period_ns,9.3
hstx-flag,power_mw,7.52056
hstx-flag,setup_slack_ns,0.726967
hstx-flag,synth_cells,33261
hstx-flag,timed_endpoints,58631
hstx-flag,wire_length_um,3.44736e+06
hstx-mend,bench_build_cycles,28889
hstx-mend,bench_lanes,6
hstx-mend,bench_latency_max_cycles,6
hstx-mend,bench_latency_min_cycles,6
hstx-mend,bench_power_from_ns,1.33378e+06
hstx-mend,bench_power_to_ns,3.33365e+06
hstx-mend,build_efficiency,1.00309
hstx-mend,cell_area_um2,1.0072e+06
hstx-mend,core_area_um2,3.7228e+06
hstx-mend,die_area_um2,3.8143e+06
hstx-mend,excepted_endpoints,182
hstx-mend,exceptions,12
hstx-mend,hold_slack_ns,0.052601
hstx-mend,latency_spread_cycles,0
hstx-mend,max_delays_ns,9.3
hstx-mend,period_ns,9.3
hstx-mend,power_mw,7.54407
hstx-mend,setup_slack_ns,0.773883
hstx-mend,synth_cells,33204
hstx-mend,timed_endpoints,56535
hstx-mend,wire_length_um,3.50779e+06
hstx-pad,bench_build_cycles,28889
hstx-pad,bench_lanes,6
hstx-pad,bench_latency_max_cycles,6
hstx-pad,bench_latency_min_cycles,6
hstx-pad,bench_power_from_ns,1.33378e+06
hstx-pad,bench_power_to_ns,3.33365e+06
hstx-pad,build_efficiency,1.00309
hstx-pad,cell_area_um2,1.00032e+06
hstx-pad,core_area_um2,3.7228e+06
hstx-pad,die_area_um2,3.8143e+06
hstx-pad,excepted_endpoints,182
hstx-pad,exceptions,12
hstx-pad,hold_slack_ns,0.06769
hstx-pad,latency_spread_cycles,0
hstx-pad,max_delays_ns,9.3
hstx-pad,period_ns,9.3
hstx-pad,power_mw,7.55424
hstx-pad,setup_slack_ns,0.760651
hstx-pad,synth_cells,33396
hstx-pad,timed_endpoints,58631
hstx-pad,wire_length_um,3.46875e+06
hstx-spare,bench_build_cycles,28889
hstx-spare,bench_lanes,6
hstx-spare,bench_latency_max_cycles,6
hstx-spare,bench_latency_min_cycles,6
hstx-spare,bench_power_from_ns,1.33378e+06
hstx-spare,bench_power_to_ns,3.33365e+06
hstx-spare,build_efficiency,1.00309
hstx-spare,cell_area_um2,1.00032e+06
hstx-spare,core_area_um2,3.7228e+06
hstx-spare,die_area_um2,3.8143e+06
hstx-spare,excepted_endpoints,182
hstx-spare,exceptions,12
hstx-spare,hold_slack_ns,0.067681
hstx-spare,latency_spread_cycles,0
hstx-spare,max_delays_ns,9.3
hstx-spare,period_ns,9.3
hstx-spare,power_mw,7.55402
hstx-spare,setup_slack_ns,0.759461
hstx-spare,synth_cells,33261
hstx-spare,timed_endpoints,58631
hstx-spare,wire_length_um,3.46769e+06
