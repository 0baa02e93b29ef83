foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# READ BACK
# Any warning while the written SDC is read, such as a name that matches nothing, fails the check
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_FILE)} error]
set text [sta::redirect_string_end]
puts -nonewline $text
set warnings [regexp -all -line {^(Warning|Error)} $text]
if {$failed} {
  puts "FAIL read_sdc: $error"
}

set channel [open $::env(SDC_FILE)]
set references [llength [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]]]
close $channel
puts [format "%s: %d reference pins, setup WNS %.1f ps, hold WNS %.1f ps at the slow corner" [file tail $::env(SDC_FILE)] \
  $references [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {$failed || $warnings} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
