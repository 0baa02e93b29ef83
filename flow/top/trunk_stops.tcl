# BANK CLOCK TRUNK STOPS
# The four bank clock pins meet at the centre of the array. The trunk brings the clock there from the pin at
# the south-west corner: up the map channel to the height of the array's centre, over the west column's macros
# and along the horizontal bank channel. trunk_stops returns the trunk's length in microns and the places of
# its buffers, at even steps from next to the pin to the centre; a step that falls on a macro moves east past
# it. The tree stage builds the trunk on these stops, and the spare cells keep clear of them.
proc trunk_stops {block trunk_stages} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
  lassign [dict get $boxes u_map0.u_ram] - - map0_east -
  lassign [dict get $boxes u_map1.u_ram] map1_west - - -
  set centre_x 0.0
  set centre_y 0.0
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    lassign [[[$block findInst $bank] findITerm clk] getAvgXY] found x y
    set centre_x [expr {$centre_x + $x / double($dbu) / 4}]
    set centre_y [expr {$centre_y + $y / double($dbu) / 4}]
  }
  set port_box [[$block findBTerm clk] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set map_channel_x [expr {($map0_east + $map1_west) / 2}]
  set path [list $port_x 0.0 $map_channel_x 4.0 $map_channel_x $centre_y $centre_x $centre_y]

  set length_all 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length_all [expr {$length_all + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set stops {}
  for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set distance [expr {5.0 + $stage * ($length_all - 5.0) / ($trunk_stages - 1)}]
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $length} break
      set distance [expr {$distance - $length}]
    }
    set x [expr {$x0 + ($x1 - $x0) * $distance / $length}]
    set y [expr {$y0 + ($y1 - $y0) * $distance / $length}]
    dict for {name box} $boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} { set x [expr {$right + 2.0}] }
    }
    lappend stops [list $x $y]
  }
  return [list $length_all $stops $centre_x $centre_y]
}
