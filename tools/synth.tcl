set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count 4

# LIBRARIES
# Standard cells first, LVT ahead of RVT and SLVT, since the first library gives the units. The macros and
# hardened blocks come last. The cells not to use keep every flop on DFFHQNx1 of LVT.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# REGISTERS
# Registers stay as written, for the RTL check of sign-off and for the scan swap, which expects DFFHQN cells
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The synchronisers stay modules, so their flops can be told apart from the ones that the scan swap takes
set_keep_hierarchy vds_sync*
# The revision byte's module, at the top, keeps its ports, and no constant passes them: the ID read logic
# takes each bit from its tie cell's wire, which a metal revision moves
if {[lsearch -glob $::env(RTL_FILES) */vds_revision_id.v] >= 0} {
  set_keep_hierarchy -ports vds_revision_id
}

# SOURCES
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
set rtl_options [list -top $top]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design $top

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/electrical.txt

# THRESHOLD SHARE
set cells 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set summary [open $out/vt_share.txt w]
puts $summary [format "standard cells %d, SLVT %d, share %.1f%%" $cells $slvt $share]
close $summary
puts [format "SLVT share %.1f%% of %d standard cells" $share $cells]

# SYNCHRONISER FLOPS
set listing [open $out/sync_flops.txt w]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string first / $name] >= 0 && [string match DFF* [get_property $cell ref_name]]} {
    puts $listing [string map {/ .} $name]
  }
}
close $listing

write_netlist -flat $out/netlist.v
