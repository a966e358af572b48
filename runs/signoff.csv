name,figure,value
prach_lane,bench_overruns,0
prach_lane,bench_segment_cycles,2331
prach_lane,cell_area_um2,270164
prach_lane,core_area_um2,883290
prach_lane,die_area_um2,899852
prach_lane,excepted_endpoints,0
prach_lane,exceptions,4
prach_lane,hold_slack_ns,0.07792
prach_lane,period_ns,8.7
prach_lane,power_mw,13.1777
prach_lane,setup_slack_ns,0.570433
prach_lane,synth_cells,16091
prach_lane,timed_endpoints,18526
prach_lane,wire_length_um,842656
prach_top,bench_mbist_cycles,8006
prach_top,bench_overruns,0
prach_top,bench_segment_cycles,2329
prach_top,cell_area_um2,259425
prach_top,core_area_um2,5.426e+06
prach_top,die_area_um2,5.61112e+06
prach_top,excepted_endpoints,924
prach_top,exceptions,12
prach_top,hold_slack_ns,0.059722
prach_top,max_delays_ns,8.7
prach_top,period_ns,8.7
prach_top,power_mw,68.6531
prach_top,setup_slack_ns,0.515882
prach_top,synth_cells,10223
prach_top,timed_endpoints,23700
prach_top,wire_length_um,1.46048e+06
