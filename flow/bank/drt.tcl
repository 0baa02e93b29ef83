set ::clock_tree_built 1
source flow/load_corners.tcl
set reports [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $reports

# DETAILED ROUTE
set_thread_count 6
detailed_route -output_drc $reports/9_drc.rpt -verbose 1

write_db $::env(OUTPUT_DB)
