source flow/load.tcl

source flow/scan_swap.tcl
global_connect

write_db $::env(OUTPUT_DB)
