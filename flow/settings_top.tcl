set design prach_top
set build_dir build/top
set threads 8

# synthesis, with the hardened lane as a black box
set rtl_files [concat rtl/prach_pkg.sv [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/lane/*.sv]] [lsort [glob rtl/top/*.sv]]]
set blackbox_modules {prach_lane}
set blackbox_parameters {PEAKS}
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set clock_period_ps 8700

# The top is synthesized, repaired and balanced with the kit's own cell Liberty, while its sign-off
# reads the platform's copy. The two differ only in the input pins' capacitance ranges, and OpenSTA
# loads a late path with the upper end of each range and an early path with the lower end, so a path
# that the kit's file meets at setup or hold is met with the platform copy too (run record "Release 1.4").
# Repaired against the platform copy, the orderer's cone from the order memory missed setup by
# 0.041 ns with the kit's file (run record "Top setup after release 1.2").
foreach corner {slow fast typ} {
  set cell_lib($corner) $kit_dir/sg13g2_stdcell/lib/[file tail $cell_lib($corner)]
}
set blocks {prach_lane}
set block_dir build/lane
set sdc_file constraints/prach_top.sdc

# outline from the lane's size: lanes 2 x 2 around the spine, derived in the run record
set die_margin_x 20.16
set die_margin_y 18.90
set channel_x 39.84
set channel_y 37.80
set spine_min_height 285.0
set aspect_ratio 1.4

# lanes with their pin fields toward the spine and their open strips toward the centre channel
set lane_places {
  u_lane1 south west R0
  u_lane0 north west MX
  u_lane3 south east MY
  u_lane2 north east R180
}

# spine memories against a spine edge, pins toward the spine's centre line
set macro_halo 15.0
set macro_rows {
  u_tracker south centre MX
  u_order   north east   R0
}
set report_end_width 200.0

# pins by edge, each group centred on its part of the edge
set pin_layer Metal4
set pin_layer_horizontal Metal3
set pin_edges {
  west  {chn_valid* chn_iq0* chn_iq1* chn_iq2* chn_iq3*}
  north {tim_* reg_clk reg_rst_n reg_req reg_we reg_addr* clk rst_n reg_wdata* reg_ack reg_rdata*}
  east  {rpt_ready rpt_valid rpt_data*}
  south {scan_en test_mode mbist_en mbist_done mbist_fail scan_in* scan_out*}
}
set north_pin_span 300.0

# routing
set min_route_layer Metal2
set max_route_layer TopMetal1
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# scan: chains of each clock domain, by index of scan_in and scan_out
set scan_enable_port scan_en
set scan_domains {clk {0 1 2} reg_clk {3}}
set scan_max_length 1200
set scan_band 40.0
set sync_modules {prach_sync2 prach_reset_sync}
set sync_stages 2

# power: TopMetal1 straps only in the spine, TopMetal2 across the die fed from both ends
set rail_width 0.44
set strap_top_width 4.0
set strap_top_pitch 75.6
set strap_top_offset 20.0
set strap_macro_width 2.0
set strap_macro_pitch 24.0
set strap_macro_offset 6.0
set strap_die_width 6.0
set strap_die_pitch 60.0
set strap_die_offset 30.0
set supply_pin_length 16.0
set edge_bar_offset 2.0
set edge_bar_spacing 2.0
set spine_strap_clearance 5.0

# placement
set free_test_ports {scan_en test_mode mbist_en}
set port_buffer sg13g2_buf_1
set setup_repair_moves {unbuffer sizeup swap buffer}
set place_density 0.50
set read_flop_gap 1.0

# reset and scan enable as planned buffer trees, from these drivers
set fanout_tree_drivers {u_core_reset.stage2_reg/Q scan_en}
set fanout_tree_max_fanout 8
set fanout_tree_leaf_buffer sg13g2_buf_4
set fanout_tree_buffer sg13g2_buf_8
set sram_clock_lead 1.2

# ties shared after global placement: the kit's fanout limit, and a span (width plus height)
# that fits eight constant pins along any SRAM edge, the widest being one per 11.24 um bit
set tie_max_fanout 8
set tie_group_span 80.0

# Cells move after the ties are shared, in the legalizations of the tree, the repairs and the ECO,
# so groups are formed this far inside the span that the floorplan check holds.
set tie_move_margin 10.0

# clock tree: the kit's fanout limit of 8 holds for the tree too
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
# A leaf drives at most 8 register clock pins within 50 um. Left to itself, the tree builder takes
# its characterization buffer (buf_8) for every leaf; buf_4 drives a leaf at 0.15 ns of slew at slow,
# under the 0.17 ns of the tree above, for half the internal energy and 43% of the input capacitance.
set clock_leaf_buffer sg13g2_buf_4
set clock_cluster_size 8
set clock_cluster_diameter 50
set clock_buffer_distance 100
set clock_tap_patterns {clkbuf_*}
set clock_tap_ns_per_um 0.0005
set early_clock_buffer sg13g2_buf_8
set clock_max_fanout 8
set clock_branch_rounds 2
set clock_tap_choices 4
set early_branch_delay 0.15
set lane_clock_buffer sg13g2_buf_16
set lane_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_delay_buffer sg13g2_buf_8
set tree_delay_step 0.08
set tree_delay_limit 12
set hold_margin 0.05
set setup_margin 0.1

# the ECO repairs on the extraction with its own margins
set repair_slew_margin 0
set repair_cap_margin 0

# routing, antennas and fill
set antenna_diode {sg13g2_antennanp A}
set antenna_margin 10
set antenna_rounds 3
# a diode at each block input and beside each gate that a block output drives, unless one on the
# net stands this close (flow/block_diodes.tcl)
set block_diode_reach 10.0
# rows start across the channels from the lanes' pins, so their diodes land 39 to 46 um away
set block_pin_diode_reach 60.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# last repairs on the routed top, with the wires of touched nets alone redrawn
set routed_stage 5_3_eco
set eco_slew_margin 30
set eco_cap_margin 40
# The ECO repairs setup before it reroutes, and on the release 1.3 layout its rerouting took up to
# 0.183 ns from endpoints that it had not repaired (scripts/eco_setup_loss.py, run record "Release 1.4").
set eco_setup_margin 0.3
set eco_hold_spare 0.4
set hold_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set lane_registered_outputs {seg_idle seg_done seg_overrun pk_valid pk_data* bist_fail*}
# The longest delay cell: with the middle one the top's side of u_lane2/pk_data[0] to
# u_orderer.data_pin[67]_reg held by only 0.009 ns at fast, and missed by 0.013 ns with the kit's
# Liberty (run record "Release 1.5").
set boundary_delay_cell sg13g2_dlygate4sd3_1
# A register hung on a tree net far from its driver saw 0.222 ns of clock slew at slow and 0.165 ns at
# typical, over the sign-off's 0.150 ns (run record "Release 1.5"). Typical read at most 0.743 of slow
# on the slowest sinks, so a register over 0.19 ns at slow gets a leaf buffer beside it.
set eco_clock_sink_slew 0.19
