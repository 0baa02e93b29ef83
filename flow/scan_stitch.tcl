set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: [$inst getName] has no clock port"
  }
  dict lappend domains $clock $inst
}

# CHAIN PORTS
# SCAN_CHAINS gives each clock port its chain numbers, such as "clk 48-62 pclk 63", so a chain never mixes
# domains
set chains_of {}
foreach {clock range} $::env(SCAN_CHAINS) {
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict lappend chains_of $clock $chain
  }
}

# ORDER
# Flops are taken in columns of 10 um, up one column and down the next, and each chain gets one run of that
# order, so neighbours in a chain are neighbours on the die
proc serpentine {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / (10.0 * $dbu))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc scan_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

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
  set ordered [serpentine $flops]
  set length [expr {int(ceil(double([llength $ordered]) / [llength $chains]))}]
  if {$length > 600} {
    error "scan stitch: $clock needs chains of $length flops, over 600"
  }
  set longest [expr {max($longest, $length)}]
  set start 0
  foreach chain $chains {
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    if {![llength $members]} {
      error "scan stitch: chain $chain of $clock is empty"
    }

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
