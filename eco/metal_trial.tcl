read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set revision [expr {$::env(METAL_REVISION)}]
set folder [file dirname $::env(OUTPUT_DEF)]

# REVISION TIES
# Each bit's readers are the loads of its tie cell's net, as the base wired them
set ties {}
for {set bit 0} {$bit < 8} {incr bit} {
  set inst [$block findInst u_apb.u_revision_id.u_bit$bit]
  if {$inst eq "NULL"} {
    error "tie cell u_apb.u_revision_id.u_bit$bit is missing, so bit $bit has no wire of its own to move"
  }
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} {
    set value 1
  } elseif {[string match TIELO* $master]} {
    set value 0
  } else {
    error "u_apb.u_revision_id.u_bit$bit is a $master"
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  set readers [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {![llength $readers]} {
    error "tie cell u_apb.u_revision_id.u_bit$bit drives nothing"
  }
  lassign [$inst getLocation] x y
  dict set ties $bit [dict create inst $inst value $value net $net readers $readers x $x y $y]
}

# TARGETS
# A bit whose tie is of the wrong kind moves to a tie of the right kind. Ties freed by other moved bits come
# first, so that every tie keeps a load, and the nearest of them is taken.
set moved [lmap bit [dict keys $ties] {expr {[dict get $ties $bit value] == (($revision >> $bit) & 1) ? [continue] : $bit}}]
set changed_nets {}
set moves {}
foreach bit $moved {
  set wanted [expr {($revision >> $bit) & 1}]
  set readers [dict get $ties $bit readers]
  lassign [[[lindex $readers 0] getInst] getLocation] reader_x reader_y
  set best ""
  dict for {other tie} $ties {
    if {[dict get $tie value] != $wanted} continue
    set rank [expr {abs([dict get $tie x] - $reader_x) + abs([dict get $tie y] - $reader_y) + ($other in $moved ? 0 : 1e12)}]
    if {$best eq "" || $rank < $best_rank} {
      set best $other
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    error "no revision tie gives $wanted for bit $bit"
  }
  lappend moves [list $bit $best $readers]
  foreach net [list [dict get $ties $bit net] [dict get $ties $best net]] {
    if {$net ni $changed_nets} { lappend changed_nets $net }
  }
}

# REWIRE
# Every move is taken from the base's wiring, so two bits can swap ties. The revision nets are dont_touch
# against repair, which also bars the edit, so the mark is lifted for the move and set again after it.
foreach net $changed_nets {
  dict set touch [$net getName] [$net isDoNotTouch]
  $net setDoNotTouch 0
}
set report [open $folder/metal_changes.txt w]
foreach move $moves {
  lassign $move bit target readers
  set net [dict get $ties $target net]
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $net
    puts $report "moved bit $bit [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[dict get $ties $bit net] getName] [$net getName]"
  }
  puts "bit $bit: [llength $readers] readers from u_bit$bit to u_bit$target ([$net getName])"
}
foreach net $changed_nets {
  $net setDoNotTouch [dict get $touch [$net getName]]
}

# OLD WIRES
# The changed nets lose their wires here, and the router gives them new ones in a session of their own
set length 0
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {$length + [$wire getLength]}]
    odb::dbWire_destroy $wire
  }
  puts $report "net [$net getName]"
}
close $report
puts [format "metal: %d bits moved, %d nets changed, %.3f um of wire removed" [llength $moved] [llength $changed_nets] \
  [expr {$length / double([$block getDbUnitsPerMicron])}]]

write_def $::env(OUTPUT_DEF)
