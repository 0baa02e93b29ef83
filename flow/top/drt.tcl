set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/top/constraints.tcl
set reports [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $reports

# DETAILED ROUTE
# Eight threads, fewer where the run is pinned to fewer cores
set_thread_count 8
detailed_route -output_drc $reports/9_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# The router's own repair, where the make include names it
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}

write_db $::env(OUTPUT_DB)
