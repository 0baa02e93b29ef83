source flow/scan_chains.tcl

# Chains are stitched in placement order before the tree exists, so neighbours in a chain can hang on leaves
# far apart in the tree, and every shift-mode hold check then pays the derate on the unshared part of the
# clock path. Once the tree is built, each domain's flops are ordered again by leaf: the flops of one leaf
# buffer follow each other, and the leaves follow each other in placement order. Chain ports, chain count and
# domains stay as they are.

# CHAINS AS STITCHED
set old_chains {}
set order [open $::env(SCAN_ORDER) r]
foreach line [split [string trim [read $order]] "\n"] {
  lassign $line chain clock position name
  dict lappend old_chains $chain $name
}
close $order

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc leaf_of {flop} {
  set driver [driver_of [[$flop findITerm CLK] getNet]]
  if {$driver eq ""} {
    error "scan order: the clock of [$flop getName] has no driver"
  }
  return [$driver getInst]
}

proc links_across_leaves {chains} {
  set block [ord::get_db_block]
  set across 0
  set links 0
  dict for {chain names} $chains {
    set previous ""
    foreach name $names {
      set leaf [leaf_of [$block findInst $name]]
      if {$previous ne ""} {
        incr links
        if {$leaf ne $previous} { incr across }
      }
      set previous $leaf
    }
  }
  return [list $across $links]
}

# CHAIN ENDS
# A chain starts on the net at its first flop's SI, behind the port buffer. Its end is the input that leads,
# through the port buffer and any repair buffers, from the last flop's QN to scan_out.
set heads {}
set tails {}
set old_scan_nets {}
dict for {chain names} $old_chains {
  set first [$block findInst [lindex $names 0]]
  dict set heads $chain [[$first findITerm SI] getNet]
  foreach name [lrange $names 1 end] {
    lappend old_scan_nets [[[$block findInst $name] findITerm SI] getNet]
  }

  # Only buffers that serve the port alone move with the chain's end. A buffer that also drives the last
  # flop's functional loads stays, and the path to the port is cut in front of it.
  set last_net [[[$block findInst [lindex $names end]] findITerm QN] getNet]
  set port [scan_port "scan_out\[$chain\]"]
  set net [$port getNet]
  set tail $port
  for {set depth 0} {$net ne $last_net} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || $depth > 16} {
      error "scan order: no buffer path from scan_out\[$chain\] back to [lindex $names end]"
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      error "scan order: scan_out\[$chain\] is driven through [[$driver getInst] getName], which is no buffer"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} break
    set tail $input
    set net [$input getNet]
  }
  dict set tails $chain $tail
}
lassign [links_across_leaves $old_chains] across links
puts "scan order: before, $across of $links chain links join flops of different leaves"

# ORDER BY LEAF
set new_chains {}
dict for {clock flops} $domains {
  set by_leaf {}
  foreach flop $flops {
    dict lappend by_leaf [leaf_of $flop] $flop
  }
  set ordered {}
  foreach leaf [serpentine [dict keys $by_leaf]] {
    lappend ordered {*}[serpentine [dict get $by_leaf $leaf]]
  }

  dict for {chain members} [split_chains $clock $ordered [dict get $chains_of $clock]] {
    dict set new_chains $chain [lmap flop $members {$flop getName}]
    puts [format "scan order: chain %d (%s) %d flops on %d leaves" $chain $clock [llength $members] \
      [llength [lsort -unique [lmap flop $members {leaf_of $flop}]]]]
  }
}

# STITCH
foreach chain [dict keys $old_chains] {
  if {![dict exists $new_chains $chain]} {
    error "scan order: chain $chain has no flops of its clock"
  }
}
dict for {chain names} $new_chains {
  set net [dict get $heads $chain]
  foreach name $names {
    set si [[$block findInst $name] findITerm SI]
    $si disconnect
    $si connect $net
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  set tail [dict get $tails $chain]
  $tail disconnect
  $tail connect $net
}

# Buffers that fed only an old link are removed, back to the flop that drove them
set removed 0
while {[llength $old_scan_nets]} {
  set net [lindex $old_scan_nets 0]
  set old_scan_nets [lrange $old_scan_nets 1 end]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} continue
  if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend old_scan_nets $input
  incr removed
}

set order [open $::env(SCAN_ORDER_TREE) w]
dict for {chain names} $new_chains {
  set clock [clock_source [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]]
  set position 0
  foreach name $names {
    puts $order "$chain $clock $position $name"
    incr position
  }
}
close $order

lassign [links_across_leaves $new_chains] across links
puts "scan order: after, $across of $links chain links join flops of different leaves, $removed buffers removed"
