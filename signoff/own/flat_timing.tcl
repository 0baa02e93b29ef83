source [file join [file dirname [info script]] load_flat.tcl]
set mode $::env(MODE)

# CONSTRAINTS
# The grade's period file comes first. Reports and figures of the 1 GHz grade carry its name.
set grade $::env(GRADE)
set tag [expr {$grade eq "900mhz" ? "" : "_$grade"}]
set ::clock_tree_built 1
read_sdc constraints/clk_${grade}.sdc
read_sdc constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]

# In shift, scan_en holds the clock gates' SE at 1, and the timer then passes no rising edge through them,
# since their clock arcs are conditional. Every gated register would go untimed. The gates' SE pins are set
# to 0 instead, which leaves their clock arcs as in func, while the scan flops keep SE at 1.
if {[string match *shift $mode]} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}

# The bank's macros keep the 10% derate of their typical-only view, which the bank's own constraints set and
# the top's do not
if {$design eq "manisa_vds"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}

# Every endpoint must be timed
with_output_to_variable findings { check_setup -verbose }
if {[string trim $findings] ne ""} {
  puts $findings
  puts "CHECK FAIL"
  exit 1
}

# BOUNDARY
# At the top, the paths through the banks' pins. The bank alone has its ports instead, with the budgets
# that its own constraints give them.
if {$design eq "manisa_vds"} {
  set into [list -through [get_pins u_bank*/* -filter "direction == input"]]
  set out_of [list -through [get_pins u_bank*/* -filter "direction == output"]]
} else {
  set into [list -from [all_inputs -no_clocks]]
  set out_of [list -to [all_outputs]]
}

# SLACK
set report build/own/flat_timing/$::env(LEVEL)_${mode}_${corner}${tag}.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -digits 1 > $report
report_checks -path_delay min -digits 1 >> $report
set figures {}
dict set figures setup [worst_slack -max]
dict set figures hold [worst_slack -min]
foreach {name through delay} [list into_setup $into max into_hold $into min out_setup $out_of max out_hold $out_of min] {
  set paths [find_timing_paths {*}$through -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts "no path for $name"
    puts "CHECK FAIL"
    exit 1
  }
  set path [lindex $paths 0]
  dict set figures $name [get_property $path slack]
  puts [format "worst %s: %.1f ps from %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks {*}$through -path_delay $delay -digits 1 >> $report
}

# FIGURES
set passed 1
dict for {name slack} $figures {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "no slack for $name"
    set passed 0
    continue
  }
  puts [format "FIGURE %s_slack_%s_%s%s_ps %.1f" $name $mode $corner $tag $slack]
  if {$slack < 0} {
    set passed 0
  }
}
if {$passed} {
  puts "CHECK PASS"
} else {
  puts "CHECK FAIL"
  exit 1
}
