set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/top/constraints.tcl
source flow/summary.tcl
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set folder [file dirname $::env(OUTPUT_DB)]
file mkdir $folder/reports

# BASE PARASITICS
# Repairs start from the base's extraction, so the first timing is the signed-off one
read_spef -corner slow $::env(BASE_SPEF)
read_spef -corner fast $::env(BASE_SPEF)
read_constraints
stage_summary eco_base

# FROZEN ITEMS
# The banks, every cell on a clock net, driver or sink, and the clock nets themselves are closed to the
# repairs. The trunk buffers, the clock gates and the registers are found by the same query.
remove_fillers
set frozen_cells {}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    lappend frozen_cells [[$iterm getInst] getName]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} { lappend frozen_cells [$inst getName] }
}
set frozen_cells [lsort -unique $frozen_cells]
set_dont_touch [get_cells $frozen_cells]
set_dont_touch [get_nets $clock_nets]
puts "frozen: [llength $frozen_cells] cells, [llength $clock_nets] clock nets"

# BASE STATE
# Cells, places and connections before the edits, for the change list and for the wires to be routed again
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

set base_cells [layout_state]
set base_nets [net_pins]
global_route -start_incremental

# FEATURE PINS ON THE EAST EDGE
# The pins keep the order in which they meet the die's edge walking clockwise: the westmost on the north edge
# becomes the northmost on the east edge. They alternate between M4 and M6, and each layer's pins stand four
# M4 or three M6 tracks apart. The two grids share no half pitch, so the M6 pins take the track nearest to
# halfway between two M4 pins.
set feature_ports {}
foreach bterm [$block getBTerms] {
  if {![string match m_feat_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend feature_ports [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set feature_ports [lsort -integer -index 1 $feature_ports]

foreach name {M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid eq "NULL" || [$grid getNumGridPatternsY] != 1} {
    error "$name has no single pattern of horizontal tracks"
  }
  lassign [$grid getGridPatternY 0] origin($name) - step($name)
}
set pitch [expr {4 * $step(M4)}]
if {$pitch != 3 * $step(M6)} {
  error "four M4 tracks ($pitch) differ from three M6 tracks ([expr {3 * $step(M6)}])"
}

# The first M4 track, counted down from the top of the span, whose M6 partner lies nearest to half a pitch
set span_low [expr {round(284.0 * $dbu)}]
set span_high [expr {round(314.0 * $dbu)}]
set length [expr {([llength $feature_ports] - 1) * $pitch / 2}]
set top [expr {($span_low + $span_high + $length) / 2}]
set top [expr {$top - ($top - $origin(M4)) % $step(M4)}]
set best {}
for {set track 0} {$track < 4} {incr track} {
  set m4_y [expr {$top - $track * $step(M4)}]
  set halfway [expr {$m4_y - $pitch / 2}]
  set below [expr {$halfway - ($halfway - $origin(M6)) % $step(M6)}]
  foreach m6_y [list $below [expr {$below + $step(M6)}]] {
    set miss [expr {abs($m6_y - $halfway)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $m4_y $m6_y] }
  }
}
lassign $best - first(M4) first(M6)

set east_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
set moved_ports {}
foreach entry $feature_ports {
  set index [llength $moved_ports]
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set y [expr {$first($layer) - ($index / 2) * $pitch}]
  place_pin -pin_name [lindex $entry 0] -layer $layer -location [list $east_x [expr {$y / double($dbu)}]] \
    -force_to_die_boundary
  set box [[$block findBTerm [lindex $entry 0]] getBBox]
  if {([$box yMin] + [$box yMax]) != 2 * $y || [$box xMax] != [[$block getDieArea] xMax]} {
    error "[lindex $entry 0] landed at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]), not on its $layer track at y $y"
  }
  lappend moved_ports [lindex $entry 0]
  set port_layer([lindex $entry 0]) $layer
}
puts [format "feature pins: %d on the east edge, y %.3f to %.3f um, M6 %d nm below each M4 pin, %d nm per layer" \
  [llength $moved_ports] [expr {$first(M4) / double($dbu)}] [expr {($first(M4) - $length) / double($dbu)}] \
  [expr {$first(M4) - $first(M6)}] $pitch]

# HOLD BUFFERS OF THE READY INPUT
# m_feat_tready reaches the output stage's pointer logic through a chain of hold buffers ahead of its first
# gate where the base's hold repair put one, which delays the long paths to the pointer as much as the short
# ones that asked for them. Such a chain is found from the port and taken out but for the port buffer, and hold
# repair then pads only the ends that need it. A base timed against the fast corner's own reference register
# has no chain there.
set port_net [[$block findBTerm m_feat_tready] getNet]
set port_buffers [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
if {[llength $port_buffers] != 1 || ![string match BUF* [[[$block findInst $port_buffers] getMaster] getName]]} {
  error "m_feat_tready drives [llength $port_buffers] cells, not one port buffer"
}
set ready_chain {}
set nets [list [[[$block findInst $port_buffers] findITerm Y] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend ready_chain [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $ready_chain]} {
  remove_buffers $ready_chain
}
puts "m_feat_tready: [llength $ready_chain] buffers behind the port buffer taken out ([join $ready_chain])"

# PORT BUFFERS BESIDE THE NEW PINS
# Each feature port's buffer goes from beside the old pin to the core's east edge at its new pin, so that the
# wire in front of the pin stays short. The legaliser below finds the free sites. The placer keeps every cell
# outside the output stage's group out of its region, which covers the corner, so the buffers join the group.
set core [$block getCoreArea]
set output_stage [$block findGroup output_stage]
if {$output_stage eq "NULL"} {
  error "the base has no output_stage group"
}
set port_cells {}
foreach name $moved_ports {
  set bterm [$block findBTerm $name]
  set iterms [[$bterm getNet] getITerms]
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    error "$name is not joined to one port buffer"
  }
  set box [$bterm getBBox]
  set master [$inst getMaster]
  $inst setLocation [expr {[$core xMax] - [$master getWidth]}] \
    [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
  $inst setPlacementStatus PLACED
  $output_stage addInst $inst
  lappend port_cells [$inst getName]
}
puts "port buffers: [llength $port_cells] moved to the east edge"

# REPAIR SCOPE
# The repairs work only on the nets that m_feat_tready reaches and on those of the moved port buffers, and on
# the cells that drive or load them. Every other net and cell is closed to them, so that the hold margin pads
# or resizes nothing on the paths of the base, whose hold is signed off as it stands.
set cone [get_fanout -flat -from [get_ports m_feat_tready]]
foreach name $port_cells {
  lappend cone {*}[get_pins -of_objects [get_cells $name]]
}
set open [dict create]
foreach net [get_nets -of_objects $cone] {
  dict set open [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    dict set open [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach name [concat $clock_nets $frozen_cells] {
  dict set open $name 1
}
# Cells and nets that the base holds dont_touch already, the spare gates and tie cells with their tie nets,
# stay out of these lists, so that they keep the mark when the lists are released
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { dict set open [$inst getName] 1 }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { dict set open [$net getName] 1 }
}
set closed_nets [lmap net [get_nets *] {expr {[dict exists $open [get_full_name $net]] ? [continue] : $net}}]
set closed_cells [lmap cell [get_cells *] {expr {[dict exists $open [get_full_name $cell]] ? [continue] : $cell}}]
set_dont_touch $closed_nets
set_dont_touch $closed_cells
puts "repair scope: [llength $closed_nets] nets and [llength $closed_cells] cells closed"

# PARASITICS OF MOVED NETS
# Once the pins and their buffers have moved, the timer keeps a stale wire on each of their nets (35 fF on
# m_feat_tready, where the moved pin and buffer stand 2.4 um apart), which hid the feature ready input's hold
# need from the repair. Those nets, and the hold buffers' nets that are gone, are therefore estimated afresh
# from the new placement, and every other net keeps the base's extraction.
set moved_nets {}
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $port_cells]]] {
  set name [get_full_name $net]
  if {$name ni $clock_nets} { lappend moved_nets $name }
}
foreach name [dict keys $base_nets] {
  if {[$block findNet $name] eq "NULL"} { lappend moved_nets $name }
}
set list [open $folder/moved_nets.txt w]
puts $list [join [lsort -unique $moved_nets] \n]
close $list
puts [exec python3 eco/spef_without.py $::env(BASE_SPEF) $folder/moved_nets.txt $folder/base_unmoved.spef]
estimate_parasitics -placement
read_spef -corner slow $folder/base_unmoved.spef
read_spef -corner fast $folder/base_unmoved.spef

# REPAIR
# Limits first, for the wires between the output stage and the moved buffers, then setup at the slow corner
# and hold at both. Hold keeps 10 ps in hand at the fast corner: the changed nets are timed here on the
# repair's estimates, and on the previous base the binding hold end of m_feat_tready read 5.7 ps better here
# than at sign-off's fast corner. The repair is the layout tool's own, named by the make include, because it
# must leave every cell of the base where it stands.
set hold_margin 10
repair_design
source $::env(ECO_REPAIR)
unset_dont_touch $closed_nets
unset_dont_touch $closed_cells

# LEGALISATION OF CHANGED CELLS
# Every cell that kept its master and place is locked while the placer works, and placed again after it. New
# cells that the repair put into the output stage's region join its group, as the port buffers did.
set region [lindex [[$output_stage getRegion] getBoundaries] 0]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  if {$x >= [$region xMin] && $x < [$region xMax] && $y >= [$region yMin] && $y < [$region yMax]} {
    $output_stage addInst $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} continue
  if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGE LIST
# Every cell that the ECO adds, removes, resizes or moves, and every port that it moves. The added cells take
# a prefix first, so that the frozen check and the list name them alike.
set eco_cells [layout_state]
set added {}
set resized {}
set moved {}
foreach name [dict keys $eco_cells] {
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  set before [dict get $base_cells $name]
  set after [dict get $eco_cells $name]
  if {[lindex $before 0] ne [lindex $after 0]} { lappend resized $name }
  if {[lrange $before 1 end] ne [lrange $after 1 end]} { lappend moved $name }
}
set removed [lmap name [dict keys $base_cells] {expr {[dict exists $eco_cells $name] ? [continue] : $name}}]
set added [lmap name $added {
  [$block findInst $name] rename eco_$name
  string cat eco_ $name
}]

set list [open $folder/eco_changes.txt w]
foreach name [lsort $added] {
  puts $list "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $removed] {
  puts $list "removed $name [lindex [dict get $base_cells $name] 0]"
}
foreach name [lsort $resized] {
  puts $list "resized $name [lindex [dict get $base_cells $name] 0] [lindex [dict get $eco_cells $name] 0]"
}
foreach name [lsort $moved] {
  puts $list "moved $name [lindex [dict get $eco_cells $name] 0]"
}
foreach name $moved_ports {
  set box [[$block findBTerm $name] getBBox]
  puts $list "moved_port $name $port_layer($name) [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $list

set changed [lsort -unique [concat $added $removed $resized $moved]]
puts "cells: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved,\
  [llength $changed] in all; [llength $moved_ports] ports moved"
if {[llength $changed] > 1500} {
  error "the ECO changes [llength $changed] cells at the top, over the 1,500 allowed"
}

# WIRES OF CHANGED NETS
# A net whose pins changed or whose cells moved loses its wires and is routed again, as are the moved ports'
set eco_nets [net_pins]
set touched [dict create]
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
dict for {name pins} $eco_nets {
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins} { dict set touched $name 1 }
}
foreach port $moved_ports {
  dict set touched [[[$block findBTerm $port] getNet] getName] 1
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getName] in $clock_nets} {
    error "clock net $name would be routed again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "wires: $rerouted nets to route again"
global_route -end_incremental

# REPORTS
# Changed nets are timed on the repair's estimates and the others on the base's extraction
stage_summary eco_edit
report_checks -path_delay max -through [get_ports m_feat_tready] -corner slow -digits 1
report_checks -path_delay min -through [get_ports m_feat_tready] -corner fast -group_path_count 12 \
  -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}

write_db $::env(OUTPUT_DB)
