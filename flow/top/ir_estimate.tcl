source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit's LEF gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# POWER
# Each bank carries six 3.0 mW macros and its logic at the default activity (7 mW at the slow corner)
# with room for its clock tree; each 2048x39 takes the specification's 4.0 mW.
set bank_mw 30.0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vds_bank { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_mw * 1e-3}] }
    fakeram7_2048x39 { set_pdnsim_inst_power -inst [$inst getName] -power 4.0e-3 }
  }
}

# FEED POINTS
# The chip's bumps sit on a 50 um grid for each rail, VSS half a pitch from VDD. Each point lands on the
# M9 strap of its net nearest to the grid line.
proc strap_centres {net_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} { continue }
      lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

set die [$block getDieArea]
set volts 0.7
foreach {net offset} {VDD 25.0 VSS 0.0} {
  set straps [strap_centres $net]
  set sources [open $::env(REPORTS_DIR)/ir_$net.vsrc w]
  for {set x $offset} {$x * $dbu <= [$die xMax]} {set x [expr {$x + 50.0}]} {
    set nearest [lindex [lsort -real -command {apply {{a b} {upvar x x; upvar dbu dbu
      expr {abs($a - $x * $dbu) < abs($b - $x * $dbu) ? -1 : 1}}}} $straps] 0]
    for {set y [expr {$offset + 25.0}]} {$y * $dbu <= [$die yMax]} {set y [expr {$y + 50.0}]} {
      puts $sources [format "%.3f, %.3f, 1.6, %s" [expr {$nearest / double($dbu)}] $y [expr {$net eq "VDD" ? $volts : 0.0}]]
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
  analyze_power_grid -net $net -vsrc $::env(REPORTS_DIR)/ir_$net.vsrc -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
