foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

set changed {}
set list [open $::env(METAL_CHANGES)]
foreach line [split [read $list] "\n"] {
  if {[lindex $line 0] eq "net"} { lappend changed [lindex $line 1] }
}
close $list
if {![llength $changed]} {
  error "$::env(METAL_CHANGES) lists no changed net"
}

# HELD NETS
# The router moves neighbours to make way, so every other net becomes special, its wires turned into special
# shapes of the same layers and sizes. Routing then sees them as fixed metal and routes the changed nets alone.
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net getName] in $changed || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal route: $held nets held with $shapes shapes, [llength $changed] nets to route"

# ROUTE
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -critical_nets_percentage 0
detailed_route -output_drc $::env(OUTPUT_DRC) -verbose 1

write_def $::env(OUTPUT_DEF)
