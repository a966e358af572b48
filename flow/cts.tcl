source flow/load.tcl
source flow/macros.tcl
source flow/report.tcl
read_libraries {slow fast}
read_db $build_dir/3_place.odb
read_constraints func
set_dont_use $dont_use
set test_ports [get_ports $free_test_ports]

# SRAM clock pins, and at the top the lanes' clock pins, wait off the clock net while the register tree is built
set early_pins [dict create]
foreach inst [macro_insts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {($master in $macro_masters && [string match *CLK $pin]) || ($master in $blocks && $pin eq "clk")} {
      dict lappend early_pins $inst $iterm
      $iterm disconnect
    }
  }
}

# register tree, without the builder's dummy loads: on the lane they cost 92 cells and more hold
# repair at global route (run record "Clock tree leaf buffers")
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_leaf_buffer -dont_use_dummy_load \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance
set_propagated_clock [all_clocks]

# A compact gated branch gets its H-tree levels without buffers, and its root then drives up to
# 16 leaf buffers. Loads over the fanout limit are split by halves of their spread, each group
# behind a buffer of the leaves' size at its centre.
proc split_groups {loads} {
  if {[llength $loads] <= $::clock_max_fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

set split_buffers 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $clock_max_fanout} continue
  set master [[[lindex $loads 0] getInst] getMaster]
  foreach group [split_groups $loads] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set branch [odb::dbNet_create [block] "clock_split_net_$split_buffers"]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create [block] $master "clock_split_$split_buffers"]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
}
puts "clock nets over the fanout limit split behind $split_buffers buffers"
estimate_parasitics -placement

proc rise_latency {name corner} {
  sta::worst_slack_cmd max
  set pin [lindex [get_pins $name] 0]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_tap {name} {
  foreach pattern $::clock_tap_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the tree buffers nearest in latency and place to the wanted arrival, with room left under the fanout limit
proc nearest_taps {x y want count} {
  set ranked {}
  foreach inst [[block] getInsts] {
    if {![is_tap [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [clock_loads $net] >= $::clock_max_fanout} continue
    set latency [rise_latency [$inst getName]/X slow]
    if {$latency eq ""} continue
    lassign [$inst getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    lappend ranked [list [expr {abs($latency - $want) + $distance * $::clock_tap_ns_per_um}] $net]
  }
  if {![llength $ranked]} {
    error "no clock tree buffer has room for another branch"
  }
  set nets {}
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend nets [lindex $item 1]
  }
  return $nets
}

# register arrival and the lead that each early sink needs
set mean [mean_clock_arrival clk slow]
set lane_latency 0.0
if {[llength $blocks]} {
  set file [open $block_dir/[lindex $blocks 0]_slow.latency]
  set lane_latency [lindex [read $file] 0]
  close $file
}

# each early sink gets a buffer of its own beside its clock pins
proc add_branch {inst pins} {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index $::branch_count
  incr ::branch_count
  set net [odb::dbNet_create [block] "early_clock_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::early_clock_buffer] "early_clock_buffer_$index"]
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer [lindex $pins 0] $x $y]
}
set branches {}
set branch_count 0

# The lanes' clock pins hang on a branch of their own from the clock port: any tap of the register
# tree comes too late for a lane's own tree. Root at the centre of the pins, one buffer for each side.
set lane_pins [dict filter $early_pins script {inst pins} {expr {[[$inst getMaster] getName] in $blocks}}]
set sram_pins [dict filter $early_pins script {inst pins} {expr {[[$inst getMaster] getName] ni $blocks}}]
proc place_buffer {master name input x y} {
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set port_net [[[block] findBTerm clk] getNet]
set lane_leaves {}
set tree_roots {}
foreach iterm [$port_net getITerms] {
  lappend tree_roots $iterm
}
if {[dict size $lane_pins]} {
  set sum_x 0.0
  set sum_y 0.0
  dict for {inst pins} $lane_pins {
    lassign [pin_centre [lindex $pins 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [dict size $lane_pins]}]
  set centre_y [expr {$sum_y / [dict size $lane_pins]}]
  set lane_root [place_buffer $lane_clock_buffer lane_clock_root $port_net $centre_x $centre_y]
  set sides {}
  dict for {inst pins} $lane_pins {
    lassign [pin_centre [lindex $pins 0]] x y
    dict lappend sides [expr {$x < $centre_x ? "west" : "east"}] [list $inst $pins $x]
  }
  dict for {side members} $sides {
    set sum_x 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 2]}]
    }
    set side_buffer [place_buffer $lane_clock_buffer lane_clock_$side [[$lane_root findITerm X] getNet] \
      [expr {$sum_x / [llength $members]}] $centre_y]
    foreach member $members {
      lassign $member inst pins
      lassign [add_branch $inst $pins] buffer
      [$buffer findITerm A] connect [[$side_buffer findITerm X] getNet]
      lappend lane_leaves $inst $buffer
    }
  }
}

# the top's tree waits for the lanes: buffers between the port and the tree's roots until the
# registers' mean arrival comes within half a buffer of the lanes' registers
proc lane_register_arrival {} {
  set sum 0.0
  dict for {inst pins} $::lane_pins {
    set sum [expr {$sum + [rise_latency [$inst getName]/clk slow] + $::lane_latency}]
  }
  return [expr {$sum / [dict size $::lane_pins]}]
}
set tree_delays 0
if {[dict size $lane_pins]} {
  estimate_parasitics -placement
  set sum_x 0
  set sum_y 0
  foreach iterm $tree_roots {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set delay_x [expr {$sum_x / [llength $tree_roots]}]
  set delay_y [expr {$sum_y / [llength $tree_roots]}]
  while {$tree_delays < $tree_delay_limit} {
    set short [expr {[lane_register_arrival] - [mean_clock_arrival clk slow]}]
    if {$short < $tree_delay_step / 2} break
    set input [expr {$tree_delays ? [[$delay findITerm X] getNet] : $port_net}]
    set delay [place_buffer $tree_delay_buffer tree_delay_$tree_delays $input $delay_x $delay_y]
    foreach iterm $tree_roots {
      $iterm disconnect
      $iterm connect [[$delay findITerm X] getNet]
    }
    incr tree_delays
    estimate_parasitics -placement
  }
  if {$tree_delays == $tree_delay_limit} {
    error "the top's tree still comes before the lanes' registers behind $tree_delays buffers"
  }

  # each lane's last buffer takes the size that brings its registers nearest the top's
  set mean [mean_clock_arrival clk slow]
  foreach {inst buffer} $lane_leaves {
    set best {}
    foreach master $lane_leaf_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set miss [expr {abs([rise_latency [$inst getName]/clk slow] + $lane_latency - $mean)}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $master]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
  estimate_parasitics -placement
  puts [format "top tree delayed by %d buffers: registers %.3f ns, lanes' registers %.3f ns at slow" \
    $tree_delays [mean_clock_arrival clk slow] [lane_register_arrival]]
}

# SRAMs lead the registers by their own lead
set mean [mean_clock_arrival clk slow]
dict for {inst pins} $sram_pins {
  set branch [add_branch $inst $pins]
  lassign $branch buffer pin x y
  set target [expr {$mean - $sram_clock_lead}]
  [$buffer findITerm A] connect [lindex [nearest_taps $x $y [expr {$target - $early_branch_delay}] 1] 0]
  lappend branches [list $buffer $pin $x $y $target]
}
global_connect
detailed_placement
estimate_parasitics -placement

# the branch buffers and wires add delay of their own: each branch tries the few taps that fit best by
# that delay and keeps the one whose arrival comes nearest, twice over, since branches that share a tap load it
proc branch_arrival {pin} {
  estimate_parasitics -placement
  return [rise_latency "[[$pin getInst] getName]/[[$pin getMTerm] getName]" slow]
}
for {set round 0} {$round < $clock_branch_rounds} {incr round} {
  foreach branch $branches {
    lassign $branch buffer pin x y target
    set input [$buffer findITerm A]
    set arrival [branch_arrival $pin]
    set best [list [expr {abs($arrival - $target)}] [$input getNet]]
    set delay [expr {$arrival - [rise_latency "[$buffer getName]/A" slow]}]
    $input disconnect
    foreach net [nearest_taps $x $y [expr {$target - $delay}] $clock_tap_choices] {
      $input connect $net
      set miss [expr {abs([branch_arrival $pin] - $target)}]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $net]
      }
      $input disconnect
    }
    $input connect [lindex $best 1]
  }
}
estimate_parasitics -placement

set report [open $build_dir/4_cts.lead w]
puts $report [format "register mean arrival %.3f ns slow, %.3f ns fast" $mean [mean_clock_arrival clk fast]]
foreach branch $branches {
  lassign $branch buffer pin x y target
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set slow [rise_latency $name slow]
  set fast [rise_latency $name fast]
  puts $report [format "%s arrival %.3f lead %.3f slow, lead %.3f fast, wanted %.3f" $name $slow \
    [expr {$mean - $slow}] [expr {[mean_clock_arrival clk fast] - $fast}] [expr {$mean - $target}]]
}
if {[llength $lane_leaves]} {
  set file [open $block_dir/[lindex $blocks 0]_fast.latency]
  set lane_latency_fast [lindex [read $file] 0]
  close $file
  foreach {inst buffer} $lane_leaves {
    set slow [rise_latency [$inst getName]/clk slow]
    set fast [rise_latency [$inst getName]/clk fast]
    puts $report [format "%s/clk arrival %.3f slow, %.3f fast through %s, registers %+.3f slow, %+.3f fast against the top's" \
      [$inst getName] $slow $fast [[$buffer getMaster] getName] [expr {$slow + $lane_latency - $mean}] \
      [expr {$fast + $lane_latency_fast - [mean_clock_arrival clk fast]}]]
  }
}
puts $report "top tree delayed by $tree_delays buffers"
close $report

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -sequence $setup_repair_moves

# hold at both corners with the test ports released, so that the shift paths are repaired too
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
write_stage 4_cts
