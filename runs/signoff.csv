name,figure,value
scp_lane,bench_latency_cycles,10
scp_lane,bench_power_from_ns,129478
scp_lane,bench_power_to_ns,155478
scp_lane,bench_samples_per_cycle,4
scp_lane,cell_area_um2,281611
scp_lane,core_area_um2,840503
scp_lane,die_area_um2,848159
scp_lane,excepted_endpoints,3376
scp_lane,exceptions,6
scp_lane,hold_slack_ns,0.051137
scp_lane,max_delays_ns,3.404
scp_lane,period_ns,8.51
scp_lane,power_mw,30.7372
scp_lane,setup_slack_ns,0.205828
scp_lane,synth_cells,16307
scp_lane,timed_endpoints,10374
scp_lane,wire_length_um,712781
