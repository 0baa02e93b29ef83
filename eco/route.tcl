set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/top/constraints.tcl
set_thread_count $::env(ECO_THREADS)
set reports [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $reports

# DETAILED ROUTE
# The router goes on from the base's wires and routes only the nets whose wires the edit took away
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

write_db $::env(OUTPUT_DB)
