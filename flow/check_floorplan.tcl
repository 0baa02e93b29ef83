set failures 0
proc verdict {name ok detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  return [$layer getRoutingLevel]
}

proc port_edge {bterm} {
  lassign [box_um [[ord::get_db_block] getDieArea]] die_lx die_ly die_ux die_uy
  set pins [$bterm getBPins]
  if {![llength $pins]} { return none }
  lassign [box_um [lindex [[lindex $pins 0] getBoxes] 0]] lx ly ux uy
  if {$lx <= $die_lx + 0.01} { return west }
  if {$ux >= $die_ux - 0.01} { return east }
  if {$ly <= $die_ly + 0.01} { return south }
  if {$uy >= $die_uy - 0.01} { return north }
  return inside
}

proc port_centre {bterm} {
  lassign [box_um [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] lx ly ux uy
  return [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend found $bterm; break }
    }
  }
  return $found
}

# Each port group on its edge, and within reach of a corner where one is given
proc check_side {name patterns edges {corner {}} {reach 0}} {
  set ports [ports_matching $patterns]
  set wrong {}
  foreach bterm $ports {
    set ok [expr {[lsearch -exact $edges [port_edge $bterm]] >= 0}]
    if {$ok && [llength $corner]} {
      lassign [port_centre $bterm] x y
      lassign $corner corner_x corner_y
      set ok [expr {max(abs($x - $corner_x), abs($y - $corner_y)) <= $reach}]
    }
    if {!$ok} { lappend wrong [$bterm getName] }
  }
  set where [expr {[llength $corner] ? "$edges within $reach um of ($corner)" : $edges}]
  verdict "pins $name" [expr {[llength $ports] && ![llength $wrong]}] \
    "[llength $ports] ports on $where, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# West in R0 and MX, east in MY and R180, for macros whose pins are on the west edge of the LEF
proc pin_side {inst} {
  return [expr {[lsearch -exact {R0 MX} [$inst getOrient]] >= 0 ? "west" : "east"}]
}

# A macro needs a keep-out on every side: a halo, or no row within half a micron of it
proc check_keepouts {insts} {
  set block [ord::get_db_block]
  set bare {}
  foreach inst $insts {
    if {[$inst getHalo] ne "NULL"} { continue }
    lassign [box_um [$inst getBBox]] lx ly ux uy
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] rlx rly rux ruy
      if {$rlx < $ux + 0.5 && $rux > $lx - 0.5 && $rly < $uy + 0.5 && $ruy > $ly - 0.5} {
        lappend bare [$inst getName]
        break
      }
    }
  }
  verdict "keep-out macros" [expr {[llength $insts] && ![llength $bare]}] \
    "[llength $insts] macros, [llength $bare] without halo or row gap [lrange $bare 0 3]"
}

proc blockage_cover {lx ly ux uy} {
  set covered 0.0
  foreach blockage [[ord::get_db_block] getBlockages] {
    lassign [box_um [$blockage getBBox]] blx bly bux buy
    set w [expr {min($ux, $bux) - max($lx, $blx)}]
    set h [expr {min($uy, $buy) - max($ly, $bly)}]
    if {$w > 0 && $h > 0} { set covered [expr {$covered + $w * $h}] }
  }
  return [expr {$covered / (($ux - $lx) * ($uy - $ly))}]
}

proc rows_in {lx ly ux uy} {
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_um [$row getBBox]] rlx rly rux ruy
    if {$rlx < $ux - 0.01 && $rux > $lx + 0.01 && $rly < $uy - 0.01 && $ruy > $ly + 0.01} { return 1 }
  }
  return 0
}

# SCAN TRACING
proc is_buffer {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }
proc is_scan_flop {inst} { return [string match SDF* [[$inst getMaster] getName]] }

# Scan inputs and scan outputs reached from a net through buffers and inverters
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set next NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
    }
    set net $next
  }
  return ""
}

proc check_chains {chain_plan max_length} {
  set block [ord::get_db_block]
  set in_chain {}
  set problems {}
  set lengths {}
  foreach {clock range} $chain_plan {
    lassign [split $range -] first last
    if {$last eq ""} { set last $first }
    for {set chain $first} {$chain <= $last} {incr chain} {
      set port [$block findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "chain $chain has no scan_in net"
        continue
      }
      set net [$port getNet]
      set length 0
      set domains {}
      set end ""
      while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
          lappend problems "chain $chain forks or stops after $length flops ([llength $next] successors)"
          break
        }
        lassign [lindex $next 0] kind what
        if {$kind eq "port"} { set end $what; break }
        if {[dict exists $in_chain [$what getName]]} {
          lappend problems "chain $chain meets [$what getName] twice"
          break
        }
        dict set in_chain [$what getName] $chain
        incr length
        dict set domains [clock_port $what] 1
        set net [[$what findITerm QN] getNet]
        if {$net eq "NULL"} { lappend problems "chain $chain ends on an open QN"; break }
      }
      if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends on $end" }
      if {$length > $max_length} { lappend problems "chain $chain holds $length flops" }
      if {[dict keys $domains] ne [list $clock]} { lappend problems "chain $chain clocks [dict keys $domains], not $clock" }
      lappend lengths $length
    }
  }
  set loose 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $in_chain [$inst getName]]} { incr loose }
  }
  if {$loose} { lappend problems "$loose scan flops on no chain" }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  verdict "scan chains" [expr {[llength $lengths] && ![llength $problems]}] \
    "[llength $lengths] chains, longest $longest flops (limit $max_length), [dict size $in_chain] flops [lrange $problems 0 3]"
}

proc limit_value {toml pattern} {
  if {![regexp $pattern $toml -> value]} { error "limits file has no match for $pattern" }
  return $value
}

# LOAD
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(INPUT_DEF)
}
set block [ord::get_db_block]
set design [$block getName]
set limits_file signoff/$design.limits.toml
set limits [read [open $limits_file]]
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
puts "$design: die $die_width x $die_height um"

if {[catch {
  # ROUTING LAYERS
  set top_layer [limit_value $limits {\[routing\][^\[]*top_layer = "(M[0-9])"}]
  set flow_top [lindex [split $::env(SIGNAL_LAYERS) -] end]
  set db_top [$block getMaxRoutingLayer]
  set ok [expr {[layer_level $flow_top] == [layer_level $top_layer] && ($db_top < 0 || $db_top <= [layer_level $top_layer])}]
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [layer_level $top_layer]} { lappend high_pins [$bterm getName] }
      }
    }
  }
  verdict "routing layers" [expr {$ok && ![llength $high_pins]}] \
    "flow tops at $flow_top, database at level $db_top, limit $top_layer, [llength $high_pins] pins above it"

  if {$design eq "manisa_vds"} {
    # DIE ASPECT
    set aspect_min [limit_value $limits {figure = "die_aspect"[^\[]*min = ([0-9.]+)}]
    set aspect_max [limit_value $limits {figure = "die_aspect"[^\[]*max = ([0-9.]+)}]
    set aspect [expr {$die_width / $die_height}]
    verdict "die aspect" [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
      [format "%.4f, goal %s to %s" $aspect $aspect_min $aspect_max]

    # BANKS
    set banks [macros_of vds_bank]
    set plan {0 R0 1 MY 2 MX 3 R180}
    set by_index {}
    set wrong {}
    foreach bank $banks {
      if {![regexp {u_bank(\d)$} [$bank getName] -> index]} { lappend wrong [$bank getName]; continue }
      dict set by_index $index $bank
      if {[$bank getOrient] ne [dict get $plan $index]} { lappend wrong "[$bank getName] [$bank getOrient]" }
    }
    verdict "bank orientation" [expr {[dict size $by_index] == 4 && ![llength $wrong]}] \
      "[dict size $by_index] banks, R0 MY MX R180 expected, wrong: $wrong"

    if {[dict size $by_index] == 4} {
      foreach index {0 1 2 3} { set bank_box($index) [box_um [[dict get $by_index $index] getBBox]] }
      set gaps [list \
        [expr {[lindex $bank_box(1) 0] - [lindex $bank_box(0) 2]}] [expr {[lindex $bank_box(3) 0] - [lindex $bank_box(2) 2]}] \
        [expr {[lindex $bank_box(2) 1] - [lindex $bank_box(0) 3]}] [expr {[lindex $bank_box(3) 1] - [lindex $bank_box(1) 3]}]]
      set ok 1
      foreach gap $gaps { if {$gap <= 0 || $gap > 12.0 + 1e-6} { set ok 0 } }
      verdict "bank channels" $ok "vertical [lmap g [lrange $gaps 0 1] {format %.3f $g}] um, horizontal [lmap g [lrange $gaps 2 3] {format %.3f $g}] um, at most 12"

      # The clock pin of every bank meets the others at the array's centre
      set centre_x [expr {([lindex $bank_box(0) 2] + [lindex $bank_box(1) 0]) / 2}]
      set centre_y [expr {([lindex $bank_box(0) 3] + [lindex $bank_box(2) 1]) / 2}]
      set far {}
      foreach index {0 1 2 3} {
        set pin [[[dict get $by_index $index] findITerm clk] getBBox]
        set distance [expr {max(abs(([$pin xMin] + [$pin xMax]) / 2.0 / [$block getDbUnitsPerMicron] - $centre_x),
                                abs(([$pin yMin] + [$pin yMax]) / 2.0 / [$block getDbUnitsPerMicron] - $centre_y))}]
        if {$distance > 30.0} { lappend far [format "u_bank%d %.1f um" $index $distance] }
      }
      verdict "bank clock pins" [expr {![llength $far]}] "within 30 um of the array centre, far: $far"

      set covered [list \
        [blockage_cover [lindex $bank_box(0) 2] [lindex $bank_box(0) 1] [lindex $bank_box(1) 0] [lindex $bank_box(3) 3]] \
        [blockage_cover [lindex $bank_box(0) 0] [lindex $bank_box(0) 3] [lindex $bank_box(1) 2] [lindex $bank_box(2) 1]]]
      verdict "keep-out channels" [expr {[lindex $covered 0] >= 0.9 && [lindex $covered 1] >= 0.9}] \
        "blockage covers [lmap c $covered {format %.2f $c}] of the vertical and horizontal channel"
    }

    # Each bank keeps M7 free for the top's wires over it
    set high {}
    foreach bank [lrange $banks 0 0] {
      set master [$bank getMaster]
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 6} { lappend high obstruction }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getRoutingLevel] > 6} { lappend high [$mterm getName] }
          }
        }
      }
    }
    verdict "bank abstract layers" [expr {[llength $banks] && ![llength $high]}] "[llength $high] shapes above M6"

    # The SRAMs' pin edges face a channel with rows, not another macro or the die edge
    set rams [macros_of fakeram7_2048x39]
    set blocked {}
    foreach ram $rams {
      lassign [box_um [$ram getBBox]] lx ly ux uy
      set front [expr {[pin_side $ram] eq "west" ? [list [expr {$lx - 10.0}] $ly $lx $uy] : [list $ux $ly [expr {$ux + 10.0}] $uy]}]
      lassign $front flx fly fux fuy
      set ok [expr {$flx >= $core_lx - 0.01 && $fux <= $core_ux + 0.01}]
      foreach other [concat $rams $banks] {
        lassign [box_um [$other getBBox]] olx oly oux ouy
        if {$other ne $ram && $olx < $fux && $oux > $flx && $oly < $fuy && $ouy > $fly} { set ok 0 }
      }
      if {!$ok} { lappend blocked "[$ram getName] [$ram getOrient]" }
    }
    verdict "sram pin edges" [expr {[llength $rams] == 3 && ![llength $blocked]}] \
      "[llength $rams] macros with 10 um free before their pins, blocked: $blocked"
    check_keepouts [concat $banks $rams]

    # PINS
    check_side child {s_child_*} west
    check_side feature {m_feat_*} north [list $die_ux $die_uy] 60.0
    check_side map {m_map_*} south
    check_side apb {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr} south
    check_side scan {scan_en scan_in* scan_out*} south
    check_side clock {clk rst_n} {south west} [list $die_lx $die_ly] 30.0
    set east_north {}
    foreach bterm [$block getBTerms] {
      if {[port_edge $bterm] eq "east" && [lindex [port_centre $bterm] 1] > ($die_ly + $die_uy) / 2} {
        lappend east_north [$bterm getName]
      }
    }
    verdict "pins east free" [expr {![llength $east_north]}] \
      "north half of the east edge kept for the moved feature pins, taken: [lrange $east_north 0 4]"

  } elseif {$design eq "vds_bank"} {
    # UTILISATION
    # Cells that placement and repair add are left out, so the figure is the starting one
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
      if {[string match *TAP* [$master getName]] || [string match *FILL* [$master getName]] ||
          [string match *DECAP* [$master getName]]} { continue }
      if {[regexp {^(input|output|rebuffer|split|wire|load_slew|max_length|max_cap|place|clone|hold|fanout|gain|scan_en_port)[0-9]*} [$inst getName]]} { continue }
      set cell_area [expr {$cell_area + $area}]
    }
    set utilisation [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
    verdict "utilisation" [expr {abs($utilisation - 53.0) <= 1.0}] [format "%.2f%% at start, goal 53 within 1" $utilisation]

    # MACRO PAIRS
    # Every macro faces exactly one partner across a channel, with its data pins at the channel's mouth
    set rams [macros_of fakeram_256x128]
    set unpaired {}
    set open_channels {}
    set widths {}
    foreach ram $rams {
      lassign [box_um [$ram getBBox]] lx ly ux uy
      set partners 0
      foreach other $rams {
        if {$other eq $ram || [pin_side $other] eq [pin_side $ram]} { continue }
        lassign [box_um [$other getBBox]] olx oly oux ouy
        set gap [expr {[pin_side $ram] eq "east" ? $olx - $ux : $lx - $oux}]
        set overlap [expr {min($uy, $ouy) - max($ly, $oly)}]
        if {$gap > 0 && $gap <= 16.0 && $overlap >= 0.5 * ($uy - $ly)} {
          incr partners
          lappend widths [format %.2f $gap]
          set channel [expr {[pin_side $ram] eq "east" ? [list $ux $ly $olx $uy] : [list $oux $ly $lx $uy]}]
          if {[rows_in {*}$channel] && [blockage_cover {*}$channel] < 0.9} { lappend open_channels [$ram getName] }
        }
      }
      set data [[$ram findITerm {rd_out[0]}] getBBox]
      set data_y [expr {([$data yMin] + [$data yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set mouth_up [expr {abs($ly - $core_ly) < abs($core_uy - $uy)}]
      set at_mouth [expr {$mouth_up ? $data_y > ($ly + $uy) / 2 : $data_y < ($ly + $uy) / 2}]
      if {$partners != 1 || !$at_mouth} { lappend unpaired "[$ram getName] [$ram getOrient]" }
    }
    verdict "macro pairs" [expr {[llength $rams] == 6 && ![llength $unpaired]}] \
      "[llength $rams] macros, channels [lsort -unique $widths] um, wrong: $unpaired"
    verdict "keep-out channels" [expr {[llength $widths] && ![llength $open_channels]}] \
      "pair channels free of rows or blocked, open beside: $open_channels"
    check_keepouts $rams

    check_side request {req_* rsp_* clk} {north east} [list $die_ux $die_uy] 50.0
    check_side drain {drn_*} north
  } else {
    error "no floorplan targets for $design"
  }

  # CHAINS
  check_chains $::env(SCAN_CHAINS) 600
} message]} {
  verdict "check" 0 "could not run: $message"
}

puts "$design: [expr {$failures ? "$failures floorplan checks failed" : "floorplan checks passed"}]"
exit [expr {$failures ? 1 : 0}]
