read_db $::env(INPUT_DB)

# Fill and tap cells carry no signal, so both netlists leave them out, as the sign-off netlists do
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUTPUT_PG_NETLIST)
