# PORTS OF THE PIN TABLE
set channel [open $::env(PIN_TABLE)]
gets $channel
set ports {}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name direction
  dict set ports $name $direction
}
close $channel

# EACH VIEW PARSES AND HOLDS THE PORTS
set failures 0
foreach view $::env(VIEWS) {
  set library [file rootname [file tail $view]]
  read_liberty $view
  if {[get_lib_cells -quiet $library/$::env(DESIGN)] eq ""} {
    puts "FAIL $view: no cell $::env(DESIGN) in library $library"
    incr failures
    continue
  }
  set found {}
  foreach pin [get_lib_pins $library/$::env(DESIGN)/*] {
    if {[$pin is_bus]} continue
    dict set found [get_name $pin] [get_property $pin direction]
  }
  if {$found ne "" && [lsort -stride 2 -index 0 $found] eq [lsort -stride 2 -index 0 $ports]} {
    puts "$library: [dict size $found] ports as in the pin table"
  } else {
    puts "FAIL $library: [dict size $found] ports, which differ from the pin table's [dict size $ports] in name or direction"
    incr failures
  }
}
if {$failures} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
