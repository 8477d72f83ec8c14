name,figure,value
scp_lane,bench_latency_cycles,10
scp_lane,bench_power_from_ns,129478
scp_lane,bench_power_to_ns,155478
scp_lane,bench_samples_per_cycle,4
scp_lane,cell_area_um2,273129
scp_lane,core_area_um2,840503
scp_lane,die_area_um2,848159
scp_lane,excepted_endpoints,3374
scp_lane,exceptions,6
scp_lane,hold_slack_ns,0.074043
scp_lane,max_delays_ns,3.404
scp_lane,period_ns,8.51
scp_lane,power_mw,26.42
scp_lane,setup_slack_ns,0.18639
scp_lane,synth_cells,16307
scp_lane,timed_endpoints,10373
scp_lane,wire_length_um,712075
scp_top,bench_latency_cycles,10
scp_top,bench_power_from_ns,129478
scp_top,bench_power_to_ns,155478
scp_top,bench_samples_per_cycle,4
scp_top,cell_area_um2,128443
scp_top,core_area_um2,4.31896e+06
scp_top,die_area_um2,4.38625e+06
scp_top,excepted_endpoints,2202
scp_top,exceptions,10
scp_top,hold_slack_ns,0.039837
scp_top,max_delays_ns,8.51
scp_top,period_ns,8.51
scp_top,power_mw,118.299
scp_top,setup_slack_ns,0.17619
scp_top,synth_cells,4428
scp_top,timed_endpoints,7021
scp_top,wire_length_um,1.04729e+06
