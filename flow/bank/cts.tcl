source flow/load_corners.tcl
source flow/summary.tcl
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro's clock pin lies at the far end of its channel, some 85 um from the nearest row. Each pin is
# taken off clk and given a BUFx12 of its own at the channel's mouth, whose input stays on clk. The tree
# builder balances that buffer as it does a clock gate, so the macros hang on the register tree instead of
# a macro tree of their own.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clock_net [$block findNet clk]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pin [$macro findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$macro getName] is clocked from [[$pin getNet] getName], not straight from clk"
  }
  set name [lindex [split [$macro getName] .] 0]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found pin_x pin_y
  $buffer setLocation [expr {$pin_x - [$macro_buffer getWidth] / 2}] [expr {[[$macro getBBox] yMax] + int(2.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# TREE
# LVT buffers only. -max_skew bounds the tree, its reserve for routing included, inside the bank's share
# of about 40 ps of the chip's 100 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 30

# CLOCK BUFFER SPREAD
# The buffers of the four macros' clock pins, with the tree's delay buffers for them, all BUFx12 and
# switching every cycle, gather at the channel mouths in the bank's bottom rows, the far end of the grid
# from its straps. Packed into 2.5 um of rows there they drew the static drop to 1.02% (limit 1.0%, g1).
# Each tree buffer keeps 12 free sites on either side, which spreads the cluster over about twice the rows.
set_placement_padding -instances [get_cells -filter "ref_name == BUFx12_ASAP7_75t_L" clkbuf_*] -left 12 -right 12
detailed_placement

# SCAN ORDER BY LEAF
source flow/scan_order.tcl

# CONSTRAINTS BEHIND THE TREE
# The port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints

# REPAIR
# Hold is repaired at both corners with 10 ps in hand, which the wires to come and the top's flat timing take
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_summary cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}

write_db $::env(OUTPUT_DB)
