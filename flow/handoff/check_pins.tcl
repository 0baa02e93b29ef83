# PORTS OF THE NETLIST
set failures {}
set ports {}
set channel [open $::env(NETLIST)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[regexp "^module $::env(DESIGN) " $line]} { set inside 1 }
  if {!$inside} continue
  if {[regexp {^\s*endmodule} $line]} break
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} continue
  if {$high eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
close $channel
if {![dict size $ports]} {
  error "no ports of module $::env(DESIGN) in $::env(NETLIST)"
}

# PIN TABLE
set channel [open $::env(PIN_TABLE)]
set header [gets $channel]
if {$header ne "port,direction,edge,layer,x_um,y_um,order"} {
  lappend failures "header is '$header'"
}
set rows {}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name direction edge layer x y order
  if {[dict exists $rows $name]} { lappend failures "$name is listed twice" }
  dict set rows $name [list $direction $edge $layer $x $y $order]
}
close $channel

# SAME PORTS AND DIRECTIONS
dict for {name direction} $ports {
  if {![dict exists $rows $name]} {
    lappend failures "$name is missing from the table"
  } elseif {[lindex [dict get $rows $name] 0] ne $direction} {
    lappend failures "$name is [lindex [dict get $rows $name] 0] in the table and $direction in the netlist"
  }
}
dict for {name row} $rows {
  if {![dict exists $ports $name]} { lappend failures "$name is not a port of the netlist" }
}

# EDGES AND ORDER
# Each port takes the edge of the first pattern that matches it, and the order on each edge runs from 1
# without a gap
set counts {}
dict for {name row} $rows {
  lassign $row direction edge layer x y order
  dict lappend counts $edge $order
  if {![info exists ::env(EDGES)] || $::env(EDGES) eq ""} continue
  set wanted ""
  foreach rule $::env(EDGES) {
    lassign [split $rule =] pattern side
    if {[string match $pattern $name]} { set wanted $side; break }
  }
  if {$wanted eq ""} {
    lappend failures "$name matches no edge rule"
  } elseif {$wanted ne $edge} {
    lappend failures "$name is on the $edge edge, not the $wanted one"
  }
}
dict for {edge orders} $counts {
  set expected {}
  for {set order 1} {$order <= [llength $orders]} {incr order} { lappend expected $order }
  if {[lsort -integer $orders] ne $expected} { lappend failures "the order on the $edge edge has gaps or repeats" }
  puts "$edge: [llength $orders] ports"
}

puts "pin table: [dict size $rows] rows, netlist: [dict size $ports] ports"
foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures] faults in $::env(PIN_TABLE)"
  exit 1
}
puts "CHECK PASS"
