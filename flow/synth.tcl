yosys -import

set level $::env(LEVEL)
source flow/platform.tcl
source flow/settings_$level.tcl
file mkdir $build_dir

# libraries and every SRAM that the RTL names as black boxes
read_liberty -lib $cell_lib(slow)
foreach master $sram_masters {
  read_liberty -lib [sram_lib $master slow]
}

set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Every BIST collar keeps its own registers beside its macro. The collars are flattened after
# mapping, since optimization would merge the equal registers of all collars into one set across
# the lane. The wrappers stay flat: mapped on their own, an OR before a BIST pin came out as three gates.
setattr -mod -set keep_hierarchy 1 prach_bist_collar*

# wrapper map, read before the scopes are cleaned away
flatten
set map [open $build_dir/1_synth.hier w]
foreach item [split [string trim [tee -q -s result.string select -list t:\$scopeinfo]] "\n"] {
  set path [lindex [split $item /] 1]
  set module [lindex [split [rtlil::get_attr -string $design $path module] \$] 0]
  puts $map "$path $module"
}
close $map

synth -flatten -top $design -run :fine
synth -top $design -run fine:check
chformal -remove
delete t:\$print
opt_clean -purge

# flip-flops keep their register names through mapping
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

set dont_use_args {}
foreach cell $dont_use_synthesis {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt -purge
setundef -zero

set constraint_file $build_dir/1_synth.abc.constr
set constraints [open $constraint_file w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

# the kit's area script maps for delay, and the speed script gives slow logic on this kit
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraint_file -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
setattr -mod -unset keep_hierarchy prach_bist_collar*
flatten
opt_clean -purge
check -assert -mapped

# a hardened block is placed with its own defaults, and the netlist readers take no parameters
foreach module $blackbox_modules {
  foreach parameter $blackbox_parameters {
    setparam -unset $parameter t:$module
  }
}

# reports
proc count {selection} {
  set names [string trim [tee -q -s result.string select -list $selection]]
  if {$names eq ""} {
    return 0
  }
  return [llength [split $names "\n"]]
}

set liberty_args [list -liberty $cell_lib(slow)]
foreach master $macro_masters {
  lappend liberty_args -liberty [sram_lib $master slow]
}
tee -o $build_dir/1_synth.stat stat {*}$liberty_args

set all_cells [count t:*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set flops [count t:sg13g2_*df*]
set macros 0
foreach master [concat $macro_masters $blackbox_modules] {
  incr macros [count t:$master]
}
set counts [open $build_dir/1_synth.cells w]
puts $counts "cells $all_cells"
puts $counts "cells_without_buffers_ties [expr {$all_cells - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "macros $macros"
close $counts

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
