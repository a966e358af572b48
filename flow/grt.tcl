source flow/load.tcl
source flow/macros.tcl
source flow/report.tcl
read_libraries {slow fast}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set test_ports [get_ports $free_test_ports]

# diodes stay at lane pins whose LEF areas grow above the pin layer, since check_antennas takes the largest of any layer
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

set diode_master [[ord::get_db] findMaster [lindex $antenna_diode 0]]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create [block] $::diode_master "lane_diode_$::diodes"]
  [$diode findITerm [lindex $::antenna_diode 1]] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}
foreach lane [macro_insts] {
  if {[[$lane getMaster] getName] ni $blocks} continue
  foreach iterm [$lane getITerms] {
    if {"[[$lane getMaster] getName]/[[$iterm getMTerm] getName]" ni $joined_above} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } else {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
if {$diodes} {
  global_connect
  detailed_placement
  puts "placed $diodes diodes at the lane pins joined above their layer: [join $joined_above]"
}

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
