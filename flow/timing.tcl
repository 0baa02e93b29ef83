source flow/load.tcl

estimate_parasitics -placement
set mode [file rootname [lindex [split [file tail [lindex $::env(SDC_FILE) end]] _] end]]
puts [format "mode %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
