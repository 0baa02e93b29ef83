# PORT REFERENCE REGISTERS
# Sign-off reads each corner in a session of its own, and the helper then refers every port budget to the
# register whose clock arrives nearest that corner's mean. The layout loads the slow and fast corners
# together, where the helper takes one register for both, and that register's arrival can lie several ps off
# either corner's mean (6.5 ps early at the fast corner on the ECO top). With more than one corner loaded,
# late budgets therefore refer to the slow corner's own register and early budgets to the fast corner's, the
# two that sign-off picks. With one corner, or before the tree, the helper's choice stands as it is.
proc port_reference {clock side} {
  if {$side ni {max min}} {
    error "port_reference: side is max or min, not $side"
  }
  if {[info commands ::clock_arrival::sinks] eq ""} {
    return [at_mean_arrival $clock]
  }
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] < 2} {
    return [at_mean_arrival $clock]
  }

  # The slow corner has the latest mean arrival and the fast one the earliest
  set chosen {}
  dict for {corner pins} $found {
    set mean [::clock_arrival::mean $pins]
    if {$chosen eq "" || ($side eq "max" && $mean > [lindex $chosen 1]) || ($side eq "min" && $mean < [lindex $chosen 1])} {
      set chosen [list $corner $mean]
    }
  }
  lassign $chosen corner mean
  set ranked {}
  dict for {pin time} [dict get $found $corner] {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}
