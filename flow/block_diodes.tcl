# Antenna diodes at the hardened blocks' edges, for the top.
#
# A net across a block's edge has its driver on one side and its gates on the other, and the router
# may join the driver only through a layer above the gate's own wire: the lane's pins are on Metal4,
# and the north nets cross the lanes on TopMetal1. check_antennas and the kit's deck count such a
# driver's diffusion on every layer and pass the net; the stricter copy of the deck that the
# sign-off's help gives counts it only from the layer that joins it, and found four such gates in the
# top of release 1.3, two inside lanes behind their input pins and two ECO delay cells on lane
# outputs (run record "Release 1.4"). So every block input pin, and every top gate that a block
# output drives, gets a diode beside it, unless one on the same net stands within block_diode_reach
# of the gate, or within block_pin_diode_reach of the block pin on the pin's own track. A pin's diode
# goes on the pin's track: a diode one track aside was joined to the pin's Metal4 wire only through
# Metal5, and so was the diode of a neighbouring pin of the same net.
# Nets driven by a tie cell are left out, since a tie joins them on Metal1. Returns the count added;
# the caller connects supplies, legalizes and reroutes.
proc block_boundary_diodes {prefix} {
  if {![llength $::blocks]} {
    return 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::antenna_diode 0]]
  set diode_pin [lindex $::antenna_diode 1]
  set reach [expr {round($::block_diode_reach * [$block getDbUnitsPerMicron])}]
  set pin_reach [expr {round($::block_pin_diode_reach * [$block getDbUnitsPerMicron])}]
  set diode_box [[$master findMTerm $diode_pin] getBBox]
  set pin_centre [expr {([$diode_box xMin] + [$diode_box xMax]) / 2}]
  set added 0
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::blocks} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
          set tied 1
        }
      }
      if {$tied} continue
      set places {}
      if {[$iterm isInputSignal]} {
        lappend places [$iterm getBBox] $pin_reach 1
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_master [[$load getInst] getMaster]
          if {[$load_master isBlock] || $load_master eq $master} continue
          lappend places [$load getBBox] $reach 0
        }
      }
      foreach {box distance on_track} $places {
        set x [$box xMin]
        set y [$box yMin]
        if {$on_track} {
          # on the pin's own track, so that the router can join it below the pin's layer
          set x [expr {([$box xMin] + [$box xMax]) / 2 - $pin_centre}]
        }
        set near 0
        foreach other [$net getITerms] {
          if {[[$other getInst] getMaster] ne $master} continue
          lassign [[$other getInst] getLocation] dx dy
          # a pin's diode must stand on that pin's own track: another pin's diode on the net does not serve
          if {$on_track && $dx != $x} continue
          if {abs($dx - $x) + abs($dy - $y) <= $distance} {
            set near 1
            break
          }
        }
        if {$near} continue
        while {[$block findInst ${prefix}_block_diode_$index] ne "NULL"} {
          incr index
        }
        set diode [odb::dbInst_create $block $master ${prefix}_block_diode_$index]
        [$diode findITerm $diode_pin] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr added
      }
    }
  }
  return $added
}
