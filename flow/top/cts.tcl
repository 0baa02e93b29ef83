# BANK VIEWS FOR THE TREE
# The tree builder balances the top's registers to the insertion delay in the bank's view, which is the latest
# arrival at the bank's registers. For the tree the stage loads copies whose clock tree path arcs carry the
# mean arrival instead (flow/top/bank_tree_view.tcl), and it reads the true views again once the tree stands.
# The copies differ from them in these arcs alone. The timer takes pins and functions from the first library
# that it reads and delays from the last.
set true_views {}
foreach copy $::env(TREE_BLOCK_LIBS) {
  set true_name [string map {_tree.lib .lib} [file tail $copy]]
  foreach variable {LIB_FILES FAST_LIB_FILES} corner {slow fast} {
    set index [lsearch -glob $::env($variable) */$true_name]
    if {$index >= 0} {
      dict set true_views $corner [lindex $::env($variable) $index]
      set ::env($variable) [lreplace $::env($variable) $index $index $copy]
    }
  }
}
if {[dict size $true_views] != 2} {
  error "tree views $::env(TREE_BLOCK_LIBS) replace [dict size $true_views] of the two corners' bank views"
}
source flow/load_corners.tcl
source flow/top/constraints.tcl
source flow/summary.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
}

proc pin_um {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vds_bank"} { lappend banks $inst }
}
lassign [box_um [$block findInst u_bank2]] - - - north_bank_top

# DRAIN ROWS
# A drain row leaves its bank's pin on the horizontal channel, climbs over a northern bank on M7 and runs
# along the north band to its column register. The bank's BUFx2 port driver cannot carry the 134 to 148 um
# over the bank within the slew limit, so each row gets a BUFx4 in the channel next to its pin, which drives
# the part over the bank, and another where the row enters the band, straight above the pin. Both nets up to
# the band stay closed to the repairs, because no cell may stand over the bank. The part in the band is open
# to them, so that the rows can also be padded for hold there, where the bank's fast view launches early.
# The pins of a bank lie about a cell width apart, so a bank's channel repeaters take four rows in turn on
# its side of the channel; in one row legalisation pushed some of them 30 um away from their pins.
lassign [box_um [$block findInst u_bank0]] - - - south_bank_top
lassign [box_um [$block findInst u_bank2]] - north_bank_bottom - -
set band_y [expr {$north_bank_top + 2.0}]
set channel_y [expr {($south_bank_top + $north_bank_bottom) / 2}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set repeaters 0
foreach pin [get_pins {u_bank*/drn_data[*] u_bank*/drn_valid u_bank*/drn_last}] {
  lassign [pin_um [$block findITerm [get_full_name $pin]]] driver_x driver_y
  set name [string map {/ _ [ _ ] {}} [get_full_name $pin]]
  set turn [expr {($repeaters / 2) % 4}]
  if {$driver_y < $channel_y} {
    set near_y [expr {$south_bank_top + 2.0 + $turn * $row_height}]
  } else {
    set near_y [expr {$north_bank_bottom - 2.0 - $turn * $row_height}]
  }
  foreach {stage y} [list band $band_y channel $near_y] {
    set net [get_nets -of_objects $pin]
    unset_dont_touch $net
    insert_buffer -net [get_full_name $net] -buffer_cell BUFx4_ASAP7_75t_L -location [list $driver_x $y] \
      -buffer_name drain_${stage}_$name -net_name drain_row_$name
    incr repeaters
  }
  set_dont_touch [get_nets -of_objects $pin]
  set channel [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $channel -filter "direction == output"]]
}
puts "drain rows: $repeaters repeaters, in the channel and at y $band_y um"

# BANK CLOCK TRUNK
# The four bank clock pins meet at the centre of the array. A trunk of buffers brings the clock there from
# the pin at the south-west corner, on the stops of flow/top/trunk_stops.tcl. Its last buffer stands at the
# centre and drives the four pins alone. The tree builder then takes the trunk as a buffer with the banks'
# insertion delay behind it, and delays the top's own registers and macros to match.
source flow/top/trunk_stops.tcl
set trunk_stages 4
lassign [trunk_stops $block $trunk_stages] trunk_length stops centre_x centre_y

# Each trunk buffer is set on a legal site at its stop and marked FIRM, so that legalisation moves the
# logic round it. Left PLACED, the crowd of drain repeaters and channel logic pushed the third buffer 37 um
# and the last one 22 um off their stops, which lengthened the wire between them to 180 um and put the bank
# pins 40 ps later. The site is the nearest one, in the stop's row or the rows next to it, that no fixed cell,
# tap or macro halo covers.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend fixed_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc site_is_free {x1 y1 x2 y2} {
  foreach box $::fixed_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
  }
  return 1
}

proc place_firm {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set want_x [expr {round($x * $::dbu - $width / 2.0)}]
  set want_y [expr {round($y * $::dbu - $height / 2.0)}]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $want_y) > 4 * $height} continue
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    set centre [expr {$origin + round(double($want_x - $origin) / $site_width) * $site_width}]
    for {set step 0} {$step <= 200} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$centre + $sign * $step * $site_width}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set cost [expr {abs($left - $want_x) + abs([$box yMin] - $want_y)}]
        if {$best ne "" && $cost >= [lindex $best 0]} continue
        if {[site_is_free $left [$box yMin] [expr {$left + $width}] [expr {[$box yMin] + $height}]]} {
          set best [list $cost $left [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  if {$best eq ""} { error "no free site for [$inst getName] near ($x, $y)" }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend ::fixed_boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
  return [expr {$cost / double($::dbu)}]
}

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set driven [$block findNet clk]
set trunk_cells {}
set stage 0
foreach stop $stops {
  incr stage
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_trunk_$stage]
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block clknet_trunk_$stage]
  $driven setSigType CLOCK
  [$buffer findITerm Y] connect $driven
  set off [place_firm $buffer {*}$stop]
  puts [format "trunk buffer %d at (%.1f, %.1f), %.2f um off its stop" $stage {*}[lmap v [$buffer getLocation] {expr {$v / double($dbu)}}] $off]
  lappend trunk_cells $buffer
}
foreach bank $banks {
  set pin [$bank findITerm clk]
  $pin disconnect
  $pin connect $driven
}
puts [format "bank clock trunk: %.0f um, %d buffers, the last at (%.1f, %.1f)" \
  $trunk_length $trunk_stages $centre_x $centre_y]

# CLOCK ROOT
# The root buffer stands beside the clock pin, in the row of the trunk's first buffer, and drives the trunk
# and the top's own tree. The tree builder would add a root of its own among the cells that it drives, 36 um
# up the west edge in one layout. With the port's net closed to it, the builder builds from this buffer.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_net [$block findNet clk]
set root [odb::dbInst_create $block $trunk_master clkbuf_root]
set root_net [odb::dbNet_create $block clknet_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set off [place_firm $root $port_x [lindex $stops 0 1]]
puts [format "clock root at (%.1f, %.1f), %.2f um off its stop" \
  {*}[lmap v [$root getLocation] {expr {$v / double($dbu)}}] $off]

global_connect
detailed_placement
set_dont_touch [concat [lmap cell [linsert $trunk_cells 0 $root] {get_cells [$cell getName]}] \
  [get_nets {clk clknet_trunk_*}]]

# TREE
# LVT buffers only. -max_skew bounds the top's own tree, its routing reserve included. The banks add about
# 40 ps inside.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40

# The builder may still put buffers between the root and the trunk, among the cells that they drive (21 um up
# the west edge in one layout). Their net then runs down to the trunk and back up to the tree. Each of them is
# moved beside the root, so that the trunk and the top's tree part at the corner.
set driver [[[[[$block findInst clkbuf_trunk_1] findITerm A] getNet] getFirstOutput] getInst]
set moved {}
while {[$driver getName] ne [$root getName]} {
  set off [place_firm $driver $port_x [lindex $stops 0 1]]
  puts [format "tree buffer %s moved to (%.1f, %.1f), %.2f um off the root's stop" [$driver getName] \
    {*}[lmap v [$driver getLocation] {expr {$v / double($dbu)}}] $off]
  lappend moved [$driver getName]
  set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
}
if {[llength $moved]} {
  detailed_placement
  set_dont_touch [get_cells $moved]
}

# TRUE BANK VIEWS
# Every timing from here on reads the bank's true views. The stage stops where a corner still describes the
# bank by its tree copy.
dict for {corner view} $true_views {
  read_liberty -corner $corner $view
  set file [open $view]
  set found [regexp {library \((\w+)\)} [read $file 200] - library]
  close $file
  if {!$found} {
    error "$view: no library line"
  }
  with_output_to_variable lib_cell { report_lib_cell vds_bank -corner $corner }
  if {![regexp -line "^Library $library\$" $lib_cell]} {
    error "the $corner corner does not describe vds_bank by $library"
  }
}

# SCAN ORDER BY LEAF
source flow/scan_order.tcl

# CONSTRAINTS BEHIND THE TREE
# The inputs timed on clk keep 15 ps of hold in hand (flow/top/constraints.tcl)
set ::clock_tree_built 1
read_constraints 15

# REPAIR
# Hold is repaired at both corners without a margin of the flow's own, since the constraints' 10 ps of hold
# uncertainty stand for it and a margin on this deep tree costs thousands of buffers. Most of them go on the
# scan chains, more than the default cap allows.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 0 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_summary cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}

write_db $::env(OUTPUT_DB)
