source flow/load.tcl
source flow/macros.tcl
read_libraries slow
read_db $build_dir/2_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps belong to the spine: the lanes and channels are closed to them while the grid is built
set die [[block] getDieArea]
set tech_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set rows_lly [$die yMax]
set rows_ury [$die yMin]
foreach row [[block] getRows] {
  set rows_lly [expr {min($rows_lly, [[$row getBBox] yMin])}]
  set rows_ury [expr {max($rows_ury, [[$row getBBox] yMax])}]
}
set clearance [expr {round($spine_strap_clearance * 1000)}]
set closed [list \
  [odb::dbObstruction_create [block] $tech_layer [$die xMin] [$die yMin] [$die xMax] [expr {$rows_lly - $clearance}]] \
  [odb::dbObstruction_create [block] $tech_layer [$die xMin] [expr {$rows_ury + $clearance}] [$die xMax] [$die yMax]]]

# rails and spine straps, TopMetal2 across the die to the lanes' TopMetal1 supply pins
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset $strap_top_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_die_width -pitch $strap_die_pitch -offset $strap_die_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# spine memories: Metal5 across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $strap_macro_width -pitch $strap_macro_pitch \
  -offset $strap_macro_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# lanes: their own TopMetal2 straps join the TopMetal1 supply pins
define_pdn_grid -name lane -macro -cells $blocks -voltage_domains CORE
add_pdn_stripe -grid lane -layer TopMetal2 -width $strap_die_width -pitch $strap_die_pitch -offset $strap_die_offset
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

foreach obstruction $closed {
  odb::dbObstruction_destroy $obstruction
}

# a lane's straps stop at its edges: the pieces in each row become one strap across the die
set strap_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set bar_layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  set short {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        dict lappend short "[$box yMin] [$box yMax]" [list $swire $box]
      }
    }
  }
  dict for {span pieces} $short {
    lassign $span low high
    set swire [lindex $pieces 0 0]
    foreach piece $pieces {
      odb::dbSBox_destroy [lindex $piece 1]
    }
    odb::dbSBox_create $swire $strap_layer [$die xMin] $low [$die xMax] $high STRIPE
  }
}

# a TopMetal1 bar of each net at both die edges, with a via on every strap of its net, makes
# the spine and the four lanes one grid
set joint NULL
foreach via [[block] getVias] {
  if {[$via getBottomLayer] eq $bar_layer && [$via getTopLayer] eq $strap_layer} {
    set joint $via
    break
  }
}
if {$joint eq "NULL"} {
  error "the grid has no TopMetal1 to TopMetal2 via to reuse"
}
set bar_width [expr {round($strap_top_width * 1000)}]
set bar_step [expr {round(($strap_top_width + $edge_bar_spacing) * 1000)}]
set index 0
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set low [lindex $straps 0 0]
  set high [lindex $straps end 1]
  set swire [lindex [$net getSWires] 0]
  set inset [expr {round($edge_bar_offset * 1000) + $index * $bar_step}]
  foreach left [list [expr {[$die xMin] + $inset}] [expr {[$die xMax] - $inset - $bar_width}]] {
    odb::dbSBox_create $swire $bar_layer $left $low [expr {$left + $bar_width}] $high STRIPE
    foreach strap $straps {
      odb::dbSBox_create $swire $joint [expr {$left + $bar_width / 2}] [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] STRIPE
    }
  }
  incr index
}

# supply enters at both ends of every TopMetal2 strap; each pin covers the edge bars' vias, since
# the grid checker only feeds a strap through a via inside a pin
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  set bterm [[block] findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set length [expr {round($supply_pin_length * 1000)}]
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        dict set spans "[$box yMin] [$box yMax]" 1
      }
    }
  }
  foreach span [dict keys $spans] {
    lassign $span low high
    foreach {left right} [list [$die xMin] [expr {[$die xMin] + $length}] [expr {[$die xMax] - $length}] [$die xMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $strap_layer $left $low $right $high
      $pin setPlacementStatus FIRM
    }
  }
}

# the grid alone here: cells are checked on their rails once placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_stage 2_pdn
