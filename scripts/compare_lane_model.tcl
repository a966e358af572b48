source flow/load.tcl
set_thread_count 4

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set build_dir $::env(COMPARE_LANE_DIR)

# the lane read as flow/abstract.tcl reads it, or the model alone in its wrapper, as the combined
# library that the sign-off reads or as the late and early pair that the top's flow reads
if {$side eq "layout"} {
  read_libraries $corner
  read_db $build_dir/6_final.odb
  set timing_model_view 1
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  read_spef $build_dir/6_final[dict get {slow _slow fast _fast typ {}} $corner].spef
} else {
  set block_dir $::env(COMPARE_MODEL_DIR)
  set macro_masters {}
  if {$side eq "pair"} {
    set blocks $design
    read_libraries $corner
  } elseif {$side eq "combined"} {
    read_libraries $corner
    read_lef $block_dir/$design.lef
    read_liberty $block_dir/${design}_$corner.lib
  } else {
    error "unknown side $side"
  }
  read_verilog $::env(COMPARE_WRAPPER)
  link_design ${design}_wrapper
  set timing_model_view 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
}

# test ports stay free as in the model, except where the shift mode holds them
if {$mode eq "shift"} {
  set held $free_test_ports
} else {
  set held {}
  unset_case_analysis [get_ports $free_test_ports]
}

# origin of the port delays
set out [open $::env(COMPARE_RESULT) w]
if {$side eq "layout"} {
  set references [array names ::clock_arrival::chosen clk,*]
  if {[llength $references] != 1} {
    error "expected one reference register for clk, found [llength $references]"
  }
  set pin $::clock_arrival::chosen([lindex $references 0])
  puts $out "reference [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
} else {
  puts $out "reference clk 0.0 0.0"
}

# worst slack through each port, setup and recovery as max, hold and removal as min
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk" || $name in $held} continue
  puts $out [list port $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]]
}
puts $out done
close $out
