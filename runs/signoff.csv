name,figure,value
prach_lane,bench_overruns,0
prach_lane,bench_segment_cycles,2331
prach_lane,cell_area_um2,275736
prach_lane,core_area_um2,888396
prach_lane,die_area_um2,904994
prach_lane,excepted_endpoints,0
prach_lane,exceptions,4
prach_lane,hold_slack_ns,0.052098
prach_lane,period_ns,8.7
prach_lane,power_mw,12.0772
prach_lane,setup_slack_ns,0.451603
prach_lane,synth_cells,15438
prach_lane,timed_endpoints,19006
prach_lane,wire_length_um,835605
prach_top,bench_mbist_cycles,8006
prach_top,bench_overruns,0
prach_top,bench_segment_cycles,2329
prach_top,cell_area_um2,285641
prach_top,core_area_um2,5.426e+06
prach_top,die_area_um2,5.61112e+06
prach_top,excepted_endpoints,924
prach_top,exceptions,12
prach_top,hold_slack_ns,0.053617
prach_top,max_delays_ns,8.7
prach_top,period_ns,8.7
prach_top,power_mw,54.4128
prach_top,setup_slack_ns,0.706254
prach_top,synth_cells,9930
prach_top,timed_endpoints,23748
prach_top,wire_length_um,1.55685e+06
