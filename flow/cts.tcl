source flow/load.tcl
source flow/macros.tcl
source flow/report.tcl
read_libraries slow
read_db $build_dir/3_place.odb
read_constraints func
set_dont_use $dont_use
set test_ports [get_ports $free_test_ports]

# the SRAM clock pins wait off the clock net while the register tree is built
set sram_clock_pins {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# register tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# each SRAM hangs on the tree net, near it, that leads the registers' mean arrival by the planned
# lead, through a buffer of its own beside its clock pins
proc rise_latency {name} {
  sta::worst_slack_cmd max
  set pin [lindex [get_pins $name] 0]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $found clk]] 0]]
}
set mean [mean_clock_arrival clk]
set target [expr {$mean - $sram_clock_lead}]
set taps {}
foreach inst [[block] getInsts] {
  if {![string match $clock_tap_pattern [$inst getName]]} continue
  set latency [rise_latency [$inst getName]/X]
  if {$latency ne ""} {
    lappend taps [list $inst $latency]
  }
}
proc nearest_tap {taps x y target} {
  set best {}
  foreach tap $taps {
    lassign $tap inst latency
    lassign [$inst getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set cost [expr {abs($latency - $target) + $distance * $::clock_tap_ns_per_um}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  return [[[lindex $best 1] findITerm X] getNet]
}

set by_macro [dict create]
foreach iterm $sram_clock_pins {
  dict lappend by_macro [$iterm getInst] $iterm
}
set branches {}
dict for {macro pins} $by_macro {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index [llength $branches]
  set net [odb::dbNet_create [block] "sram_clock_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
  [$buffer findITerm A] connect [nearest_tap $taps $x $y $target]
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend branches [list $buffer [lindex $pins 0] $x $y]
}
global_connect
detailed_placement
estimate_parasitics -placement

# the branch buffer and its wire add delay of their own: move each branch once by what it missed
foreach branch $branches {
  lassign $branch buffer pin x y
  set arrival [rise_latency "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  set miss [expr {$arrival - $target}]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [nearest_tap $taps $x $y [expr {$target - $miss}]]
}
estimate_parasitics -placement

set report [open $build_dir/4_cts.lead w]
puts $report [format "register mean arrival %.3f ns" $mean]
foreach iterm $sram_clock_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set latency [rise_latency $name]
  puts $report [format "%s arrival %.3f lead %.3f" $name $latency [expr {$mean - $latency}]]
}
close $report

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup

# hold with the test ports released, so that the shift paths are repaired too
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
write_stage 4_cts
