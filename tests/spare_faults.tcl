read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GATE INPUT OFF THE TIE NET
# The database refuses to edit the dont_touch gate and tie net, so the mark is lifted for the edit and set again
set gate [$block findInst spare_map_0_nand0]
set tie_net [$block findNet spare_map_0_tie]
$gate setDoNotTouch 0
$tie_net setDoNotTouch 0
set input [$gate findITerm B]
$input disconnect
$input connect [odb::dbNet_create $block fault_floating]
$gate setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "planted: spare_map_0_nand0/B moved from spare_map_0_tie to fault_floating"

# GROUP INTO A CHANNEL
# The ROB's third group goes into the horizontal channel between the banks, 5 um east of its west end, where
# it stays within reach of the ROB's registers and clear of the trunk stops
set bank0 [[$block findInst u_bank0] getBBox]
set bank2 [[$block findInst u_bank2] getBBox]
set target_x [expr {[$bank0 xMin] + round(5.0 * $dbu)}]
set target_y [expr {([$bank0 yMax] + [$bank2 yMin]) / 2}]
set members {}
foreach inst [$block getInsts] {
  if {[string match spare_rob_2_* [$inst getName]]} { lappend members $inst }
}
set xs {}
set ys {}
foreach inst $members {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# The shift keeps the sites and the row pairs, so every cell keeps its row orientation
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pair [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set shift_x [expr {round(double($target_x - $centre_x) / $site) * $site}]
set shift_y [expr {round(double($target_y - $centre_y) / $row_pair) * $row_pair}]
foreach inst $members {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  $inst setPlacementStatus $status
}
puts [format "planted: spare_rob_2 (%d cells) moved by (%.3f, %.3f) um to (%.2f, %.2f) um" [llength $members] \
  [expr {$shift_x / double($dbu)}] [expr {$shift_y / double($dbu)}] \
  [expr {($centre_x + $shift_x) / double($dbu)}] [expr {($centre_y + $shift_y) / double($dbu)}]]

# FLOP CLOCK BEHIND A CLOCK GATE
# Enable and test enable stay open, since only the gate's place in the clock path matters here
set flop [$block findInst spare_apb_1_dff0]
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
set clock_gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] fault_clock_gate]
lassign [$flop getLocation] x y
$clock_gate setLocation [expr {[[$flop getBBox] xMax]}] $y
$clock_gate setPlacementStatus PLACED
set gated [odb::dbNet_create $block fault_gated_clock]
[$clock_gate findITerm CLK] connect $clock_net
[$clock_gate findITerm GCLK] connect $gated
$clock_pin disconnect
$clock_pin connect $gated
puts "planted: spare_apb_1_dff0/CLK moved from [$clock_net getName] to fault_gated_clock behind fault_clock_gate (ICGx1_ASAP7_75t_R)"

write_db $::env(OUTPUT_DB)

# CHECK
# The floorplan check runs on the planted database as a process of its own, as CI runs it. It must fail
# exactly these three verdicts, each naming its planted item, and pass every other.
set expected {
  "spare gates"     spare_map_0_nand0/B
  "spare keep-outs" spare_rob_2
  "spare flops"     spare_apb_1_dff0/CLK
}
set ::env(INPUT_DB) $::env(OUTPUT_DB)
catch {exec [info nameofexecutable] -no_splash -exit flow/check_floorplan.tcl 2>@1} output
set failed {}
set problems {}
set verdicts 0
foreach line [split $output \n] {
  set result [string range $line 0 4]
  if {$result ni {"PASS " "FAIL "}} { continue }
  incr verdicts
  set name [string trim [string range $line 6 27]]
  set detail [string range $line 29 end]
  if {$result eq "FAIL "} {
    puts $line
    lappend failed $name
    if {![dict exists $expected $name]} {
      lappend problems "unexpected FAIL $name"
    } elseif {[string first [dict get $expected $name] $detail] < 0} {
      lappend problems "$name does not name [dict get $expected $name]"
    }
  }
}
if {!$verdicts} { lappend problems "no verdicts from the check: [lindex [split [string trim $output] \n] end]" }
dict for {name item} $expected {
  if {$name ni $failed} { lappend problems "$name passed" }
}
if {[llength $problems]} {
  puts "spare faults: FAIL, [join $problems {; }]"
  exit 1
}
puts "spare faults: the check fails on exactly the [dict size $expected] planted faults"
