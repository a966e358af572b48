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
