source flow/load.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $build_dir/6_final.odb
set timing_model_view 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final[dict get {slow _slow fast _fast typ {}} $corner].spef

# the test ports stay free, so that the view keeps the scan and test arcs for every mode at the top
unset_case_analysis [get_ports $free_test_ports]

set lib $build_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib.raw

# write_timing_model drops the derates and counts the driving cell of each input into its checks,
# so the boundary is timed here with the derates and without, and flow/abstract_derate.py moves the view
set out [open $build_dir/${design}_$corner.derate w]
foreach state {derated nominal} {
  if {$state eq "nominal"} {
    unset_timing_derate
  }
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
          if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
          }
        }
        if {$worst eq ""} {
          puts $out "$state input [get_full_name $port] $edge $side INF INF INF"
          continue
        }
        lassign [get_property $worst points] start load
        puts $out "$state input [get_full_name $port] $edge $side [get_property $worst slack] [get_property $start arrival] [get_property $load arrival]"
      }
    }
  }
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        puts $out "$state output [get_full_name $port] $edge $side [get_property $pin arrival_${side}_$edge]"
      }
    }
  }
}
close $out

# the sign-off reads one library a corner, so the combined one carries both output arcs, and the
# late and early libraries carry one each, for read_liberty -max and -min
puts [exec python3 flow/abstract_derate.py $lib.raw $build_dir/${design}_$corner.derate $lib \
  $build_dir/${design}_${corner}_late.lib $build_dir/${design}_${corner}_early.lib]

# The registers' mean clock arrival behind the clock pin, which the top's tree allows for. The top
# drives the pin from a clock buffer, whose slew the view leaves out, so it is measured behind one,
# less that buffer's own delay, which the top counts up to the pin.
read_constraints func
set_propagated_clock [all_clocks]
proc clock_net_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [sta::time_sta_ui [lindex [dict values [dict get $found clk]] 0]]
  }
  return $arrivals
}
set undriven [clock_net_arrivals]
set_driving_cell -lib_cell $early_clock_buffer -pin X [get_ports clk]
set drive_delays {}
foreach driven [clock_net_arrivals] free $undriven {
  lappend drive_delays [expr {$driven - $free}]
}
set out [open $build_dir/${design}_$corner.latency w]
puts $out [format "%.4f" [expr {[mean_clock_arrival clk] - [tcl::mathfunc::min {*}$drive_delays]}]]
close $out

# the block's own routing layers are closed to the top, except for a notch that reaches the pins
# on the north edge; TopMetal1 stays open beside the straps
if {$corner eq "slow"} {
  set lef $build_dir/$design.lef
  write_abstract_lef $lef.raw

  # gate and diffusion areas behind each signal pin, layer by layer from the pin layer up
  puts [exec openroad -python -exit -no_init -no_splash flow/lef_antenna.py $build_dir/6_final.odb $lef.raw 2>@1]

  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / 1000.0}]
  set height [expr {[$die dy] / 1000.0}]
  set notch_low $width
  set notch_high 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set notch_low [expr {min($notch_low, [$box xMin] / 1000.0 - $pin_notch)}]
        set notch_high [expr {max($notch_high, [$box xMax] / 1000.0 + $pin_notch)}]
      }
    }
  }
  set edge [expr {$height - $pin_notch}]
  set closed ""
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append closed "    LAYER $layer ;\n"
    if {$layer eq "Metal1"} {
      append closed "      RECT 0 0 $width $height ;\n"
    } else {
      append closed "      RECT 0 0 $width $edge ;\n"
      append closed "      RECT 0 $edge $notch_low $height ;\n"
      append closed "      RECT $notch_high $edge $width $height ;\n"
    }
  }
  set in [open $lef.raw]
  set text [read $in]
  close $in
  if {![regsub {\n  OBS\n} $text "\n  OBS\n$closed" text]} {
    error "no OBS section in $lef.raw"
  }
  set out [open $lef w]
  puts -nonewline $out $text
  close $out
  file delete $lef.raw
}
