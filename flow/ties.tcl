# each group of nearby constant pins keeps the tie of its first pin, moved to the group's centre,
# and the other ties go
proc share_ties {} {
  set block [ord::get_db_block]
  set span [expr {round(($::tie_group_span - $::tie_move_margin) * 1000)}]
  foreach tie [list $::tie_low $::tie_high] {
    lassign $tie master_name port

    # one tie per pin, as repair_tie_fanout left them; a tie that drives a port stays as it is,
    # and a lane input counts twice, since antenna repair at global route may put a diode beside it
    set pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      set net [[$inst findITerm $port] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $port]]
      if {[llength $loads] != 1} {
        error "[$inst getName] drives [llength $loads] pins: ties must be split before they are shared"
      }
      set load [lindex $loads 0]
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set weight [expr {[[[$load getInst] getMaster] getName] in $::blocks ? 2 : 1}]
      lappend pins [list $load $x $y $inst $weight]
    }

    # groups grow from the westmost pin left, nearest pins first
    set remaining [lsort -integer -index 1 [lsort -integer -index 2 $pins]]
    set groups {}
    while {[llength $remaining]} {
      lassign [lindex $remaining 0] - seed_x seed_y - fanout
      set near {}
      foreach pin [lrange $remaining 1 end] {
        set distance [expr {abs([lindex $pin 1] - $seed_x) + abs([lindex $pin 2] - $seed_y)}]
        if {$distance <= $span} {
          lappend near [list $pin $distance]
        }
      }
      set group [list [lindex $remaining 0]]
      lassign [list $seed_x $seed_y $seed_x $seed_y] x_min y_min x_max y_max
      foreach candidate [lsort -integer -index 1 $near] {
        lassign [lindex $candidate 0] - x y - weight
        if {$fanout + $weight > $::tie_max_fanout} continue
        set grown [list [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] [expr {max($x_max, $x)}] [expr {max($y_max, $y)}]]
        lassign $grown left bottom right top
        if {$right - $left + $top - $bottom > $span} continue
        lappend group [lindex $candidate 0]
        lassign $grown x_min y_min x_max y_max
        incr fanout $weight
      }
      foreach pin $group {
        set remaining [lsearch -all -inline -not -exact $remaining $pin]
      }
      lappend groups [list $group $fanout $x_min $y_min $x_max $y_max]
    }

    set largest 0
    set widest 0
    foreach entry $groups {
      lassign $entry group fanout x_min y_min x_max y_max
      set keeper [lindex $group 0 3]
      set net [[$keeper findITerm $port] getNet]
      foreach pin [lrange $group 1 end] {
        lassign $pin iterm - - inst -
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
      }
      set master [$keeper getMaster]
      set x [expr {($x_min + $x_max - [$master getWidth]) / 2}]
      set y [expr {($y_min + $y_max - [$master getHeight]) / 2}]
      $keeper setLocation $x $y
      $keeper setPlacementStatus PLACED
      set largest [expr {max($largest, $fanout)}]
      set widest [expr {max($widest, $x_max - $x_min + $y_max - $y_min)}]
    }
    puts [format "%s: %d ties, one per pin, become %d, largest fanout %d, widest group %.2f um" \
      $master_name [llength $pins] [llength $groups] $largest [expr {$widest / 1000.0}]]
  }
}
