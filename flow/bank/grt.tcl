set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/summary.tcl
set reports [file dirname $::env(OUTPUT_DB)]/reports
file mkdir $reports

# GLOBAL ROUTE
# Any overflow stops the stage
global_route -congestion_report_file $reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_summary grt_first

# MACRO CLOCK BALANCE
# The tree builder prices the long clock wire down each channel higher than the routed wire turns out, so
# some macros come in early. A macro clocked over 15 ps before the registers' mean gets one more buffer in
# front of its clock pin.
global_route -start_incremental
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [lindex [split [$inst getName] .] 0]
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  puts [format "%s/clk at %.1f ps, registers' mean %.1f ps" [$inst getName] $arrival $mean]
  if {$arrival < $mean - 15.0} {
    insert_buffer -net [get_property [get_nets -of_objects [get_pins [$inst getName]/clk]] name] \
      -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clkbuf_delay_$name -net_name clknet_delay_$name
  }
}

# REPAIR ON ROUTED WIRES
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
# No check and no repair: the technology LEF has no antenna rules, and check_antennas refuses to run without
# them (ANT-9700)

# REPORTS
estimate_parasitics -global_routing
stage_summary grt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}

write_db $::env(OUTPUT_DB)
