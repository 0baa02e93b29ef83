# PORTS OF THE PIN TABLE
set channel [open $::env(PIN_TABLE)]
gets $channel
set ports {}
while {[gets $channel line] >= 0} {
  lappend ports [lindex [split $line ,] 0]
}
close $channel

# THE ABSTRACT READS AND HOLDS THE PORTS
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  puts "FAIL $::env(ABSTRACT): no macro $::env(DESIGN)"
  puts "CHECK FAIL"
  exit 1
}
set signals {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    lappend signals [$term getName]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "%s: %.3f x %.3f um, %d signal pins, supplies %s" [file tail $::env(ABSTRACT)] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength $signals] [lsort $supplies]]
if {[lsort $signals] ne [lsort $ports] || [lsort $supplies] ne {VDD VSS}} {
  puts "FAIL the abstract's pins differ from the pin table's [llength $ports] ports, or its supplies from VDD and VSS"
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
