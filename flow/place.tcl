source flow/load.tcl
source flow/macros.tcl
source flow/chains.tcl
source flow/ties.tcl
read_libraries slow
read_db $build_dir/2_pdn.odb
read_constraints func
set_dont_use $dont_use

# the test ports are released while ports are buffered and nets repaired, so that their own nets
# get buffers; placement and setup repair see the func mode, where they are constant
set test_ports [get_ports $free_test_ports]
proc with_test_ports_free {script} {
  unset_case_analysis $::test_ports
  uplevel 1 $script
  set_case_analysis 0 $::test_ports
}

# the SRAM clock pins will sit on an early branch of the tree; with ideal clocks the lead is set here
set sram_clock_pins {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins

# a lane's registers sit behind its own tree, so its clock pin will lead the top's registers by that latency
foreach block $blocks {
  set file [open $block_dir/${block}_slow.latency]
  set lane_latency [lindex [read $file] 0]
  close $file
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq $block} {
      set_clock_latency [expr {-$lane_latency}] [get_pins [$inst getName]/clk]
    }
  }
}

# routing layers and their reserve, read by the placer's routability model too
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

with_test_ports_free {
  buffer_ports
}

global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Timing-driven placement keeps the buffers of the repair that it runs on the half-spread placement.
# Those on nets within the kit's fanout limit served slew on wires that the finished placement
# shortens, and on a read-data net one stood between the macro and its flop. They go before the
# read-data flops are moved, and repair on the legal placement buffers again the nets that need it.
# Every buffer at a port stays, since the placer's repair replaces some port buffers with its own,
# and so do the trees of nets over the fanout limit.
proc tree_root {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return $net
}
set tree_loads [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads [llength [$net getBTerms]]
  if {[$net getFirstOutput] eq "NULL"} {
    set loads 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  dict incr tree_loads [tree_root $net] $loads
}
set placement_buffers {}
foreach inst [[block] getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
  if {[dict get $tree_loads [tree_root $input]] <= $clock_max_fanout} {
    lappend placement_buffers [$inst getName]
  }
}
puts "placement buffers on nets within the fanout limit: [llength $placement_buffers]"
if {[llength $placement_buffers]} {
  estimate_parasitics -placement
  remove_buffers {*}$placement_buffers
}

# each SRAM read-data flop goes beside its DOUT pin, just outside the halo: placed with the logic that
# reads it, a flop sat up to 360 um away and got wire buffers between it and the macro
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set gap [expr {round(($macro_halo + $read_flop_gap) * 1000)}]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
      set y [expr {[$macro yMin] - $gap - 3780}]
    } else {
      set y [expr {[$macro yMax] + $gap}]
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      [$load getInst] setLocation $x $y
    }
  }
}
detailed_placement

stitch_chains $build_dir/3_place.chains
share_ties
detailed_placement

source flow/fanout_trees.tcl

estimate_parasitics -placement
with_test_ports_free {
  repair_design
}
detailed_placement

# setup only: hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -sequence $setup_repair_moves
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
source flow/report.tcl
report_stage 3_place
write_stage 3_place

# congestion and picture, for the record only
global_route -allow_congestion -verbose -congestion_report_file $build_dir/3_place.congestion
save_image -width 560 $build_dir/3_place.png

# the trees' insertion delay at both corners, last, since the fast library replaces the slow one
report_fanout_trees slow
read_liberty $cell_lib(fast)
report_fanout_trees fast
