# One line a stage for the run record, then the tree's latency and skew at each corner
proc stage_summary {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells without taps and fill, %.1f um2" \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $cells $area]
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
}
