source flow/load.tcl

# The routed block is timed on its extracted wires through its own clock tree
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN) $::env(OUTPUT_LIB)
