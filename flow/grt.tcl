source flow/load.tcl
source flow/macros.tcl
source flow/report.tcl
source flow/block_diodes.tcl
read_libraries {slow fast}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set test_ports [get_ports $free_test_ports]

# the block LEFs must give antenna areas, or check_antennas cannot judge the nets across their edges
set joined_above {}
set pins_with_areas 0
foreach block $blocks {
  set in [open $block_dir/$block.lef]
  set text [read $in]
  close $in
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set antenna_layers {}
    } elseif {$pin ne "" && [regexp {^ +ANTENNA(?:GATE|DIFF)AREA \S+ LAYER (\S+) ;} $line -> layer]} {
      lappend antenna_layers $layer
    } elseif {$pin ne "" && [regexp {^ +LAYER (\S+) ;} $line -> layer]} {
      if {[llength $antenna_layers]} {
        incr pins_with_areas
      }
      if {[llength [lsearch -all -inline -not -exact $antenna_layers $layer]]} {
        lappend joined_above $block/$pin
      }
      set pin ""
    }
  }
}
if {[llength $blocks] && !$pins_with_areas} {
  error "no antenna areas in the LEF of $blocks"
}

# diodes at every block input and beside every gate that a block output drives (flow/block_diodes.tcl)
with_trees_released {
  set diodes [block_boundary_diodes grt]
}
if {$diodes} {
  global_connect
  detailed_placement
}
puts "placed $diodes diodes at the blocks' edges; [llength $joined_above] block pins joined above their layer"

# layers and their reserve
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_report_file $build_dir/5_1_grt.congestion -verbose} message]} {
  save_image -width 560 -display_option {"Heat Maps/Routing Congestion" true} $build_dir/5_1_grt_congestion.png
  error $message
}

# repair on the routed estimate: nets with the test ports free, then setup, then hold at both corners
estimate_parasitics -global_routing
unset_case_analysis $test_ports
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 $test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt.congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -sequence $setup_repair_moves
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt.congestion

# the repairs may have put new gates on the blocks' nets
global_route -start_incremental
with_trees_released {
  set diodes [block_boundary_diodes grt_repair]
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt.congestion
puts "placed $diodes diodes at the blocks' edges after the repairs"

# antennas by the global routes, before the detailed router fixes the wires
with_trees_released {
  repair_antennas [lindex $antenna_diode 0] -iterations 5 -ratio_margin $antenna_margin
}
check_antennas -report_file $build_dir/5_1_grt.antenna
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
write_stage 5_1_grt
save_image -width 560 $build_dir/5_1_grt.png
save_image -width 560 -display_option {"Heat Maps/Routing Congestion" true} $build_dir/5_1_grt_congestion.png
