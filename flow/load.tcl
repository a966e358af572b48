set level $::env(LEVEL)
source flow/platform.tcl
source flow/settings_$level.tcl
set_thread_count $threads

# one corner, or several by name (slow first), each with its own views of the cells, SRAMs and blocks
proc read_libraries {corners} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters {
    read_lef [sram_lef $master]
  }
  foreach block $::blocks {
    read_lef $::block_dir/$block.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $::cell_lib($corner)
    foreach master $::macro_masters {
      read_liberty {*}$option [sram_lib $master $corner]
    }
    foreach block $::blocks {
      read_liberty {*}$option -max $::block_dir/${block}_${corner}_late.lib
      read_liberty {*}$option -min $::block_dir/${block}_${corner}_early.lib
    }
  }
}

# a name in the constraints that matches nothing stops the stage
proc read_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::SIGNOFF_MODE $mode
  sta::redirect_string_begin
  set failed [catch {read_sdc $::sdc_file} message]
  set captured [sta::redirect_string_end]
  puts -nonewline $captured
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $captured]
  if {$unmatched} {
    error "$::sdc_file: $unmatched names match nothing in mode $mode"
  }
  source $::rc_script
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
}

# The reset and scan-enable trees are dont_touch from placement on, but an antenna diode may have to
# join one of their nets, so the nets are released around each antenna repair.
proc with_trees_released {script} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  uplevel 1 $script
  foreach net $held {
    $net setDoNotTouch 1
  }
}
