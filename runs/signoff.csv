name,figure,value
prach_lane,bench_overruns,0
prach_lane,bench_segment_cycles,2331
prach_lane,cell_area_um2,273548
prach_lane,core_area_um2,883290
prach_lane,die_area_um2,899852
prach_lane,excepted_endpoints,0
prach_lane,exceptions,4
prach_lane,hold_slack_ns,0.046048
prach_lane,period_ns,8.7
prach_lane,power_mw,12.1359
prach_lane,setup_slack_ns,0.47662
prach_lane,synth_cells,15529
prach_lane,timed_endpoints,18574
prach_lane,wire_length_um,842102
prach_top,bench_mbist_cycles,8006
prach_top,bench_overruns,0
prach_top,bench_segment_cycles,2329
prach_top,cell_area_um2,278650
prach_top,core_area_um2,5.426e+06
prach_top,die_area_um2,5.61112e+06
prach_top,excepted_endpoints,924
prach_top,exceptions,12
prach_top,hold_slack_ns,0.070386
prach_top,max_delays_ns,8.7
prach_top,period_ns,8.7
prach_top,power_mw,54.9692
prach_top,setup_slack_ns,0.483867
prach_top,synth_cells,9930
prach_top,timed_endpoints,23748
prach_top,wire_length_um,1.51535e+06
