# Port budgets count from the register nearest the mean clock arrival, which
# the SDC picks when it is read (at_mean_arrival). Sign-off reads the SDC with
# one corner's extraction loaded. A session that reads the SDC before its
# parasitics picks the reference on clock nets without wires, so here the
# extraction is read first, then the constraints, then the extraction again,
# since a port load that the SDC sets is timed only once the SPEF is read anew.
proc read_constraints_extracted {sdc_file spef} {
  read_corner_spefs $spef
  read_constraints $sdc_file
  read_corner_spefs $spef
  report_port_references
}

# The reference register of each clock and its arrival against the mean at
# each corner. Sign-off, one corner at a time, takes the register nearest that
# corner's mean, so the difference is how far the flow's port budgets stand
# from sign-off's.
proc report_port_references {} {
  foreach clock {core_clk cfg_clk} {
    set means [lindex [::clock_arrival::measure $clock] 2]
    set keys [array names ::clock_arrival::chosen $clock,*]
    if {[llength $keys] != 1} {
      error "expected one reference register for $clock, found [llength $keys]"
    }
    set pin $::clock_arrival::chosen([lindex $keys 0])
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner {slow fast} {
      if {![dict exists $arrivals $clock $corner] || ![dict exists $means $corner]} {
        error "no $corner arrival for the $clock reference [get_full_name $pin]"
      }
      set time [dict get $arrivals $clock $corner]
      set mean [dict get $means $corner]
      puts [format "port reference %s %s at %s: %.3f ns, mean %.3f ns, off %+.3f ns" $clock \
        [get_full_name $pin] $corner [expr {1e9 * $time}] [expr {1e9 * $mean}] [expr {1e9 * ($time - $mean)}]]
    }
  }
}
