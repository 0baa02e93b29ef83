set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/top/constraints.tcl
source flow/summary.tcl
set reports [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $reports

# Settings of the router's own, where the make include names them
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}

# GLOBAL ROUTE
# Clock nets keep to M4 and above, whose resistance is near the M5 value that the tree was built with. Any
# overflow stops the stage.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M4-M7
global_route -congestion_report_file $reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_summary grt_first

# CLOCK BALANCE ON ROUTED WIRES
# Reported only. The banks' registers see their clock about 254 ps after the bank pin at the slow corner
# (the bank's own sign-off). Global routes price the top's tree some 50 ps later than extraction finds it,
# so a correction made here overshoots; the final stage measures the balance on extracted wires.
unset_timing_derate
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
puts [format "registers' mean clock arrival %.1f ps" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
foreach pin [get_pins {u_bank*/clk u_map0.u_ram/clk u_map1.u_ram/clk u_pcoord.u_ram/clk}] {
  puts [format "%s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
read_constraints 15

# REPAIR ON ROUTED WIRES
# Hold keeps 5 ps in hand now, for what detailed routing and extraction add, and the inputs timed on clk 15
global_route -start_incremental

# DRAIN ROW REPEATERS
# Each repeater in the horizontal channel drives its drain row over a bank, whose net is closed to the
# repairs. The tree stage's hold repair had shrunk some of them to BUFx2, which left up to 380 ps of slew at
# sign-off's slow corner against 320 ps. They get their BUFx4 back and are closed to every later repair.
# Where legalisation has put the band's repeater far from straight above, the wire alone takes the slew to
# 368 ps with a BUFx4 (sign-off's extraction), so those rows are driven by a BUFx12f, which gave 314 ps.
set restored 0
set strong 0
foreach repeater [get_cells drain_channel_*] {
  set driver [[ord::get_db_block] findInst [get_full_name $repeater]]
  lassign [$driver getLocation] x y
  set reach 0.0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set reach [expr {max($reach, (abs($load_x - $x) + abs($load_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron]))}]
  }
  set cell [expr {$reach > 160.0 ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  if {$cell eq "BUFx12f_ASAP7_75t_L"} { incr strong }
  if {[get_property $repeater ref_name] ne $cell} {
    replace_cell $repeater $cell
    incr restored
  }
  set_dont_touch $repeater
}
puts "drain rows: $restored channel repeaters resized, $strong of them to BUFx12f for rows over 160 um"

repair_design
repair_timing -setup -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
# No check and no repair: the technology LEF has no antenna rules, and check_antennas refuses to run without
# them (ANT-9700)

# REPORTS
estimate_parasitics -global_routing
stage_summary grt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}

write_db $::env(OUTPUT_DB)
