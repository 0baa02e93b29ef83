source flow/load.tcl

detailed_placement

# SETUP REPAIR
# The drain rows' 2:1 selects hang on the banks' drn_valid, a fan-out of 257 across the north band, which
# placement alone leaves 400 ps short. Logic and pins are kept, so the netlist stays provable.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
