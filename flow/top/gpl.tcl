source flow/load.tcl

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
# Sixteen groups in the logic of the units where metal fixes land (the specification's "Spare cells" section):
# the APB block on pclk, the others on clk. The trunk's stops, with the clock pin's corner at the first of
# them, are kept 10 um clear.
set spare_plan {
  apb      3 pclk {u_apb.*}
  input    2 clk  {u_input.*}
  dispatch 2 clk  {u_dispatch.*}
  rob      3 clk  {u_rob.* u_tile_control.*}
  map      2 clk  {u_map_writer.* u_coord_writer.* u_map_stream.*}
  drain    2 clk  {u_drain_control.* u_column0.* u_column1.*}
  feature  2 clk  {u_feat_out.*}
}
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
