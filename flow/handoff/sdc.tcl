set_thread_count $::env(THREADS)

# CORNERS
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT_DB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# CONSTRAINTS BEHIND THE TREE
# With the tree built, late budgets refer to the register whose clock arrives nearest the slow corner's mean
# and early budgets to the fast corner's, and write_sdc names those registers' clock pins
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc $::env(OUTPUT_SDC)

# write_sdc repeats the macros' derates for the run-time copies of their views at the other corners, which an
# integrator does not have. Those lines are taken out.
set channel [open $::env(OUTPUT_SDC)]
set lines [split [read $channel] \n]
close $channel
foreach copy $::env(LIBRARY_COPIES) {
  set lines [lsearch -all -inline -not -glob $lines "*\{$copy/*"]
}
set channel [open $::env(OUTPUT_SDC) w]
puts -nonewline $channel [join $lines \n]
close $channel
