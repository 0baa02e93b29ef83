source flow/load.tcl

estimate_parasitics -placement
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN) $::env(OUTPUT_LIB)
