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
  set ::chain_clock {}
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
      dict set ::chain_clock $chain $clock
    }
  }
  set ::chain_of $in_chain
  set loose 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $in_chain [$inst getName]]} { incr loose }
  }
  if {$loose} { lappend problems "$loose scan flops on no chain" }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  verdict "scan chains" [expr {[llength $lengths] && ![llength $problems]}] \
    "[llength $lengths] chains, longest $longest flops (limit $max_length), [dict size $in_chain] flops [lrange $problems 0 3]"
}

# SPARE CELLS
proc boxes_overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux - 0.001 && $aux > $blx + 0.001 && $aly < $buy - 0.001 && $auy > $bly + 0.001}]
}

# The input port that drives NET through cells whose master matches ALLOWED, entering each by its A pin.
# Returns {PORT MASTERS} with the masters passed, or {"" WHAT} with the first cell or gap that stops the walk.
proc driving_port {net allowed} {
  set via {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list "" "open pin"] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $via] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return [list "" "undriven net [$net getName]"] }
    set master [[$driver getMaster] getName]
    set input [$driver findITerm A]
    if {![regexp $allowed $master] || $input eq "NULL"} { return [list "" "[$driver getName] ($master)"] }
    lappend via $master
    set net [$input getNet]
  }
  return [list "" "more than 64 cells"]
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

    set channels {}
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

      set channels [list \
        [list [lindex $bank_box(0) 2] [lindex $bank_box(0) 1] [lindex $bank_box(1) 0] [lindex $bank_box(3) 3]] \
        [list [lindex $bank_box(0) 0] [lindex $bank_box(0) 3] [lindex $bank_box(1) 2] [lindex $bank_box(2) 1]]]
      set covered [lmap channel $channels {blockage_cover {*}$channel}]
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

    # The tree stage sets its four trunk buffers on these stops
    source flow/top/trunk_stops.tcl
    set trunk [lindex [trunk_stops $block 4] 1]

  } elseif {$design eq "vds_bank"} {
    # UTILISATION
    # Cells that placement and repair add are left out, so the figure is the starting one. The spare cells
    # are counted apart from the function's and kept out of the goal.
    set cell_area 0.0
    set spare_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
      if {[string match *TAP* [$master getName]] || [string match *FILL* [$master getName]] ||
          [string match *DECAP* [$master getName]]} { continue }
      if {[regexp {^(input|output|rebuffer|split|wire|load_slew|max_length|max_cap|place|clone|hold|fanout|gain|scan_en_port)[0-9]*} [$inst getName]]} { continue }
      if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}]; continue }
      set cell_area [expr {$cell_area + $area}]
    }
    set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
    set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set with_spares [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
    verdict "utilisation" [expr {abs($utilisation - 53.0) <= 1.0}] \
      [format "%.2f%% at start without spares (%.2f%% with their %.1f um2), goal 53 within 1" $utilisation $with_spares $spare_area]

    # MACRO PAIRS
    # Every macro faces exactly one partner across a channel, with its data pins at the channel's mouth
    set rams [macros_of fakeram_256x128]
    set unpaired {}
    set open_channels {}
    set widths {}
    set channels {}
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
          lappend channels $channel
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

    set trunk {}
  } else {
    error "no floorplan targets for $design"
  }

  # CHAINS
  check_chains $::env(SCAN_CHAINS) 600

  # SPARE GROUPS
  # Cells named spare_<unit>_<group>_<kind><index>, and the group's tie-low cell spare_<unit>_<group>_tielo
  set groups {}
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} { continue }
    if {![regexp {^(spare_([a-z]+)_[0-9]+)_([a-z]+[0-9]*)$} $name -> prefix unit key]} { lappend strays $name; continue }
    dict set groups $prefix $key $inst
  }
  source flow/spare_plan.tcl
  set spare_plan [dict get $spare_plans $design]
  set spare_level_groups [dict get {manisa_vds 16 vds_bank 8} $design]
  set contents [concat $spare_contents [list tielo $spare_tie_master 1]]
  set group_size 0
  foreach {kind master_name number} $contents { incr group_size $number }
  set expected {}
  set spare_clock {}
  set per_unit {}
  foreach {unit count clock patterns} $spare_plan {
    dict set spare_clock $unit $clock
    set found 0
    for {set group 0} {$group < $count} {incr group} {
      lappend expected spare_${unit}_$group
      if {[dict exists $groups spare_${unit}_$group]} { incr found }
    }
    lappend per_unit "$unit $found/$count"
  }
  set incomplete {}
  foreach prefix $expected {
    if {![dict exists $groups $prefix]} { lappend incomplete "$prefix missing"; continue }
    set cells [dict get $groups $prefix]
    set wrong {}
    foreach {kind master_name number} $contents {
      for {set index 0} {$index < $number} {incr index} {
        set key [expr {$kind eq "tielo" ? $kind : "$kind$index"}]
        if {![dict exists $cells $key]} {
          lappend wrong "no $key"
        } elseif {[[[dict get $cells $key] getMaster] getName] ne $master_name} {
          lappend wrong "$key [[[dict get $cells $key] getMaster] getName]"
        }
      }
    }
    set ties 0
    dict for {key inst} $cells {
      if {[string match TIE* [[$inst getMaster] getName]]} { incr ties }
    }
    if {$ties != 1} { lappend wrong "$ties tie cells" }
    if {[dict size $cells] != $group_size} { lappend wrong "[dict size $cells] cells" }
    if {[llength $wrong]} { lappend incomplete "$prefix [lrange $wrong 0 2]" }
  }
  foreach prefix [dict keys $groups] {
    if {$prefix ni $expected} { lappend strays $prefix }
  }
  verdict "spare groups" [expr {[llength $expected] == $spare_level_groups && [dict size $groups] == $spare_level_groups &&
                                ![llength $incomplete] && ![llength $strays]}] \
    "[dict size $groups] groups of $group_size cells (goal $spare_level_groups: [join $per_unit {, }]), incomplete: [lrange $incomplete 0 3], stray: [lrange $strays 0 3]"

  # SPARE PLACES
  # Each group's centre lies within 30 um of the centre of its share of the unit's registers as placed, the
  # registers being cut along the longer side of their bounding box into one share of equal count per group,
  # in order. 30 um is the reach of the spare placement along a row.
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} { continue }
    foreach {unit count clock patterns} $spare_plan {
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { set hit 1; break }
      }
      if {$hit} {
        lassign [box_um [$inst getBBox]] lx ly ux uy
        dict lappend registers $unit [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
        break
      }
    }
  }
  set far {}
  set worst 0.0
  foreach {unit count clock patterns} $spare_plan {
    set points [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : {}}]
    if {[llength $points] < $count} { lappend far "$unit has [llength $points] registers"; continue }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set total [llength $points]
    for {set group 0} {$group < $count} {incr group} {
      if {![dict exists $groups spare_${unit}_$group]} { continue }
      set share [lrange $points [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]]
      set share_x [expr {[tcl::mathop::+ {*}[lmap point $share {lindex $point 0}]] / [llength $share]}]
      set share_y [expr {[tcl::mathop::+ {*}[lmap point $share {lindex $point 1}]] / [llength $share]}]
      set sum_x 0.0
      set sum_y 0.0
      set cells [dict get $groups spare_${unit}_$group]
      dict for {key inst} $cells {
        lassign [box_um [$inst getBBox]] lx ly ux uy
        set sum_x [expr {$sum_x + ($lx + $ux) / 2}]
        set sum_y [expr {$sum_y + ($ly + $uy) / 2}]
      }
      set distance [expr {hypot($sum_x / [dict size $cells] - $share_x, $sum_y / [dict size $cells] - $share_y)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > 30.0} { lappend far [format "spare_%s_%d %.1f um" $unit $group $distance] }
    }
  }
  verdict "spare places" [expr {[dict size $groups] && ![llength $far]}] \
    [format "group centres within %.1f um of their share of the unit's registers, at most 30, far: %s" $worst [lrange $far 0 3]]

  # SPARE KEEP-OUTS
  # Channels, blockages and regions, and at the top 10 um round each trunk stop
  set channels [lsort -unique $channels]
  set keepouts {}
  foreach channel $channels { lappend keepouts [list channel $channel] }
  foreach blockage [$block getBlockages] { lappend keepouts [list blockage [box_um [$blockage getBBox]]] }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend keepouts [list [$region getName] [box_um $box]] }
  }
  set inside {}
  set nearest ""
  dict for {prefix cells} $groups {
    set hits {}
    dict for {key inst} $cells {
      set box [box_um [$inst getBBox]]
      foreach keepout $keepouts {
        if {[boxes_overlap $box [lindex $keepout 1]]} { dict set hits [lindex $keepout 0] 1 }
      }
      lassign $box lx ly ux uy
      foreach stop $trunk {
        lassign $stop x y
        set distance [expr {hypot(max($lx - $x, 0.0, $x - $ux), max($ly - $y, 0.0, $y - $uy))}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        if {$distance < 10.0} { dict set hits "trunk stop" 1 }
      }
    }
    if {[dict size $hits]} { lappend inside "$prefix in [join [dict keys $hits] {, }]" }
  }
  set clearance [expr {[llength $trunk] ? [format ", nearest trunk stop %.1f um (at least 10)" $nearest] : ""}]
  verdict "spare keep-outs" [expr {[dict size $groups] && ![llength $inside]}] \
    "clear of [llength $channels] channels, [llength [$block getBlockages]] blockages, [llength [$block getRegions]] regions$clearance, inside: [lrange $inside 0 3]"

  # SPARE GATES
  # Inputs tied low by the group's own tie cell, outputs open, fixed and dont_touch
  set gates 0
  set faults {}
  dict for {prefix cells} $groups {
    set tie_net [$block findNet ${prefix}_tie]
    if {$tie_net eq "NULL"} {
      lappend faults "$prefix has no tie net"
    } else {
      set drivers {}
      set foreign {}
      foreach iterm [$tie_net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} { lappend drivers $name }
        if {![string match ${prefix}_* $name]} { lappend foreign $name }
      }
      if {$drivers ne [list ${prefix}_tielo]} { lappend faults "${prefix}_tie driven by {$drivers}" }
      if {[llength $foreign] || [llength [$tie_net getBTerms]]} { lappend faults "${prefix}_tie reaches [lindex $foreign 0]" }
    }
    dict for {key inst} $cells {
      if {[string match dff* $key]} { continue }
      set name [$inst getName]
      if {![$inst isFixed] || ![$inst isDoNotTouch]} {
        lappend faults "$name [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch]"
      }
      if {$key eq "tielo"} { continue }
      incr gates
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
          lappend faults "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          lappend faults "$name/$pin drives [$net getName]"
        }
      }
    }
  }
  verdict "spare gates" [expr {$gates && ![llength $faults]}] \
    "$gates gates and [dict size $groups] tie cells, faults: [lrange $faults 0 3]"

  # SPARE FLOPS
  # Fixed but not dont_touch, D tied low, SE from scan_en, the clock from the unit's clock port through
  # buffers and inverters and never a clock gate, and a place on a chain of that clock. Repair builds part of
  # the scan_en tree from inverter pairs, so SE may pass buffers and an even number of inverters.
  set flops 0
  set deepest 0
  set faults {}
  dict for {prefix cells} $groups {
    regexp {^spare_([a-z]+)_} $prefix -> unit
    if {![dict exists $spare_clock $unit]} { continue }
    set clock [dict get $spare_clock $unit]
    set tie_net [$block findNet ${prefix}_tie]
    dict for {key inst} $cells {
      if {![string match dff* $key]} { continue }
      incr flops
      set name [$inst getName]
      if {![$inst isFixed] || [$inst isDoNotTouch]} {
        lappend faults "$name [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch]"
      }
      set data [[$inst findITerm D] getNet]
      if {$data eq "NULL" || $data ne $tie_net} { lappend faults "$name/D off ${prefix}_tie" }
      lassign [driving_port [[$inst findITerm SE] getNet] {^(BUF|HB|INV)}] port via
      if {$port ne "scan_en"} {
        lappend faults "$name/SE behind $via"
      } elseif {[llength [lsearch -all $via INV*]] % 2} {
        lappend faults "$name/SE inverted"
      }
      lassign [driving_port [[$inst findITerm CLK] getNet] {^(BUF|INV|HB|CKINV)}] port via
      if {$port ne $clock} {
        lappend faults "$name/CLK [expr {$port eq "" ? "behind $via" : "from $port"}]"
      } else {
        set deepest [expr {max($deepest, [llength $via])}]
      }
      if {![dict exists $::chain_of $name]} {
        lappend faults "$name on no chain"
      } elseif {[dict get $::chain_clock [dict get $::chain_of $name]] ne $clock} {
        lappend faults "$name on chain [dict get $::chain_of $name] of [dict get $::chain_clock [dict get $::chain_of $name]]"
      }
    }
  }
  verdict "spare flops" [expr {$flops && ![llength $faults]}] \
    "$flops flops, clock through at most $deepest buffers or inverters, faults: [lrange $faults 0 3]"
} message]} {
  verdict "check" 0 "could not run: $message"
}

puts "$design: [expr {$failures ? "$failures floorplan checks failed" : "floorplan checks passed"}]"
exit [expr {$failures ? 1 : 0}]
