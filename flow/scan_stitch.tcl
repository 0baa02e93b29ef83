source flow/scan_chains.tcl

# STITCH
# Each flop drives the next from QN, since SDFH has no Q, so a chain of n flops returns its pattern inverted
# n times. The order of every chain is written out for the shift test, a flop a line: chain, clock, position
# from scan_in and instance name.
set longest 0
set leftovers {}
set order [open $::env(SCAN_ORDER) w]
dict for {clock flops} $domains {
  if {![dict exists $chains_of $clock]} {
    error "scan stitch: no chains given for clock $clock"
  }
  set chains [dict get $chains_of $clock]
  dict for {chain members} [split_chains $clock [serpentine $flops] $chains] {
    set longest [expr {max($longest, [llength $members])}]

    set scan_in [scan_port "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # The RTL ties the scan outputs low: that tie is left without loads and goes below
    set scan_out [scan_port "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      lappend leftovers [$old getName]
    }
    $scan_out connect $net
    set position 0
    foreach flop $members {
      puts $order "$chain $clock $position [$flop getName]"
      incr position
    }
    puts [format "scan stitch: chain %d (%s) %d flops" $chain $clock [llength $members]]
  }
}

close $order

# Tie cells and buffers that drove only the old scan outputs are removed, with their nets
set removed 0
while {[llength $leftovers]} {
  set net [$block findNet [lindex $leftovers 0]]
  set leftovers [lrange $leftovers 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend leftovers [$input getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan stitch: longest chain $longest flops, $removed tie and buffer cells removed"
