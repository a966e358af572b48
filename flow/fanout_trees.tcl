# combinational cells, which the walk from a driver may pass
set tree_masters [dict create]
proc follows_through {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::tree_masters $name]} {
    set combinational [expr {![$master isBlock] && [llength [get_lib_cells -quiet */$name]]}]
    foreach pin [get_lib_pins -quiet */$name/*] {
      if {[get_property $pin is_clock]} {
        set combinational 0
      }
    }
    dict set ::tree_masters $name $combinational
  }
  return [dict get $::tree_masters $name]
}

# loads below a net through every buffer, and the buffers passed
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[$inst findITerm X] eq "NULL" ? "NULL" : [[$inst findITerm X] getNet]}]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL" || [llength [$output getBTerms]]} {
      lappend loads $iterm
      continue
    }
    lappend buffers $inst
    lassign [loads_through_buffers $output] below passed
    lappend loads {*}$below
    lappend buffers {*}$passed
  }
  return [list $loads $buffers]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of points {x y item}, cut across the wider spread in proportion to the groups on each side
proc cluster {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [cluster [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc tree_buffer {master name x y} {
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] ${name}_net]
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# drivers by pin or port name, and the nets over the fanout limit in their cones
set pending {}
foreach name $fanout_tree_drivers {
  if {[string first / $name] >= 0} {
    set driver [[block] findITerm $name]
  } else {
    set driver [[block] findBTerm $name]
  }
  if {$driver eq "NULL" || [$driver getNet] eq "NULL"} {
    error "fanout tree driver $name not found"
  }

  # a port keeps its own buffer, and the tree starts behind it
  set net [$driver getNet]
  set port_buffers [lmap iterm [$net getITerms] {
    expr {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }]
  if {[llength [$net getBTerms]] && [llength [$net getITerms]] == 1 && [llength $port_buffers] == 1} {
    set net [[[lindex $port_buffers 0] findITerm X] getNet]
  }
  lappend pending [list $net 0]
}

# The walk passes at most two gates, the test-mode mux of a reset synchronizer, so that it never
# enters the logic that a reset or scan enable feeds. Those gates stay on the driver's net, ahead of the tree.
set gate_depth 2
set core [[block] getCoreArea]
set trees {}
while {[llength $pending]} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  lassign [loads_through_buffers $net] loads buffers
  set direct {}
  set points {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {$depth < $gate_depth && [follows_through $inst] && [output_net $inst] ne "NULL"} {
      lappend direct $iterm
      lappend pending [list [output_net $inst] [expr {$depth + 1}]]
    } else {
      lappend points [concat [pin_centre $iterm] $iterm]
    }
  }
  if {[llength $loads] <= $fanout_tree_max_fanout} continue
  if {[llength $direct] >= $fanout_tree_max_fanout} {
    error "[$net getName]: [llength $direct] gates ahead of the tree leave no room for its root"
  }

  # the placement repair's buffers go
  set leaves [llength $points]
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # leaf groups by place, then each level above, one buffer at the centre of each group
  set prefix [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_tree
  set level 0
  set cells {}
  while {[llength $points] > $fanout_tree_max_fanout} {
    incr level
    set master [expr {$level == 1 ? $fanout_tree_leaf_buffer : $fanout_tree_buffer}]
    set groups [cluster $points [expr {([llength $points] + $fanout_tree_max_fanout - 1) / $fanout_tree_max_fanout}]]
    set points {}
    set index 0
    foreach group $groups {
      if {[llength $group] > $fanout_tree_max_fanout} {
        error "[$net getName]: a group of [llength $group] loads at level $level"
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set buffer [tree_buffer $master ${prefix}_${level}_$index $x $y]
      foreach point $group {
        [lindex $point 2] connect [[$buffer findITerm X] getNet]
      }
      lappend points [list $x $y [$buffer findITerm A]]
      lappend cells $buffer
      incr index
    }
  }

  # the root sits at the driver, moved into the core if the driver is a port
  if {[$net getFirstOutput] ne "NULL"} {
    lassign [pin_centre [$net getFirstOutput]] x y
  } else {
    lassign [pin_centre [lindex [$net getBTerms] 0]] x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set root [tree_buffer $fanout_tree_buffer ${prefix}_root $x $y]
  foreach point $points {
    [lindex $point 2] connect [[$root findITerm X] getNet]
  }
  [$root findITerm A] connect $net
  foreach iterm $direct {
    $iterm connect $net
  }
  lappend cells $root

  lappend trees [list [$net getName] $root [expr {$level + 1}] $cells [llength $loads] [llength $buffers] $leaves]
  puts "fanout tree on [$net getName]: [llength $loads] loads, [llength $buffers] placement buffers removed,\
    [llength $cells] buffers in [expr {$level + 1}] levels"
}
if {![llength $trees]} {
  error "no net of $fanout_tree_drivers is over the fanout limit"
}

# supplies first, since global_connect leaves dont_touch cells alone
global_connect

# dont_touch, so that the repairs of this and later stages and the ECO leave the trees as built
foreach tree $trees {
  lassign $tree name root levels cells
  [[block] findNet $name] setDoNotTouch 1
  foreach cell $cells {
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement

# Test ports are free here, so that scan enable has slews and arrivals. Any tree pin over a slew,
# capacitance or fanout limit stops the stage, since no later repair touches the trees.
set tree_pins [dict create]
foreach tree $trees {
  lassign $tree name root levels cells
  foreach net [concat [list $name] [lmap cell $cells {[[$cell findITerm X] getNet] getName}]] {
    foreach pin [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} $net]]] {
      dict set tree_pins [get_full_name $pin] 1
    }
  }
}
with_test_ports_free {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set checks [sta::redirect_string_end]
}
set over {}
foreach line [split $checks \n] {
  set pin [lindex $line 0]
  if {[dict exists $tree_pins $pin] && [string match *VIOLATED* $line]} {
    lappend over [string trim $line]
  }
}
if {[llength $over]} {
  error "fanout trees over their limits:\n[join $over \n]"
}

set tree_report [open $build_dir/3_place.rpt.trees w]
puts $tree_report [format "%-22s %6s %6s %6s %s" net loads levels cells masters]
foreach tree $trees {
  lassign $tree name root levels cells loads removed leaves
  set masters [dict create]
  foreach cell $cells {
    dict incr masters [[$cell getMaster] getName]
  }
  puts $tree_report [format "%-22s %6d %6d %6d %s" $name $loads $levels [llength $cells] \
    [join [lmap {master count} $masters {format %s=%d $master $count}] ", "]]
}
puts $tree_report "\ninsertion delay from the root buffer's input, ns"
puts $tree_report [format "%-22s %-6s %8s %8s" net corner min max]
close $tree_report

# from each tree's root to its loads, at the corner whose cell library was read last
proc report_fanout_trees {corner} {
  estimate_parasitics -placement
  set report [open $::build_dir/3_place.rpt.trees a]
  with_test_ports_free {
    sta::worst_slack_cmd max
    foreach tree $::trees {
      lassign $tree name root levels cells loads removed leaves
      set root_pin [lindex [[get_pins [$root getName]/A] vertices] 0]
      set start_late [sta::vertex_worst_arrival_path $root_pin max]
      set start_early [sta::vertex_worst_arrival_path $root_pin min]
      set names [dict create]
      foreach cell $cells {
        dict set names [$cell getName] 1
      }
      set delays {}
      foreach cell $cells {
        foreach pin [get_pins -of_objects [get_nets [$cell getName]_net]] {
          if {[get_property $pin direction] ne "input" || [dict exists $names [get_full_name [get_cells -of_objects $pin]]]} continue
          set vertex [lindex [$pin vertices] 0]
          set late [sta::vertex_worst_arrival_path $vertex max]
          set early [sta::vertex_worst_arrival_path $vertex min]
          if {"NULL" in [list $late $early $start_late $start_early]} {
            error "$name: no arrival at [get_full_name $pin]"
          }
          lappend delays [expr {[$early arrival] - [$start_early arrival]}] [expr {[$late arrival] - [$start_late arrival]}]
        }
      }
      if {[llength $delays] != 2 * $leaves} {
        error "$name: arrivals at [expr {[llength $delays] / 2}] of $leaves loads"
      }
      puts $report [format "%-22s %-6s %8.3f %8.3f" $name $corner \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$delays]] [sta::time_sta_ui [tcl::mathfunc::max {*}$delays]]]
    }
  }
  close $report
}
