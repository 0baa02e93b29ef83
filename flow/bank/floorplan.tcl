source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# SIZE
# The core holds the standard cells of the scan netlist and the six macros at 53%. Every flop that the scan
# swap will replace is counted at the area of its SDFH twin.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [regsub {^DFFHQNx[0-9]+_} [$master getName] SDFHx1_]
  if {$twin ne [$master getName]} {
    set master [[ord::get_db] findMaster $twin]
    incr scan_flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set utilization 0.53
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Width over height as in the top's bank array. The core must take the macro row (three pairs of 16.72 um
# macros and 14 um channels) plus a strip of 16 um, since shorter rows beside a macro get no taps.
set macro_width 16.72
set macro_height 84.0
set channel 14.0
set macro_row [expr {3 * (2 * $macro_width + $channel)}]
set aspect [expr {160.0 / 136.0}]
set core_width [expr {max(sqrt($core_area * $aspect), $macro_row + 16.0)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {$core_height < $macro_height + 14.0} {
  error "core of $core_width x $core_height um leaves no logic band above the macros"
}
set margin 1.08
# The outline is release 1.1's, which the top's floorplan and chip integration have placed: both grades'
# netlists are laid out in it. A netlist that the 53% sizing puts one row lower or higher would otherwise move
# the north banks and the channels. The sizing above stays as the check that the netlist still fits.
set released_core_width 158.328
set released_core_height 132.300
if {$core_width > $released_core_width + 1e-6 || $core_height > $released_core_height + 1e-6} {
  error [format "the netlist needs a core of %.3f x %.3f um at 53%%, larger than the released %.3f x %.3f um" \
    $core_width $core_height $released_core_width $released_core_height]
}
puts [format "floorplan: 53%% sizing gives a core of %.3f x %.3f um; the released %.3f x %.3f um is kept" \
  $core_width $core_height $released_core_width $released_core_height]
set core_width $released_core_width
set core_height $released_core_height
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: standard cells %.1f um2 (%d flops at their scan twin), macros %.1f um2" $cell_area $scan_flops $macro_area]
puts [format "floorplan: core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# MACROS
# Three face-to-face pairs stand on the south edge. The west macro of a pair is turned R180 and the east one
# MX, so both pin edges face the shared channel and the data pins lie at its north end, toward the logic.
# The bucket pair is nearest the inner corner, where the lookup sits.
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match "${name}.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no fakeram_256x128 under $name"
}
set x $margin
set y $margin
set channels {}
foreach {west east} {u_feat2 u_feat3 u_feat0 u_feat1 u_bkt0 u_bkt1} {
  place_macro -macro_name [[find_macro $west] getName] -location [list $x $y] -orientation R180
  set channel_x [expr {$x + $macro_width}]
  set x [expr {$channel_x + $channel}]
  place_macro -macro_name [[find_macro $east] getName] -location [list $x $y] -orientation MX
  lappend channels $channel_x $x
  set x [expr {$x + $macro_width}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# Rows keep 1.08 um from the macros. The channels get no rows at all: their width is left to the pin wiring.
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
set macro_top [expr {$y + $macro_height}]
foreach {left right} $channels {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_left [expr {[$box xMin] / double($dbu)}]
    set row_right [expr {[$box xMax] / double($dbu)}]
    set row_bottom [expr {[$box yMin] / double($dbu)}]
    if {$row_left >= $left - 0.01 && $row_right <= $right + 0.01 && $row_bottom < $macro_top + $halo} {
      odb::dbRow_destroy $row
    }
  }
}

# Taps every 50 um in each row, staggered by half in the next, so every cell is within 25 um of one
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 \
  -halo_width_x $halo -halo_width_y $halo

# The mouths of the channels are kept from global placement for the pin wiring. The blockages are soft, so
# legalisation can still put the macro inputs' hold buffers there later.
foreach {left right} $channels {
  create_blockage -region [list $left $macro_top $right [expr {$macro_top + 6.0}]] -soft
}

# PINS
# Request, result and clock sit at the inner (north-east) corner, drain pins along the north edge, and scan,
# configuration and the drain controls near the corner. Horizontal edges take M5 and vertical ones M4.
proc place_along {ports edge start step layer} {
  global die_width die_height
  set position $start
  foreach port $ports {
    if {$edge eq "north"} {
      set location [list $position $die_height]
    } else {
      set location [list $die_width $position]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position - $step}]
  }
}
proc bus {name high {low 0}} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set corner_north [list clk rst_n req_credit rsp_valid rsp_idle rsp_new {*}[bus rsp_status 1] {*}[bus rsp_tag 5] {*}[bus rsp_slot 8]]
place_along $corner_north north [expr {$die_width - 1.0}] 0.384 M5

set request [list req_valid {*}[bus req_tag 5] {*}[bus req_row 8] {*}[bus req_key 32] {*}[bus req_feat 127]]
place_along $request east [expr {$die_height - 1.0}] 0.192 M4

set control [list cfg_op {*}[bus cfg_probe_limit 3] scan_en]
for {set chain 11} {$chain >= 0} {incr chain -1} {
  lappend control "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along $control east [expr {$die_height - 1.0 - 0.192 * [llength $request] - 1.0}] 0.384 M4

set drain [list drn_start drn_credit drn_valid drn_last {*}[bus drn_data 255]]
set drain_east [expr {$die_width - 1.0 - 0.384 * [llength $corner_north] - 2.0}]
set drain_step [expr {floor(($drain_east - 2.0) / [llength $drain] / 0.048) * 0.048}]
place_along $drain north $drain_east $drain_step M5

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

write_db $::env(OUTPUT_DB)
