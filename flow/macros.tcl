proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc block {} {
  return [ord::get_db_block]
}

proc macro_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in [concat $::macro_masters $::blocks]} {
      lappend found $inst
    }
  }
  return $found
}

# a macro is known by its wrapper, the last part of its parent's path
proc find_macro {wrapper} {
  set found {}
  foreach inst [macro_insts] {
    set path [split [$inst getName] .]
    if {[llength $path] == 1 && [lindex $path 0] eq $wrapper} {
      lappend found $inst
    } elseif {[lindex $path end-1] eq $wrapper} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# an instance halo holds the margins on each side, not a box
proc add_halo {inst halo} {
  set margin [expr {round($halo * 1000)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# bus bits in index order
proc pin_order {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b index_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  if {$index_a eq ""} {set index_a -1}
  if {$index_b eq ""} {set index_b -1}
  return [expr {$index_a - $index_b}]
}

# signal pins in the order of the patterns, bus bits by index
proc pins_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach name $names {
      if {$name ni $ordered && [string match $pattern $name]} {
        lappend group $name
      }
    }
    lappend ordered {*}[lsort -command pin_order $group]
  }
  return $ordered
}

proc check_pins_placed {} {
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      error "pin [$bterm getName] has no place"
    }
  }
}

# evenly spread on one edge between two abscissas (or ordinates), on the track grid
proc place_signal_pins {edge low high names} {
  set die [[block] getDieArea]
  set pitch [snap_down [expr {($high - $low) / [llength $names]}] 0.48]
  if {$pitch < 0.96} {
    error "[llength $names] pins do not fit between $low and $high"
  }
  set position [snap_down [expr {($low + $high - $pitch * ([llength $names] - 1)) / 2}] 0.48]
  foreach name $names {
    switch $edge {
      north {set location [list $position [expr {[$die yMax] / 1000.0}]]}
      south {set location [list $position 0]}
      east {set location [list [expr {[$die xMax] / 1000.0}] $position]}
      west {set location [list 0 $position]}
    }
    if {$edge in {north south}} {
      place_pin -pin_name $name -layer $::pin_layer -location $location -pin_size {0.2 1.0} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $::pin_layer_horizontal -location $location -pin_size {1.0 0.2} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

proc report_floorplan {file} {
  set out [open $file w]
  set core [[block] getCoreArea]
  set die [[block] getDieArea]
  puts $out [format "die %.2f x %.2f um" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
  puts $out [format "core %.2f x %.2f um" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
  set macro_area 0.0
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] / 1000.0 * [$box getDY] / 1000.0}]
    puts $out [format "macro %s %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  }
  set free [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0 - $macro_area}]
  puts $out [format "cell area %.0f um2, macro area %.0f um2, free core %.0f um2" $cell_area $macro_area $free]
  puts $out [format "utilization %.1f %%" [expr {100.0 * $cell_area / $free}]]
  close $out
}
