source flow/load.tcl
source flow/macros.tcl
read_libraries slow
read_db $build_dir/2_floorplan.odb

set db [ord::get_db]
set hierarchy [dict create]
set file [open $build_dir/1_synth.hier]
foreach line [split [string trim [read $file]] "\n"] {
  dict set hierarchy {*}$line
}
close $file

proc is_flop {inst} {
  return [info exists ::scan_twin([[$inst getMaster] getName])]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port that clocks a flop, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [pin_net $inst CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [pin_net $inst A]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# read-data flops take a macro output straight at D
set excluded [dict create]
foreach macro [macro_insts] {
  if {[[$macro getMaster] getName] ni $macro_masters} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set inst [$load getInst]
      if {[is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
        dict set excluded [$inst getName] "read data of [$macro getName]"
      } else {
        error "[$macro getName]/[[$iterm getMTerm] getName] drives [$inst getName]/[[$load getMTerm] getName], not a read-data flop"
      }
    }
  }
}

# synchronizer stages: the flops named in the synchronizer's scope, then the flop that the
# last of them feeds, until the stage count is reached (the output stage may carry the parent's name)
foreach {path module} $hierarchy {
  if {$module ni $sync_modules} continue
  set stages {}
  foreach inst [[block] getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[is_flop $inst] && [string first "$path." $name] == 0} {
      lappend stages $inst
    }
  }
  while {[llength $stages] < $sync_stages} {
    set next {}
    foreach inst $stages {
      set net [pin_net $inst Q]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {[is_flop $other] && [[$load getMTerm] getName] eq "D" && $other ni $stages} {
          lappend next $other
        }
      }
    }
    if {[llength $next] != 1} {
      error "synchronizer $path: [llength $stages] stages found, then [llength $next] candidates"
    }
    lappend stages [lindex $next 0]
  }
  foreach inst $stages {
    dict set excluded [$inst getName] "synchronizer $path ($module)"
  }
}

# every other flop becomes its scan twin, shift enable on scan_en
set enable [[[block] findBTerm $scan_enable_port] getNet]
set flops {}
foreach inst [[block] getInsts] {
  if {[is_flop $inst] && ![dict exists $excluded [$inst getName]]} {
    lappend flops $inst
  }
}
set domains [dict create]
foreach inst $flops {
  set name [$inst getName]
  set domain [clock_root [pin_net $inst CLK]]
  if {$domain ni [dict keys $scan_domains]} {
    error "$name is clocked from '$domain', which has no scan chain"
  }
  set twin [$db findMaster $scan_twin([[$inst getMaster] getName])]
  set replacement [odb::dbInst_create [block] $twin "$name.scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$replacement findITerm SCE] connect $enable
  odb::dbInst_destroy $inst
  $replacement rename $name
  odb::dbStringProperty_create $replacement scan_domain $domain
  dict incr domains $domain
}

set report [open $build_dir/2_scan.rpt w]
puts $report "scan flops [llength $flops]"
dict for {domain count} $domains {
  set chains [llength [dict get $scan_domains $domain]]
  puts $report "domain $domain flops $count chains $chains per_chain [expr {($count + $chains - 1) / $chains}]"
}
puts $report "unscanned [dict size $excluded]"
dict for {name reason} $excluded {
  puts $report "unscanned $name: $reason"
}
close $report

write_stage 2_scan
