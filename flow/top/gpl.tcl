source flow/load.tcl

# REVISION TIES
# Each bit of ID's revision byte keeps its own tie cell and wire, which tie repair would merge or replace
set revision_ties [get_cells u_apb.u_revision_id.u_bit*]
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties]]

# DRAIN ROWS
# A drain row leaves its bank's channel edge and crosses the northern bank on M7, the one layer open over a
# bank, to the north band. Placement estimates price it at the average wire and ask for repeaters midway,
# which cannot stand on the bank and are legalised into the channels, where they crowd the request and
# result buses. The rows are left unbuffered here, and the congestion probe reports their slew on the
# layers that the router gives them.
set_dont_touch [get_nets -of_objects [get_pins {u_bank*/drn_data[*] u_bank*/drn_valid u_bank*/drn_last}]]

# FIRST PLACEMENT
# Timing-driven with the netlist left as it is, for the chains to be stitched from these places
global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0

# SPARE CELLS
# The trunk's stops, the clock pin's corner among them, are kept 10 um clear
source flow/top/trunk_stops.tcl
set spare_keepout {}
foreach stop [lindex [trunk_stops [ord::get_db_block] 4] 1] {
  lassign $stop x y
  lappend spare_keepout [list [expr {$x - 10.0}] [expr {$y - 10.0}] [expr {$x + 10.0}] [expr {$y + 10.0}]]
}
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
# scan_en is under case analysis, so buffer_ports leaves it out and it gets its buffer here
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_buffered

# SECOND PLACEMENT
global_placement -timing_driven -incremental -density 0.60

# REPAIR
# -case_ports also builds the tree of scan_en, which reaches every scan flop of the top
estimate_parasitics -placement
repair_design -case_ports
report_design_area

write_db $::env(OUTPUT_DB)
