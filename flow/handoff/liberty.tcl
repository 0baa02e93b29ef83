set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# The routed design is timed on its extracted wires through its own clock tree
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
read_spef $::env(INPUT_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(OUTPUT_LIB)
