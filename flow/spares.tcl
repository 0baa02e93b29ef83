# SPARE CELL GROUPS
# The level's plan is in flow/spare_plan.tcl, and the level sets spare_keepout (boxes in um).
# A unit's registers, as the first placement left them, are cut along the longer side of their bounding box
# into one slice a group, and each group stands on the free sites nearest to its slice's centre.
#
# Gates and tie cells are fixed and dont_touch. Flops are fixed only, since the scan stitch, the tree builder
# and hold repair in shift must reach their pins; their SI is left for the stitch, which follows.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

source flow/spare_plan.tcl
set spare_plan [dict get $spare_plans [$spare_block getName]]

# OBSTACLES
# Boxes in database units: fixed and locked cells with their halos, blockages, regions and the level's
# keep-outs. Spares are added as they are placed.
set spare_obstacles {}
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend spare_obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$spare_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $spare_keepout {
  lappend spare_obstacles [lmap value $box {expr {round($value * $spare_dbu)}}]
}

proc spare_site_free {x1 y1 x2 y2 near} {
  foreach box $near {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
  }
  return 1
}

# The free site nearest to (x, y) in database units for MASTER, in the rows within 40 rows, and no further than
# 30 um along a row. Returns {left bottom orient}, or an error.
proc spare_site {master x y} {
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {round(30.0 * $::spare_dbu)}]
  set near {}
  foreach box $::spare_obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 < $x - 2 * $reach || $bx1 > $x + 2 * $reach || $by2 < $y - 2 * $reach || $by1 > $y + 2 * $reach} continue
    lappend near $box
  }
  set best ""
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - ($y - $height / 2))}]
    if {$dy > 40 * $height} continue
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set centre [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set cost_here [expr {$dy + $step * $site}]
      if {$best ne "" && $cost_here >= [lindex $best 0]} break
      foreach sign {1 -1} {
        set left [expr {$centre + $sign * $step * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        if {[spare_site_free $left [$box yMin] [expr {$left + $width}] [expr {[$box yMin] + $height}] $near]} {
          set best [list $cost_here $left [$box yMin] [$row getOrient]]
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error [format "spares: no free site for %s within 40 rows and 30 um of (%.2f, %.2f) um" [$master getName] \
      [expr {$x / double($::spare_dbu)}] [expr {$y / double($::spare_dbu)}]]
  }
  return [lrange $best 1 end]
}

proc spare_place {inst x y status} {
  lassign [spare_site [$inst getMaster] $x $y] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus $status
  set master [$inst getMaster]
  lappend ::spare_obstacles [list $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + [$master getHeight]}]]
}

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  return $master
}

# NETS THAT THE FLOPS JOIN
proc spare_port_net {name} {
  set bterm [$::spare_block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spares: port $name has no net" }
  return [$bterm getNet]
}
set spare_scan_enable [spare_port_net scan_en]

# UNITS
set spare_total 0
set spare_groups 0
foreach {unit groups clock patterns} $spare_plan {
  set clock_net [spare_port_net $clock]
  set members {}
  foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend members [list $x $y]
        break
      }
    }
  }
  if {[llength $members] < $groups} {
    error "spares: unit $unit matches [llength $members] registers by {$patterns}, fewer than its $groups groups"
  }
  set xs [lmap point $members {lindex $point 0}]
  set ys [lmap point $members {lindex $point 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set members [lsort -integer -index $axis $members]
  set count [llength $members]

  for {set group 0} {$group < $groups} {incr group} {
    set slice [lrange $members [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $slice {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre_x [expr {round(double($sum_x) / [llength $slice])}]
    set centre_y [expr {round(double($sum_y) / [llength $slice])}]
    set prefix spare_${unit}_$group

    set tie [odb::dbInst_create $spare_block [spare_master $spare_tie_master] ${prefix}_tielo]
    set tie_net [odb::dbNet_create $spare_block ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    spare_place $tie $centre_x $centre_y FIRM
    $tie setDoNotTouch 1
    set cells 1

    foreach {kind master_name number} $spare_contents {
      set master [spare_master $master_name]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $spare_block $master ${prefix}_$kind$index]
        if {$kind eq "dff"} {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $spare_scan_enable
          set qn [odb::dbNet_create $spare_block ${prefix}_${kind}${index}_qn]
          [$inst findITerm QN] connect $qn
          spare_place $inst $centre_x $centre_y FIRM
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
          }
          spare_place $inst $centre_x $centre_y FIRM
          $inst setDoNotTouch 1
        }
        incr cells
      }
    }
    $tie_net setDoNotTouch 1
    lassign [$tie getLocation] tie_x tie_y
    puts [format "spares: %s group %d (%s) at (%.2f, %.2f) um, %d cells, from %d of the unit's %d registers" \
      $unit $group $clock [expr {$tie_x / double($spare_dbu)}] [expr {$tie_y / double($spare_dbu)}] $cells \
      [llength $slice] $count]
    incr spare_total $cells
    incr spare_groups
  }
}
global_connect
puts "spares: $spare_groups groups, $spare_total cells"
