name,figure,value
iqr_link,bench_lane_gbps,256
iqr_link,bench_marker_latency_cycles,20
iqr_link,cell_area_um2,6145.09
iqr_link,core_area_um2,15980.5
iqr_link,die_area_um2,16558.5
iqr_link,excepted_endpoints,464
iqr_link,exceptions,8
iqr_link,hold_slack_ns,0.006554
iqr_link,max_delays_ns,1
iqr_link,period_ns,1
iqr_link,power_mw,30.6716
iqr_link,setup_slack_ns,0.008876
iqr_link,synth_cells,33566
iqr_link,timed_endpoints,31930
iqr_link,wire_length_um,242289
iqr_top,bench_lane_gbps,256
iqr_top,bench_marker_latency_cycles,20
iqr_top,cell_area_um2,5353.19
iqr_top,core_area_um2,111364
iqr_top,die_area_um2,113076
iqr_top,excepted_endpoints,236
iqr_top,exceptions,8
iqr_top,hold_slack_ns,0.002735
iqr_top,max_delays_ns,1
iqr_top,period_ns,1
iqr_top,power_mw,169.165
iqr_top,setup_slack_ns,0.009023
iqr_top,synth_cells,32574
iqr_top,timed_endpoints,25494
iqr_top,wire_length_um,381139
