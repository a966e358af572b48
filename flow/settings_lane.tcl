set design prach_lane
set build_dir build/lane
set threads 8

# synthesis
set rtl_files [concat rtl/prach_pkg.sv [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/lane/*.sv]]]
set blackbox_modules {}
set blackbox_parameters {}
set macro_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set clock_period_ps 8700
set blocks {}
set block_dir {}
set sdc_file constraints/prach_lane.sdc

# outline
set die_width 1360.32
set die_height 665.28
set core_margin_x 4.80
set core_margin_y 3.78

# macros by wrapper, against the outer (south) or spine-facing (north) edge, west or east
set macro_halo 15.0
set macro_rows {
  u_work  south west MX
  u_bank0 south east MX
  u_acc   north west R0
  u_bank1 north east R0
}

# signal pins in the field between the north macros, in data-flow order from west to east
set pin_layer Metal4
set pin_notch 2.0
set pin_groups {
  in_* seg_* cfg_* clk rst_n scan_en test_mode scan_in* scan_out* pk_* bist_*
}

# routing
set min_route_layer Metal2
set max_route_layer Metal5
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# scan: chains of each clock domain, by index of scan_in and scan_out
set scan_enable_port scan_en
set scan_domains {clk {0 1 2 3}}
set scan_max_length 1200
set scan_band 40.0
set sync_modules {prach_sync2 prach_reset_sync}
set sync_stages 2

# power: TopMetal1 straps carry the supply pins and stay out of the strip that the top routes over
set open_strip_width 120.0
set rail_width 0.44
set strap_top_width 4.0
set strap_top_pitch 75.6
set strap_top_offset 20.0
set strap_macro_width 2.0
set strap_macro_pitch 24.0
set strap_macro_offset 6.0

# placement
set free_test_ports {scan_en test_mode}
set port_buffer sg13g2_buf_1
set setup_repair_moves {unbuffer sizeup swap buffer}
set place_density 0.65
set read_flop_gap 1.0

# reset and scan enable as planned buffer trees, from these drivers
set fanout_tree_drivers {rst_n scan_en}
set fanout_tree_max_fanout 8
set fanout_tree_leaf_buffer sg13g2_buf_4
set fanout_tree_buffer sg13g2_buf_8

# ties shared after global placement: the kit's fanout limit, and a span (width plus height)
# that fits eight constant pins along any SRAM edge, the widest being one per 11.24 um bit
set tie_max_fanout 8
set tie_group_span 80.0

# Cells move after the ties are shared, in the legalizations of the tree, the repairs and the ECO,
# so groups are formed this far inside the span that the floorplan check holds.
set tie_move_margin 10.0

# the routed estimate reads some long nets light against the extraction
set repair_slew_margin 20
set repair_cap_margin 20
set sram_clock_lead 1.2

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
set clock_tap_ns_per_um 0.0001
set early_clock_buffer sg13g2_buf_8
set clock_max_fanout 8
set clock_branch_rounds 2
set clock_tap_choices 4
set early_branch_delay 0.15
set hold_margin 0.05
set setup_margin 0.1

# routing, antennas and fill
set antenna_diode {sg13g2_antennanp A}
set antenna_margin 10
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set routed_stage 5_3_eco

# last repairs on the routed lane, on its own extraction: the routed estimate read the read-data
# nets of the work memory light, which left 1.13 ns of transition against the 1 ns limit
set eco_slew_margin 50
set eco_cap_margin 40
set eco_setup_margin 0.1
set eco_hold_spare 0.4
set hold_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
