name,figure,value
hstx,bench_build_cycles,28889
hstx,bench_lanes,6
hstx,bench_latency_max_cycles,6
hstx,bench_latency_min_cycles,6
hstx,bench_power_from_ns,667108
hstx,build_efficiency,1.00309
hstx,cell_area_um2,967366
hstx,core_area_um2,4.68036e+06
hstx,die_area_um2,4.78001e+06
hstx,excepted_endpoints,178
hstx,exceptions,12
hstx,hold_slack_ns,0.064755
hstx,latency_spread_cycles,0
hstx,max_delays_ns,9.3
hstx,period_ns,9.3
hstx,power_mw,6.09051
hstx,setup_slack_ns,0.783841
hstx,synth_cells,33864
hstx,timed_endpoints,58781
hstx,wire_length_um,3.65708e+06
