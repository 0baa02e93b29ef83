# SPARE GROUPS BY LEVEL
# Each unit's groups, the clock port of their flops and the names of the unit's registers
set spare_plans {
  manisa_vds {
    apb      3 pclk {u_apb.*}
    input    2 clk  {u_input.*}
    dispatch 2 clk  {u_dispatch.*}
    rob      3 clk  {u_rob.* u_tile_control.*}
    map      2 clk  {u_map_writer.* u_coord_writer.* u_map_stream.*}
    drain    2 clk  {u_drain_control.* u_column0.* u_column1.*}
    feature  2 clk  {u_feat_out.*}
  }
  vds_bank {
    lookup 2 clk {u_lookup.*}
    reduce 3 clk {u_reduce.*}
    fifo   1 clk {u_fifo.*}
    drain  2 clk {u_drain.*}
  }
}

# CELLS OF A GROUP
# Beside one tie-low cell
set spare_contents {
  dff  SDFHx1_ASAP7_75t_L  2
  inv  INVx1_ASAP7_75t_L   4
  nand NAND2x1_ASAP7_75t_L 4
  nor  NOR2x1_ASAP7_75t_L  4
  aoi  AOI22x1_ASAP7_75t_L 2
  oai  OAI22x1_ASAP7_75t_L 2
  xor  XOR2x1_ASAP7_75t_L  2
  buf  BUFx4_ASAP7_75t_L   2
}
set spare_tie_master TIELOx1_ASAP7_75t_L
