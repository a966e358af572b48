# distance from each BIST collar's operation registers to the macro pins that they drive
if {[info exists ::env(LANE_ODB)]} {
  set odb $::env(LANE_ODB)
} else {
  set odb build/lane/6_final.odb
}
read_db $odb
set block [ord::get_db_block]

foreach wrapper {u_bank0 u_bank1 u_work u_acc} {
  set macro [$block findInst $wrapper.u_macro]
  if {$macro eq "NULL"} {
    error "no macro $wrapper.u_macro in $odb"
  }
  set distances {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$wrapper.u_collar.macro_*_reg*" $name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # macro pins behind the register's net and any buffers or hold delay cells on it
    set front [list [[$inst findITerm Q] getNet]]
    set seen {}
    set pins_x {}
    set pins_y {}
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      if {$net eq "NULL" || $net in $seen} continue
      lappend seen $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set other [$iterm getInst]
        if {$other eq $macro} {
          set pin [$iterm getBBox]
          lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          lappend pins_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } elseif {[regexp {buf|dlygate} [[$other getMaster] getName]]} {
          lappend front [[$other findITerm X] getNet]
        }
      }
    }
    if {[llength $pins_x] == 0} {
      error "$name drives no pin of $wrapper.u_macro"
    }
    set centre_x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
    set centre_y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
    lappend distances [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / 1000.0}]
  }
  if {[llength $distances] == 0} {
    error "no collar operation registers in $wrapper"
  }
  set sorted [lsort -real $distances]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "%-8s registers %2d  median %6.1f um  largest %6.1f um" $wrapper [llength $sorted] $median [lindex $sorted end]]
}
