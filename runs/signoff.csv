name,figure,value
iqr_link,bench_lane_gbps,256
iqr_link,bench_marker_latency_cycles,20
iqr_link,cell_area_um2,6144.81
iqr_link,core_area_um2,15973.7
iqr_link,die_area_um2,16536.2
iqr_link,excepted_endpoints,464
iqr_link,exceptions,8
iqr_link,hold_slack_ns,0.004274
iqr_link,max_delays_ns,1
iqr_link,period_ns,1
iqr_link,power_mw,30.6093
iqr_link,setup_slack_ns,0.008339
iqr_link,synth_cells,33467
iqr_link,timed_endpoints,31870
iqr_link,wire_length_um,242070
iqr_top,bench_lane_gbps,256
iqr_top,bench_marker_latency_cycles,20
iqr_top,cell_area_um2,4328.99
iqr_top,core_area_um2,111287
iqr_top,die_area_um2,112998
iqr_top,excepted_endpoints,236
iqr_top,exceptions,8
iqr_top,hold_slack_ns,0.00333
iqr_top,max_delays_ns,1
iqr_top,period_ns,1
iqr_top,power_mw,167.834
iqr_top,setup_slack_ns,0.003675
iqr_top,synth_cells,23985
iqr_top,timed_endpoints,23142
iqr_top,wire_length_um,347707
