source flow/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/settings_$level.tcl

read_db $::env(ODB)
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty [sram_lib $master $corner]
}
source $rc_script
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

# the tree cell that drives a pin's net, and the cells above it up to the port
proc driver_inst {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}
proc tree_path {inst} {
  set path {}
  while {$inst ne ""} {
    lappend path [get_full_name $inst]
    set input ""
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set input $pin
        break
      }
    }
    if {$input eq ""} break
    set inst [driver_inst $input]
  }
  return $path
}

set leaves [dict create]
set count 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13* $master]} continue
  set leaf [driver_inst $pin]
  if {$leaf eq ""} {
    error "no driver for [get_full_name $pin]"
  }
  dict lappend leaves [get_full_name $leaf] [get_property $pin arrival_max_rise]
  incr count
}
if {$count == 0} {
  error "no register clock pins"
}

set out [open $::env(OUT) w]
puts $out "leaf\tmaster\tdepth\tregisters\tmin_ns\tmax_ns\tpath"
dict for {leaf arrivals} $leaves {
  set inst [get_cells $leaf]
  set path [tree_path $inst]
  set sorted [lsort -real $arrivals]
  puts $out [join [list $leaf [get_property $inst ref_name] [llength $path] [llength $arrivals] \
    [format %.3f [lindex $sorted 0]] [format %.3f [lindex $sorted end]] [join [lrange $path 1 end] ,]] \t]
}
close $out
puts "registers $count leaves [dict size $leaves]"
