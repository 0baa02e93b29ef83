source flow/load.tcl

# LEGALISATION
detailed_placement
improve_placement

# CHECKS
check_placement -verbose
source flow/checks.tcl
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELL COUNT
set cells 0
set slvt 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match SDFH* [$master getName]]} { incr scan_flops }
}
puts [format "placed: %d standard cells without taps, %d scan flops, SLVT %.1f%%" $cells $scan_flops [expr {100.0 * $slvt / $cells}]]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
