source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }

# FLOORPLAN SETTINGS
set aspect_ratio [expr {4.0 / 3.0}]  ;# die width over height
set channel_width 12.0               ;# between the banks
set pin_channel 14.0                 ;# in front of a macro's pin edge, wide enough for tapped rows
set macro_gap 1.08                   ;# between macro backs
set macro_halo 1.0
set north_band_min 28.0
set core_margin_x 1.296
set core_margin_y 1.35
set feature_pin_reach 60.0           ;# feature pins within this of the northeast corner
set input_stage_width 14.0           ;# region of the child stream's first flops, at the west pins
set output_stage_width 70.0          ;# region of the feature stream's last flops, with room for ECO buffers

proc cells_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc cell_named {cells pattern} {
  set hits [lmap inst $cells {expr {[regexp $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $hits] != 1} { error "expected one instance matching $pattern, found [llength $hits]" }
  return [lindex $hits 0]
}

# MACROS BY QUERY
set banks [cells_of vds_bank]
set rams [cells_of fakeram7_2048x39]
if {[llength $banks] != 4 || [llength $rams] != 3} {
  error "expected 4 banks and 3 fakeram7_2048x39, found [llength $banks] and [llength $rams]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set ram_width [um [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [um [[[lindex $rams 0] getMaster] getHeight]]

# DIE SIZE
# The west column holds the map pair face to face, then the coordinate macro back to back with
# the second map macro, facing the column's own east channel.
set column_width [expr {3 * $ram_width + 2 * $pin_channel + $macro_gap}]
set array_width [expr {2 * $bank_width + $channel_width}]
set array_height [expr {2 * $bank_height + $channel_width}]
set core_width [expr {$column_width + $array_width}]
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$die_width / $aspect_ratio}]
set core_height [expr {floor(($die_height - 2 * $core_margin_y) / 0.27) * 0.27}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set north_band [expr {$core_height - $array_height}]
if {$north_band < $north_band_min} { error "north band of $north_band um is under $north_band_min um" }
puts [format "die %.3f x %.3f um, aspect %.4f, west column %.2f um, north band %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $column_width $north_band]

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$die_width - $core_margin_x}]
set core_uy [expr {$die_height - $core_margin_y}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_lx $core_ly $core_ux $core_uy" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# WEST COLUMN MACROS
# Pins are on the west edge in R0, so MY turns them east. Read data leaves at the south end,
# next to the map stream output.
set map0 [cell_named $rams {u_map0}]
set map1 [cell_named $rams {u_map1}]
set pcoord [cell_named $rams {u_pcoord}]
set x $core_lx
place_macro -macro_name [$map0 getName] -location "$x $core_ly" -orientation MY -exact
set x [expr {$x + $ram_width + $pin_channel}]
place_macro -macro_name [$map1 getName] -location "$x $core_ly" -orientation R0 -exact
set x [expr {$x + $ram_width + $macro_gap}]
place_macro -macro_name [$pcoord getName] -location "$x $core_ly" -orientation MY -exact
set array_x [expr {$x + $ram_width + $pin_channel}]

# BANK ARRAY
# Each bank keeps its clock, request and result pins at the corner that meets the array's
# centre, so the copies are mirrored. Every copy is then moved onto the top's pin tracks,
# always toward the centre, so that no channel grows.
proc track_step {layer_name axis} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc pin_on_layer {inst layer_name} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} { return $iterm }
      }
    }
  }
  error "[$inst getName] has no signal pin on $layer_name"
}

proc snap_toward {inst toward_x toward_y} {
  lassign [track_step M5 x] origin_x step_x
  lassign [track_step M4 y] origin_y step_y
  set box [[pin_on_layer $inst M5] getBBox]
  set offset_x [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) % $step_x}]
  set box [[pin_on_layer $inst M4] getBBox]
  set offset_y [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) % $step_y}]
  set move_x [expr {$offset_x == 0 ? 0 : ($toward_x > 0 ? $step_x - $offset_x : -$offset_x)}]
  set move_y [expr {$offset_y == 0 ? 0 : ($toward_y > 0 ? $step_y - $offset_y : -$offset_y)}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $move_x}] [expr {$y + $move_y}]
  $inst setPlacementStatus LOCKED
}

set east_x [expr {$array_x + $bank_width + $channel_width}]
set north_y [expr {$core_ly + $bank_height + $channel_width}]
set bank_plan [dict create \
  0 [list $array_x $core_ly R0   1  1] \
  1 [list $east_x  $core_ly MY  -1  1] \
  2 [list $array_x $north_y MX   1 -1] \
  3 [list $east_x  $north_y R180 -1 -1]]
foreach bank $banks {
  regexp {u_bank(\d)$} [$bank getName] -> index
  lassign [dict get $bank_plan $index] x y orient toward_x toward_y
  place_macro -macro_name [$bank getName] -location "$x $y" -orientation $orient -exact
  snap_toward $bank $toward_x $toward_y
}

# The map and coordinate macros have their pins on M4 at the track pitch, so each is lifted off the core's
# edge by the few nanometres that put its pins on the M4 tracks, or the router finds no access to them.
lassign [track_step M4 y] origin_y step_y
foreach ram $rams {
  set box [[pin_on_layer $ram M4] getBBox]
  set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) % $step_y}]
  if {$offset == 0} continue
  lassign [$ram getLocation] x y
  $ram setPlacementStatus PLACED
  $ram setLocation $x [expr {$y + $step_y - $offset}]
  $ram setPlacementStatus LOCKED
}

# KEEP-OUTS
foreach inst [concat $rams $banks] {
  set margin [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# Channels between the banks carry the request and result buses. Soft blockages keep the placer's logic
# out of them, and legalisation may still put repeaters there.
set west_box [[[cell_named $banks {u_bank0}] getBBox] xMax]
set east_box [[[cell_named $banks {u_bank1}] getBBox] xMin]
set south_box [[[cell_named $banks {u_bank0}] getBBox] yMax]
set north_box [[[cell_named $banks {u_bank2}] getBBox] yMin]
set array_top [[[cell_named $banks {u_bank2}] getBBox] yMax]
create_blockage -region "[um $west_box] $core_ly [um $east_box] [um $array_top]" -soft
create_blockage -region "$array_x [um $south_box] $core_ux [um $north_box]" -soft

# The bank's own tap master, so the wells of the banks' rows count as tapped by a master that this level
# places too. The masters differ only in threshold implant.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set ram_top [expr {$core_ly + $ram_height}]
set band_y [um [[[cell_named $banks {u_bank2}] getBBox] yMax]]
set map_channel "[expr {$core_lx + $ram_width + 0.5}]-[expr {$core_lx + $ram_width + $pin_channel - 0.5}]"
set east_channel "[expr {$array_x - $pin_channel + 0.5}]-[expr {$array_x - 0.5}]"
set bank_channel "[expr {[um $west_box] + 0.5}]-[expr {[um $east_box] - 0.5}]"
set child_span "[expr {$ram_top + 4.0}]-[expr {$core_uy - 4.0}]"

set clock_x [expr {$core_lx + $ram_width + 1.0}]
place_pin -pin_name clk -layer M5 -location "$clock_x 0" -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location "[expr {$clock_x + 0.5}] 0" -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports s_child_*] -region left:$child_span
set_io_pin_constraint -pin_names [get_ports m_feat_*] \
  -region top:[expr {$die_width - $feature_pin_reach}]-[expr {$die_width - 2.0}]
set_io_pin_constraint -pin_names [get_ports m_map_*] -region bottom:$map_channel
set apb_ports [get_ports {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}]
set own_scan [get_ports scan_en]
set bank_scan {}
foreach port [get_ports {scan_in* scan_out*}] {
  regexp {\[(\d+)\]} [get_full_name $port] -> bit
  if {$bit >= 48} { lappend own_scan $port } else { lappend bank_scan $port }
}
set_io_pin_constraint -pin_names [concat $apb_ports $own_scan] -region bottom:$east_channel
set_io_pin_constraint -pin_names $bank_scan -region bottom:$bank_channel
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# RELEASED PINS
# Chip integration has placed the pins of release 1.1. The pin placer above chooses by the netlist, which
# each grade's synthesis changes, so every signal pin is then put back on its released shape, from the table
# that the own floorplan check compares the routed layout with. A port that the table lacks, or a table
# row with no port, stops the stage.
set released_pins signoff/own/released/manisa_vds.txt
set tech [[ord::get_db] getTech]
set released [dict create]
set table [open $released_pins]
while {[gets $table line] >= 0} {
  if {[regexp {^pin (\S+) = (.+) at (-?\d+) (-?\d+) \S+$} $line -> name shapes x y]} {
    dict set released $name [list $shapes $x $y]
  }
}
close $table
if {![dict size $released]} { error "no pin read from $released_pins" }
set kept 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  if {![dict exists $released $name]} { error "port $name has no released pin in $released_pins" }
  lassign [dict get $released $name] shapes x y
  set old [$bterm getBPins]
  if {[llength $old] != 1} { error "port $name has [llength $old] pins" }
  set status [[lindex $old 0] getPlacementStatus]
  odb::dbBPin_destroy [lindex $old 0]
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign [split $shape /] layer left bottom right top
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} { error "released pin $name: no layer $layer" }
    odb::dbBox_create $bpin $found [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
  }
  $bpin setPlacementStatus $status
  dict unset released $name
  incr kept
}
if {[dict size $released]} { error "released pins with no port: [lrange [dict keys $released] 0 9]" }
puts "released pins: $kept signal pins put on release 1.1's shapes"

# INPUT AND OUTPUT STAGES
# The child stream's first flops sit at its west pins and the feature stream's last ones at the
# northeast corner, where the ECO moves its pins; both are held there by regions.
proc registers_at {pins} {
  set registers [dict create]
  foreach register [all_registers -cells] { dict set registers [get_full_name $register] 1 }
  set found {}
  foreach cell [get_cells -of_objects $pins] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend found [$::block findInst [get_full_name $cell]]
    }
  }
  return [lsort -unique $found]
}

proc hold_in_region {name box insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $::dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts "$name: [llength $insts] registers in {$box}"
}

set child_inputs [get_ports {s_child_tdata* s_child_tvalid s_child_tlast}]
set input_stage [lsort -unique [concat \
  [registers_at [get_fanout -from $child_inputs -endpoints_only -flat]] \
  [registers_at [get_fanin -to [get_ports s_child_tready] -startpoints_only -flat]]]]
lassign [split $child_span -] child_low child_high
hold_in_region input_stage [list $core_lx $child_low [expr {$core_lx + $input_stage_width}] $child_high] $input_stage

set output_stage [lsort -unique [concat \
  [registers_at [get_fanin -to [get_ports {m_feat_tdata* m_feat_tvalid m_feat_tlast}] -startpoints_only -flat]] \
  [registers_at [get_fanout -from [get_ports m_feat_tready] -endpoints_only -flat]]]]
hold_in_region output_stage [list [expr {$core_ux - $output_stage_width}] $band_y $core_ux $core_uy] $output_stage

# DRAIN COLUMNS
# Each column's row registers and their clock gates stand in the north band above their own banks, where the
# drain rows arrive over the northern bank. Left free, the placer drew a third of them toward the bank pins,
# into the channels west of and between the banks, where each gate's subtree then spanned over 150 um and
# its last register took the clock 60 ps after the rest of the top. The regions take the band's upper rows
# only: legalisation keeps every other cell out of a region, and the band's lower rows hold the drain rows'
# repeaters and the final mux. The east column stops short of the output stage's region.
set column_height 10.0
foreach column {0 1} west_bank {u_bank0 u_bank1} {
  set box [[cell_named $banks $west_bank] getBBox]
  set left [um [$box xMin]]
  set right [expr {min([um [$box xMax]], $core_ux - $output_stage_width)}]
  set members [lmap inst [$block getInsts] {
    expr {[string match "u_column$column.*" [$inst getName]] ? $inst : [continue]}}]
  hold_in_region drain_column$column [list $left [expr {$core_uy - $column_height}] $right $core_uy] $members
}

report_design_area
write_db $::env(OUTPUT_DB)
