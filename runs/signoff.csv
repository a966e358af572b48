name,figure,value
prach_lane,bench_mbist_cycles,8006
prach_lane,bench_overruns,0
prach_lane,bench_segment_cycles,2329
prach_lane,cell_area_um2,278786
prach_lane,core_area_um2,893501
prach_lane,die_area_um2,910136
prach_lane,excepted_endpoints,0
prach_lane,exceptions,4
prach_lane,hold_slack_ns,0.055405
prach_lane,period_ns,8.7
prach_lane,power_mw,12.024
prach_lane,setup_slack_ns,0.20662
prach_lane,synth_cells,16650
prach_lane,timed_endpoints,18877
prach_lane,wire_length_um,867923
prach_top,bench_mbist_cycles,8006
prach_top,bench_overruns,0
prach_top,bench_segment_cycles,2329
prach_top,cell_area_um2,366449
prach_top,core_area_um2,5.426e+06
prach_top,die_area_um2,5.61112e+06
prach_top,excepted_endpoints,924
prach_top,exceptions,13
prach_top,hold_slack_ns,0.060818
prach_top,max_delays_ns,8.7
prach_top,period_ns,8.7
prach_top,power_mw,18.5649
prach_top,setup_slack_ns,0.207661
prach_top,synth_cells,13462
prach_top,timed_endpoints,31460
prach_top,wire_length_um,1.84299e+06
