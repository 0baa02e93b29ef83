set ::clock_tree_built 1
source flow/load_corners.tcl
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
stage_summary final
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/final_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}

# TREE WITHOUT DERATES
# Insertion delay and skew as the clock targets count them, macro clock pins included
unset_timing_derate
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
}
