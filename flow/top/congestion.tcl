source flow/load.tcl

# One global route of the placed design, to read the overflow and where it lies. Nothing is saved.
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)

# The router writes its report only where gcells overflow
if {![file exists $::env(CONGESTION_REPORT)]} {
  set report [open $::env(CONGESTION_REPORT) w]
  puts $report "no gcell edge over capacity after global routing"
  close $report
}
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
