# INPUTS
# Sign-off's own netlist and extraction of each level. The top is timed flat, with the bank's netlist
# under each u_bankN and the bank's extraction read once for each copy.
set corner $::env(CORNER)
set bank_out build/signoff/vds_bank
set top_out build/signoff/manisa_vds
if {[info exists ::env(BANK_OUT)]} {
  set bank_out $::env(BANK_OUT)
}
if {[info exists ::env(TOP_OUT)]} {
  set top_out $::env(TOP_OUT)
}
if {$::env(LEVEL) eq "top"} {
  set design manisa_vds
  set netlists [list $top_out/layout/final.v $bank_out/layout/final.v]
  set parasitics [list $top_out/parasitics/$corner.spef $bank_out/parasitics/$corner.spef]
} elseif {$::env(LEVEL) eq "bank"} {
  set design vds_bank
  set netlists [list $bank_out/layout/final.v]
  set parasitics [list $bank_out/parasitics/$corner.spef]
} else {
  puts "no level $::env(LEVEL): bank or top"
  puts "CHECK FAIL"
  exit 1
}
foreach path [concat $::env(LIB_FILES) $netlists $parasitics] {
  if {![file readable $path]} {
    puts "missing input $path"
    puts "CHECK FAIL"
    exit 1
  }
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# PARASITICS
if {$design eq "manisa_vds"} {
  set banks [get_cells u_bank*]
  if {[llength $banks] != 4} {
    puts "the top has [llength $banks] banks, not 4"
    puts "CHECK FAIL"
    exit 1
  }
  read_spef [lindex $parasitics 0]
  foreach bank $banks {
    read_spef -path [get_full_name $bank] [lindex $parasitics 1]
  }
} else {
  read_spef [lindex $parasitics 0]
}
