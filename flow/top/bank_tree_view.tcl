source flow/load.tcl

# The routed bank on its extracted wires, timed as its views are written
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# CLOCK TREE PATH ARCS OF THE VIEW
# The view gives the clock pin a min and a max clock tree path arc, each a rise and a fall table over the
# slew at the pin. The max arc is the latest arrival at the bank's registers and macros, the min arc the
# earliest.
set file [open $::env(BLOCK_VIEW)]
set view [read $file]
close $file
set arcs {}
set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(\w+\) \{\s*values\("([^"]*)"\);}
foreach {match side template rise fall} [regexp -all -inline $pattern $view] {
  dict set arcs $side [list [split $rise ,] [split $fall ,]]
}
if {[dict size $arcs] != 2} {
  error "$::env(BLOCK_VIEW): [dict size $arcs] clock tree path arcs found, not 2"
}
set pattern {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\);}
if {![regexp [string map [list TEMPLATE $template] $pattern] $view - slews]} {
  error "$::env(BLOCK_VIEW): no slew index in $template"
}
set slews [split $slews ,]

# MEAN ARRIVAL BY SLEW
# The view's arcs carry no derate, and the fall table counts from the falling edge. For every slew of the
# index the bank's register and macro clock pins are timed again, and the extremes must give back the view's arcs, or the
# copy would mix two timings.
unset_timing_derate
set fall_edge [expr {[get_property [get_clocks clk] period] / 2.0}]
set sinks [all_registers -clock_pins -clock clk]
set copies {}
set worst 0.0
for {set index 0} {$index < [llength $slews]} {incr index} {
  set_input_transition [lindex $slews $index] [get_ports clk]
  foreach side {max min} {
    foreach edge {rise fall} column {0 1} {
      set edge_time [expr {$edge eq "rise" ? 0.0 : $fall_edge}]
      set arrivals [lmap pin $sinks {expr {[get_property $pin arrival_${side}_$edge] - $edge_time}}]
      set sorted [lsort -real $arrivals]
      set extreme [expr {$side eq "max" ? [lindex $sorted end] : [lindex $sorted 0]}]
      set given [lindex [dict get $arcs $side] $column $index]
      set worst [expr {max($worst, abs($extreme - $given))}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict lappend copies $side,$edge [format %.2f $mean]
    }
  }
}
puts [format "bank clock pins: %d, view arcs given back within %.2f ps" [llength $sinks] $worst]
if {$worst > 0.5} {
  error "the bank's timing here misses its view's clock tree path arcs by [format %.2f $worst] ps"
}
foreach side {max min} {
  puts [format "%s clock tree path: view %s, mean %s (rise, by slew)" $side \
    [join [lindex [dict get $arcs $side] 0] ,] [join [dict get $copies $side,rise] ,]]
}

# TREE VIEW
# The copy differs from the view in its library name and in the two arcs alone
set library [file rootname [file tail $::env(OUTPUT_LIB)]]
if {[regsub {library \((\w+)\)} $view "library ($library)" view] != 1} {
  error "$::env(BLOCK_VIEW): no library line"
}
set pattern {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(\w+\) \{\s*values\(")[^"]*("\);)}
foreach side {max min} {
  set rise [join [dict get $copies $side,rise] ,]
  set fall [join [dict get $copies $side,fall] ,]
  set replaced [regsub [string map [list SIDE $side] $pattern] $view "\\1$rise\\2$fall\\3" view]
  if {$replaced != 1} {
    error "$::env(BLOCK_VIEW): $side clock tree path arc not replaced"
  }
}
set file [open $::env(OUTPUT_LIB) w]
puts -nonewline $file $view
close $file
