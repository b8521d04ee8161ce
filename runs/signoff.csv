name,figure,value
cov_lane,bench_cycles,3104
cov_lane,bench_lane_latency,5
cov_lane,cell_area_um2,3797.97
cov_lane,core_area_um2,6039.62
cov_lane,die_area_um2,6282.58
cov_lane,excepted_endpoints,0
cov_lane,exceptions,2
cov_lane,hold_slack_ns,0.01329
cov_lane,period_ns,0.889
cov_lane,power_mw,13.2536
cov_lane,setup_slack_ns,0.024778
cov_lane,synth_cells,22926
cov_lane,timed_endpoints,12166
cov_lane,wire_length_um,118995
