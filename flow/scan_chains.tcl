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

# An ordered domain cut into its chains, as even as the count allows
proc split_chains {clock ordered chains} {
  set length [expr {int(ceil(double([llength $ordered]) / [llength $chains]))}]
  if {$length > 600} {
    error "scan chains: $clock needs chains of $length flops, over 600"
  }
  set split {}
  set start 0
  foreach chain $chains {
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    if {![llength $members]} {
      error "scan chains: chain $chain of $clock is empty"
    }
    dict set split $chain $members
  }
  return $split
}

proc scan_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

