source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The bank's share of static drop is 1.0% of the supply. Six macros at 3.0 mW and the logic draw some 35 to
# 50 mA over the core, and the M1 and M2 rails are thin (about 30 ohm/um together). So each net gets an M5
# strap every 5.4 um, which leaves a cell at most 2.7 um of rail from a via stack away from the macros. M6
# straps every 5.4 um feed them and are the supply pins. The two nets alternate at half the pitch, so no pair
# of straps blocks a run of tracks. The M6 offset keeps every M6 strap clear of the macro halos' edge, where
# the M5 straps stop and a via would not fit.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# Each macro's supply pins are M4 bars across its width. M5 straps every 4.2 um pick them up, at least four
# of each net on a macro, and the core's M6 straps cross over them.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE -halo 1.08 -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.98 -pitch 4.2 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $::env(OUTPUT_DB)
