# scan flops of one domain, cut into vertical slices of equal count, each slice
# run down its west half and back up its east half, so chains start and end at the pins
proc chain_order {flops count band} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set per_chain [expr {([llength $located] + $count - 1) / $count}]
  set band [expr {round($band * 1000)}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set slice [lrange $located [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set half [expr {[llength $slice] / 2}]
    set west [lrange $slice 0 [expr {$half - 1}]]
    set east [lrange $slice $half end]
    set order {}
    foreach {part downward} [list $west 1 $east 0] {
      set rows [dict create]
      foreach item $part {
        dict lappend rows [expr {[lindex $item 2] / $band}] $item
      }
      set keys [lsort -integer [dict keys $rows]]
      if {$downward} {
        set keys [lreverse $keys]
      }
      set eastward 1
      foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} {
          set row [lreverse $row]
        }
        foreach item $row {
          lappend order [lindex $item 0]
        }
        set eastward [expr {!$eastward}]
      }
    }
    lappend chains $order
  }
  return $chains
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

# the end of a chain: the port itself when a tie drives it, else the free input of its scan gate
proc chain_end {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return [list port $bterm $driver]
    }
    foreach input [$driver getITerms] {
      if {![$input isInputSignal]} continue
      set source [$input getNet]
      if {$source eq "NULL"} continue
      foreach tie [$source getITerms] {
        if {[$tie isOutputSignal] && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
          return [list gate $input [$tie getInst]]
        }
      }
    }
    error "scan output $port is driven by [$driver getName] ($master), with no tied input for the chain"
  }
  error "scan output $port has no driver"
}

proc drop_if_unused {tie} {
  set net [[$tie findITerm [lindex $::tie_low 1]] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $tie
    return
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# a port that meets a flop straight gets a buffer of its own beside the pin, as every other port has
proc buffer_port_net {bterm net loads} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "${name}_buffer"]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
}

proc stitch_chains {report_file} {
  set block [ord::get_db_block]
  set by_domain [dict create]
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property ne "NULL"} {
      dict lappend by_domain [$property getValue] $inst
    }
  }
  set report [open $report_file w]
  dict for {domain indices} $::scan_domains {
    if {![dict exists $by_domain $domain]} {
      error "no scan flops on $domain"
    }
    set chains [chain_order [dict get $by_domain $domain] [llength $indices] $::scan_band]
    foreach index $indices order $chains {
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
      }
      lassign [chain_end "scan_out\[$index\]"] kind target tie
      $target disconnect
      $target connect $previous
      drop_if_unused $tie
      if {$kind eq "port"} {
        buffer_port_net $target $previous {}
      }
      set first [[$block findBTerm "scan_in\[$index\]"] getNet]
      set flops {}
      foreach iterm [$first getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend flops $iterm
        }
      }
      if {[llength $flops]} {
        buffer_port_net [$block findBTerm "scan_in\[$index\]"] $first $flops
      }
      puts $report "chain $index domain $domain flops [llength $order] from [[lindex $order 0] getName] to [[lindex $order end] getName]"
      if {[llength $order] > $::scan_max_length} {
        close $report
        error "chain $index has [llength $order] flops, over $::scan_max_length"
      }
    }
  }
  close $report
}
