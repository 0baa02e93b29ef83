set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/top/constraints.tcl
source flow/summary.tcl
set folder [file dirname $::env(OUTPUT_DB)]
set reports $folder/reports
file mkdir $reports

# FILL
# Plain fillers only, of each threshold, since a gap takes the implant of its neighbours. The decap cells
# carry M1 shapes that would meet the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Every site of every row is taken
set block [ord::get_db_block]
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr taken [expr {[$master getWidth] / $site_width}]
}
if {$taken != $row_sites} {
  error "rows hold $row_sites sites, the cells take $taken"
}

# RESULTS
# Written before extraction, which would drop the router's patches
write_db $::env(OUTPUT_DB)
write_def $folder/final.def
write_verilog $folder/final.v

# EXTRACTION AND TIMING BY CORNER
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/final.spef
read_spef -corner slow $folder/final.spef
read_spef -corner fast $folder/final.spef
read_constraints
stage_summary final
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/final_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}

# TREE WITHOUT DERATES
# Insertion delay and skew as the clock targets count them, from the clk pin. The top's registers and macro
# clock pins are timed here. A bank's registers are counted as its clock pin's arrival plus the bank's own
# spread of register arrivals from its final stage: 235 to 267 ps at the slow corner, 134 to 170 ps at the
# fast one.
unset_timing_derate
set bank_spread {slow {235.0 267.0} fast {134.0 170.0}}

proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2}]
}

set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} { lappend registers $pin }
}
foreach corner {slow fast} {
  set top [lsort -real [lmap pin $registers {rise_arrival $pin $corner}]]
  set macros [lsort -real [lmap pin [get_pins {u_map0.u_ram/clk u_map1.u_ram/clk u_pcoord.u_ram/clk}] {rise_arrival $pin $corner}]]
  set bank_pins [lsort -real [lmap pin [get_pins u_bank*/clk] {rise_arrival $pin $corner}]]
  lassign [dict get $bank_spread $corner] inside_early inside_late
  set earliest [expr {min([lindex $top 0], [lindex $macros 0], [lindex $bank_pins 0] + $inside_early)}]
  set latest [expr {max([lindex $top end], [lindex $macros end], [lindex $bank_pins end] + $inside_late)}]
  puts [format "clock %s: top registers %.1f to %.1f ps (mean %.1f), macros %.1f to %.1f ps, bank pins %.1f to %.1f ps" \
    $corner [lindex $top 0] [lindex $top end] [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
    [lindex $macros 0] [lindex $macros end] [lindex $bank_pins 0] [lindex $bank_pins end]]
  puts [format "clock %s: all levels %.1f to %.1f ps, insertion %.1f ps, skew %.1f ps" \
    $corner $earliest $latest $latest [expr {$latest - $earliest}]]
}
