read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# EDGE AND POSITION OF EACH SIGNAL PORT
# The centre of the port's first pin shape. A shape that touches no edge of the die is put on the nearest one.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "port $name has no pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]

  # Clockwise around the outline, each edge counted from its own start
  switch $edge {
    west { set along $y }
    north { set along $x }
    east { set along [expr {-$y}] }
    south { set along [expr {-$x}] }
  }
  lappend rows [list $name [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $x $y $along]
}

# TABLE
# Edges in the clockwise order west, north, east, south, then the ports along each edge
set channel [open $::env(OUTPUT_CSV) w]
puts $channel "port,direction,edge,layer,x_um,y_um,order"
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -integer -index 6 [lsort -dictionary -index 0 [lsearch -all -inline -exact -index 2 $rows $edge]]] {
    lassign $row name direction - layer x y
    puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [incr order]]
  }
}
close $channel
puts "pin table: [llength $rows] signal ports"
