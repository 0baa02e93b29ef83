set level $::env(LEVEL)
set figures {}
set passed 1

proc stop {message} {
  puts $message
  puts "CHECK FAIL"
  exit 1
}

proc judge {name value low high} {
  global passed
  puts [format "FIGURE %s %s" $name $value]
  if {$value < $low || $value > $high} {
    puts "$name is $value, outside $low to $high"
    set passed 0
  }
}

proc master_area {master} {
  set dbu [[ord::get_db] getDbuPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# INPUTS
set bank_out build/signoff/vds_bank
set top_out build/signoff/manisa_vds
if {[info exists ::env(BANK_OUT)]} {
  set bank_out $::env(BANK_OUT)
}
if {[info exists ::env(TOP_OUT)]} {
  set top_out $::env(TOP_OUT)
}
if {$level eq "bank"} {
  set final $bank_out/layout/final.def
  set floorplan build/vds_bank/2_floorplan.odb
  set sync_list build/synth/vds_bank/sync_flops.txt
  set top_layer 6
  set inputs [list $final $floorplan $sync_list]
} elseif {$level eq "top"} {
  set final $top_out/layout/final.def
  set top_layer 7
  set inputs [concat [list $final] $::env(LEF_FILES)]
} else {
  stop "no level $level: bank or top"
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}

# STARTING UTILISATION
# Standard cells of the scan netlist and the macros over the core of the floorplan. The floorplan holds the
# netlist before the scan swap, so every flop but the synchronisers counts at the area of its SDFH twin.
# Taps are not part of the netlist.
if {$level eq "bank"} {
  read_db $floorplan
  set block [ord::get_db_block]
  set sync_flops [split [string trim [read [open $sync_list]]] "\n"]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set twin [regsub {^DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+$} [$master getName] SDFHx1_ASAP7_75t_L]
    if {$twin ne [$master getName] && [$inst getName] ni $sync_flops} {
      set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
  judge start_utilisation_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] 52.5 53.5

  # The final layout goes into the same database, whose libraries it shares
  odb::dbChip_destroy [[ord::get_db] getChip]
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
read_def $final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLVT SHARE
# Cells of this level alone, without fill, decap and taps. The spare cells are counted apart too.
set cells 0
set slvt 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
if {!$cells} {
  stop "no cells in $final"
}
puts "FIGURE cells $cells"
puts "FIGURE spare_cells $spares"
puts "FIGURE cells_without_spares [expr {$cells - $spares}]"
judge slvt_share_pct [format %.2f [expr {100.0 * $slvt / $cells}]] 0 25

# DIE AND CHANNELS
# The banks stand as u_bank0 (SW), u_bank1 (SE), u_bank2 (NW) and u_bank3 (NE)
if {$level eq "top"} {
  set die [$block getDieArea]
  judge die_aspect [format %.4f [expr {double([$die dx]) / [$die dy]}]] 1.327 1.340
  foreach index {0 1 2 3} {
    set bank [$block findInst u_bank$index]
    if {$bank eq "NULL" || [[$bank getMaster] getName] ne "vds_bank"} {
      stop "no bank u_bank$index in $final"
    }
    set box($index) [$bank getBBox]
  }
  foreach {name low high axis} {channel_south_um 0 1 x channel_north_um 2 3 x channel_west_um 0 2 y channel_east_um 1 3 y} {
    if {$axis eq "x"} {
      set gap [expr {([$box($high) xMin] - [$box($low) xMax]) / double($dbu)}]
    } else {
      set gap [expr {([$box($high) yMin] - [$box($low) yMax]) / double($dbu)}]
    }
    judge $name [format %.3f $gap] 0 12
  }
}

# ROUTING LAYERS
# Signal and clock wires, their vias and the ports. Supply nets are left to the grid.
set highest 0
set above 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set routing_level [$layer getRoutingLevel]
    set highest [expr {max($highest, $routing_level)}]
    if {$routing_level > $top_layer} {
      incr above
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set routing_level [[$pin_box getTechLayer] getRoutingLevel]
      set highest [expr {max($highest, $routing_level)}]
      if {$routing_level > $top_layer} {
        incr above
      }
    }
  }
}
if {!$highest} {
  stop "no signal wiring in $final"
}
puts "FIGURE signal_top_layer $highest"
judge signal_shapes_above_limit $above 0 0

if {$passed} {
  puts "CHECK PASS"
} else {
  puts "CHECK FAIL"
  exit 1
}
