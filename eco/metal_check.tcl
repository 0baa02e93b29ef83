foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CHANGED AREA
# The box around every pin and wire of the changed nets, 2 um wider on each side
set changed {}
set list [open $::env(METAL_CHANGES)]
foreach line [split [read $list] "\n"] {
  if {[lindex $line 0] eq "net"} { lappend changed [lindex $line 1] }
}
close $list
set boxes {}
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(INPUT_DEF)"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "changed net $name has no wire"
  }
  $walk begin $wire
  while {[$walk next $shape]} {
    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
set margin [expr {2 * $units}]
set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]]
puts [format "metal check: area %.3f %.3f %.3f %.3f um" {*}[lmap value $area {expr {$value / double($units)}}]]

# DESIGN RULES
drt::check_drc -box $area -output_file $::env(OUTPUT_DRC)

write_verilog $::env(OUTPUT_NETLIST)
write_db $::env(OUTPUT_DB)
