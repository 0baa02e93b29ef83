source flow/load.tcl

# FIRST PLACEMENT
# Timing-driven, but the netlist stays as it is: the chains are stitched from these places next
global_placement -timing_driven -density 0.62 -keep_resize_below_overflow 0

# SPARE CELLS
set spare_keepout {}
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
# buffer_ports leaves out scan_en, which is under case analysis, so it gets its buffer by hand
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_buffered

# SECOND PLACEMENT
global_placement -timing_driven -incremental -density 0.62

# REPAIR
# -case_ports builds the tree of scan_en, which the case analysis of the functional mode would else leave alone
estimate_parasitics -placement
repair_design -case_ports
report_design_area

# CHECKS
source flow/checks.tcl
check_constraints [file rootname $::env(OUTPUT_DB)]_gaps.txt
check_macros
check_supplies

write_db $::env(OUTPUT_DB)
