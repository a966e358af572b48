run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
lane_outline,prach_lane,place,0.237,0.000,0.225,,not run,263587
lane_place,prach_lane,place,-0.007,-0.007,0.225,,not run,263208
lane_place,prach_lane,place,0.400,0.000,0.217,0,not run,265576
lane_place,prach_lane,place,-0.057,-0.529,0.216,0,not run,266802
top_place,prach_top,place,0.131,0.000,0.228,0,not run,319109
top_place,prach_top,place,0.188,0.000,0.225,0,not run,320770
top_place,prach_top,place,0.236,0.000,0.228,0,not run,321381
top_place,prach_top,place,-0.238,-0.425,0.231,,not run,319666
top_place,prach_top,place,0.110,0.000,0.228,,not run,317760
lane_place,prach_lane,place,0.108,0.000,0.216,,not run,266809
lane_place,prach_lane,place,0.118,0.000,0.226,0,not run,265218
top_place,prach_top,place,0.180,0.000,0.231,0,not run,315874
lane_cts_trial,prach_lane,cts,0.046,0.000,0.070,,not run,278884
lane_cts_trial,prach_lane,cts,0.138,0.000,0.064,,not run,277391
