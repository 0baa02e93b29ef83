source flow/load.tcl
set macro_halo 1.0

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 are the top's own supply layers. M9 straps repeat every 12.5 um, so that a chip bump
# on the 50 um grid of each rail always lands on one. Where the bumps lie 50 um from the south
# edge, M8 at a 10 um pitch and M5 at 5.4 um left the drop under the macros over the top's 2%
# share; the pitches below keep it well under.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.5 -pitch 5.0 -offset 2.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 12.5 -offset 6.25 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The M5 to M8 stack lands on M6, a horizontal layer that may be at most 640 nm tall. Eight rows of cuts at
# 78 nm keep its pad at 600 nm, where the full width of the M8 strap gave 1.46 um.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANKS
# The bank's supply pins are its M6 straps; M7 straps over it join them to M8 and take a
# small share of the M7 tracks that the top's signals use over the banks.
define_pdn_grid -name banks -macro -cells vds_bank -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# SRAM MACROS
define_pdn_grid -name rams -macro -cells fakeram7_2048x39 -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# The south banks' VDD straps end inside the first M8 strap north of the bank, where the core grid's
# stack from an M5 strap in the channel reaches M8 too. The two stacks' V7 cuts and M7 ends then crowd each
# other and break the cut and end-of-line rules. The core stack's M6 to M7 and M7 to M8 vias are taken out
# there: the M5 strap meets M8 at the next M8 strap, and the bank strap meets this one through its own via.
set block [ord::get_db_block]
proc upper_vias {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M6 M7}} { lappend found $box }
    }
  }
  return $found
}
set removed 0
foreach net_name {VDD VSS} {
  set vias [upper_vias [$block findNet $net_name]]
  set wide [lmap box $vias {
    expr {[$box getDX] > 300 && [[[$box getBlockVia] getBottomLayer] getName] eq "M7" ? $box : [continue]}
  }]
  foreach box $vias {
    if {[$box getDX] > 300} continue
    foreach strap_via $wide {
      if {[$box xMin] < [$strap_via xMax] && [$box xMax] > [$strap_via xMin] &&
          [$box yMin] < [$strap_via yMax] && [$box yMax] > [$strap_via yMin]} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "core grid vias taken out under bank strap vias: $removed"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT_DB)
