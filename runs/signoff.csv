name,figure,value
prach_lane,bench_overruns,0
prach_lane,bench_segment_cycles,2331
prach_lane,cell_area_um2,276132
prach_lane,core_area_um2,888396
prach_lane,die_area_um2,904994
prach_lane,excepted_endpoints,0
prach_lane,exceptions,4
prach_lane,hold_slack_ns,0.053903
prach_lane,period_ns,8.7
prach_lane,power_mw,14.0276
prach_lane,setup_slack_ns,0.581186
prach_lane,synth_cells,16091
prach_lane,timed_endpoints,18526
prach_lane,wire_length_um,847078
prach_top,bench_mbist_cycles,8006
prach_top,bench_overruns,0
prach_top,bench_segment_cycles,2329
prach_top,cell_area_um2,271260
prach_top,core_area_um2,5.426e+06
prach_top,die_area_um2,5.61112e+06
prach_top,excepted_endpoints,924
prach_top,exceptions,12
prach_top,hold_slack_ns,0.071338
prach_top,max_delays_ns,8.7
prach_top,period_ns,8.7
prach_top,power_mw,73.9451
prach_top,setup_slack_ns,0.55444
prach_top,synth_cells,10223
prach_top,timed_endpoints,23700
prach_top,wire_length_um,1.47142e+06
