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
lane_cts,prach_lane,cts,0.001,0.000,0.050,,not run,278536
lane_cts,prach_lane,cts,0.002,0.000,0.050,,not run,278030
lane_cts,prach_lane,cts,-0.002,-0.002,0.046,,not run,278193
lane_route,prach_lane,global route,0.041,0.000,0.050,0,not run,278855
lane_route,prach_lane,routed,0.156,0.000,0.040,0,0,278871
lane_route,prach_lane,place,0.049,0.000,0.215,,not run,264570
lane_route,prach_lane,cts,0.107,0.000,0.050,,not run,278033
lane_route,prach_lane,global route,0.111,0.000,0.051,0,not run,278837
lane_route,prach_lane,routed,0.014,0.000,0.048,0,65811,278859
lane_route,prach_lane,place,0.058,0.000,0.286,,not run,264650
lane_route,prach_lane,cts,0.009,0.000,0.050,,not run,277990
lane_route,prach_lane,global route,0.104,0.000,0.047,0,not run,278754
lane_route,prach_lane,routed,0.019,0.000,0.007,0,0,278786
lane_signoff,prach_lane,signoff,0.207,0.000,0.055,0,0,278786
top_cts,prach_top,cts,-0.771,-60.893,0.047,,not run,385533
top_cts,prach_top,cts,0.100,0.000,0.051,,not run,353507
top_cts,prach_top,cts,0.052,0.000,0.050,,not run,353075
top_cts,prach_top,global route,-0.167,-0.167,-0.176,0,not run,358671
top_cts,prach_top,place,0.472,0.000,0.180,,not run,314878
top_cts,prach_top,cts,0.342,0.000,0.050,,not run,355185
top_route,prach_top,global route,-0.526,-8.937,0.049,0,not run,365239
top_route,prach_top,routed,-0.112,-0.973,-0.046,0,0,365304
top_signoff,prach_top,signoff,-0.102,-0.786,0.028,0,0,365304
top_route,prach_top,eco,-0.119,-0.119,-0.001,0,0,365710
top_signoff,prach_top,signoff after eco,0.036,0.000,0.061,0,not run,365710
top_eco,prach_top,final,0.203,0.000,0.056,0,0,366449
lane_eco,prach_lane,eco,0.447,0.000,0.050,0,not run,275662
release_1_0,prach_lane,signoff,0.702,0.000,0.078,0,0,275662
release_1_0,prach_top,signoff,0.697,0.000,0.066,0,0,268065
release_1_0_b,prach_lane,signoff,0.581,0.000,0.054,0,0,276132
release_1_0_b,prach_top,signoff,0.554,0.000,0.071,0,0,271260
release_1_0_c,prach_lane,signoff,0.581,0.000,0.054,0,0,276132
release_1_0_c,prach_top,signoff,0.554,0.000,0.071,0,0,271260
tie_cells,prach_lane,place,0.148,0.000,0.285,,not run,256074
tie_cells,prach_top,place,0.460,0.000,0.146,,not run,233312
tie_cells,prach_lane,global route,0.062,0.000,0.051,0,not run,270930
tie_cells,prach_top,global route,-0.209,-0.209,-0.194,0,not run,265786
tie_cells,prach_lane,final,0.540,0.000,0.039,0,0,272927
tie_cells,prach_top,final,0.292,0.000,0.055,0,0,269413
lane_abstract_antenna,prach_top,global route,-0.177,-0.296,-0.195,0,not run,265033
lane_abstract_antenna,prach_top,eco,0.437,0.000,0.051,,0,269090
lane_abstract_antenna,prach_top,signoff (partial),0.588,0.000,0.031,0,0,269090
placement_buffers,prach_lane,place,0.024,0.000,0.285,0,not run,257863
placement_buffers,prach_lane,global route,0.063,0.000,0.049,0,not run,273058
placement_buffers,prach_lane,final,0.588,0.000,0.038,0,0,276266
placement_buffers,prach_lane,signoff,0.669,0.000,0.066,0,not run,276266
placement_buffers,prach_top,place,0.296,0.000,0.146,0,not run,234252
placement_buffers,prach_top,global route,0.090,0.000,-0.054,0,not run,266938
placement_buffers,prach_top,final,0.328,0.000,0.052,0,0,271536
placement_buffers,prach_top,signoff,0.551,0.000,0.072,0,not run,271536
release_1_1_a,prach_lane,signoff,0.640,0.000,0.063,0,0,273332
release_1_1_a,prach_top,signoff,0.446,0.000,0.039,0,0,262950
release_1_1_b,prach_lane,signoff,0.594,0.000,0.058,0,0,273327
release_1_1_b,prach_top,signoff,0.522,0.000,0.066,0,0,261805
clock_leaf_buffers,prach_lane,signoff,0.575,0.000,0.072,0,0,271605
clock_leaf_buffers,prach_top,signoff,0.244,0.000,0.059,0,0,260281
release_1_1,prach_lane,signoff,0.570,0.000,0.078,0,0,270164
release_1_1,prach_top,signoff,0.516,0.000,0.060,0,0,259425
release_1_2_baseline,prach_lane,signoff,0.570,0.000,0.078,0,0,270164
release_1_2_baseline,prach_top,signoff,0.516,0.000,0.060,0,0,259425
liberty_platform_lane,prach_lane,eco,0.491,0.000,0.048,,not run,269001
release_1_2_a,prach_lane,signoff,0.452,0.000,0.044,0,0,273630
release_1_2_a,prach_top,eco,,,,,not run,
release_1_2_b,prach_lane,signoff,0.477,0.000,0.046,0,0,273548
release_1_2_b,prach_top,signoff,0.462,0.000,0.036,0,0,275460
release_1_2,prach_lane,signoff,0.477,0.000,0.046,0,0,273548
release_1_2,prach_top,signoff,0.233,0.000,0.043,0,0,263362
release_1_2_check,prach_lane,signoff,0.477,0.000,0.046,0,0,273548
release_1_2_check,prach_top,signoff,0.233,0.000,0.043,0,0,263362
release_1_3_stopped,prach_lane,signoff,,,,,not run,
release_1_3_stopped,prach_top,route,,,,,not run,
release_1_3,prach_lane,signoff,0.477,0.000,0.046,0,0,273548
release_1_3,prach_top,signoff,0.233,0.000,0.043,0,0,263362
release_1_4_trial1,prach_top,place,0.286,0.000,-0.150,,not run,235108
release_1_4_trial1,prach_top,cts,0.176,0.000,0.050,,not run,268464
release_1_4_trial1,prach_top,global route,0.125,0.000,0.016,0,not run,271276
release_1_4_trial1,prach_top,routed,0.357,0.000,0.008,0,0,278866
release_1_4_trial2,prach_top,global route,0.196,0.000,0.004,0,not run,274042
release_1_4_trial2,prach_top,routed,0.282,0.000,0.026,0,0,278549
release_1_4_trial3,prach_top,global route,0.145,0.000,0.028,0,not run,273982
release_1_4_trial3,prach_top,routed,0.316,0.000,0.040,0,0,278650
release_1_4,prach_lane,signoff,0.477,0.000,0.046,0,0,273548
release_1_4,prach_top,signoff,0.484,0.000,0.070,0,0,278650
release_1_5_trial1,prach_lane,global route,0.063,0.000,0.052,0,not run,283582
release_1_5_trial1,prach_lane,routed,0.587,0.000,0.045,0,0,287220
release_1_5_trial1,prach_top,global route,0.101,0.000,0.044,0,not run,273499
release_1_5_trial1,prach_top,routed,0.335,0.000,0.036,0,0,278668
release_1_5_trial2,prach_lane,global route,-0.502,-0.502,0.053,0,not run,277630
release_1_5_trial2,prach_lane,routed,0.034,0.000,0.054,0,0,280272
release_1_5_trial2,prach_top,global route,0.153,0.000,0.050,0,not run,275638
release_1_5_trial3,prach_lane,global route,0.078,0.000,0.051,0,not run,272815
release_1_5_trial3,prach_lane,routed,0.452,0.000,0.050,0,0,275736
release_1_5_trial3,prach_top,global route,0.146,0.000,0.029,0,not run,277035
release_1_5_trial3,prach_top,routed,0.342,0.000,-0.039,0,0,285372
release_1_5_trial4,prach_top,routed,0.332,0.000,0.022,0,0,285641
release_1_5,prach_lane,signoff,0.452,0.000,0.052,0,0,275736
release_1_5,prach_top,signoff,0.706,0.000,0.054,0,0,285641
