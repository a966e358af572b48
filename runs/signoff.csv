name,figure,value
prach_lane,bench_overruns,0
prach_lane,bench_segment_cycles,2331
prach_lane,cell_area_um2,273327
prach_lane,core_area_um2,883290
prach_lane,die_area_um2,899852
prach_lane,excepted_endpoints,0
prach_lane,exceptions,4
prach_lane,hold_slack_ns,0.058363
prach_lane,period_ns,8.7
prach_lane,power_mw,14.1624
prach_lane,setup_slack_ns,0.59433
prach_lane,synth_cells,16091
prach_lane,timed_endpoints,18526
prach_lane,wire_length_um,842705
prach_top,bench_mbist_cycles,8006
prach_top,bench_overruns,0
prach_top,bench_segment_cycles,2329
prach_top,cell_area_um2,261805
prach_top,core_area_um2,5.426e+06
prach_top,die_area_um2,5.61112e+06
prach_top,excepted_endpoints,924
prach_top,exceptions,12
prach_top,hold_slack_ns,0.066024
prach_top,max_delays_ns,8.7
prach_top,period_ns,8.7
prach_top,power_mw,74.2642
prach_top,setup_slack_ns,0.522088
prach_top,synth_cells,10223
prach_top,timed_endpoints,23700
prach_top,wire_length_um,1.48062e+06
