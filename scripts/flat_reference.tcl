# The top's own sign-off sees the lanes and the memories as blocks, so its port budgets count from
# the mean clock arrival at the top's registers. Flat, the lanes' registers would move that
# reference by the lanes' internal latency, so they and the memories are left out here too.
rename ::clock_arrival::latencies ::clock_arrival::all_latencies

proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::all_latencies $skip] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      if {[string match RM_IHPSG13* [[[$pin instance] cell] name]]} continue
      if {[lsearch -exact $::flat_lane_names [lindex [split $name /] 0]] >= 0} continue
      dict set found $clock $pin $corners
    }
  }
  return $found
}
