source [file join [file dirname [info script]] load_flat.tcl]

# CLOCKS
# The committed functional constraints give the clock, the port's driver and the derates. Insertion and skew
# do not depend on the period, so this one run serves both grades.
set ::clock_tree_built 1
read_sdc constraints/clk_900mhz.sdc
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# SINKS
# Every flop and macro clock pin on clk, at every level. All of them must take the rising edge, so that
# the late rising arrival is the insertion delay of each. A register that no clock reaches fails.
set sinks [all_registers -clock_pins -clock clk]
set rising [all_registers -clock_pins -rise_clock clk]
if {![llength $sinks] || [llength $rising] != [llength $sinks]} {
  puts "[llength $sinks] clock pins on clk, of which [llength $rising] on the rising edge"
  puts "CHECK FAIL"
  exit 1
}
set clocked [llength $sinks]
foreach clock [all_clocks] {
  if {[get_name $clock] ne "clk"} {
    incr clocked [llength [all_registers -clock_pins -clock $clock]]
  }
}
set registers [llength [all_registers -clock_pins]]
if {$registers != $clocked} {
  puts "[expr {$registers - $clocked}] of $registers register clock pins have no clock"
  puts "CHECK FAIL"
  exit 1
}

# ARRIVALS
set latest ""
set earliest ""
set macros 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    puts "[get_full_name $pin] has no clock arrival"
    puts "CHECK FAIL"
    exit 1
  }
  if {[get_property [$pin instance] is_memory]} {
    incr macros
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
set skew [expr {$latest - $earliest}]
puts [format "latest %.1f ps at %s" $latest $latest_pin]
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]

# FIGURES
# The bank alone is timed from its own clock pin, so its figures leave out the top's trunk
puts "FIGURE clock_sinks [llength $sinks]"
puts "FIGURE clock_macro_pins $macros"
puts [format "FIGURE clock_insertion_max_ps %.1f" $latest]
puts [format "FIGURE clock_insertion_min_ps %.1f" $earliest]
puts [format "FIGURE clock_skew_ps %.1f" $skew]
if {$latest <= 590.0 && $skew <= 100.0} {
  puts "CHECK PASS"
} else {
  puts "CHECK FAIL"
  exit 1
}
