// Revision byte of the ID register, set by metal.
//
// Each bit of the byte is the output of a tie cell of its own: bit 0 of a tie-high cell, bits 1 to 7 of
// tie-low cells, for revision 0x01. Synthesis keeps this module whole with its ports, so no constant passes
// its border and the APB read logic takes every bit from a tie cell's wire; layout keeps the cells and their
// nets. A metal revision changes the byte by moving a bit's wire from one tie cell's output to another's
// (a 1 to the tie-high cell, a 0 to any tie-low cell), with no change to the base layers.
module vds_revision_id (
  output wire [7:0] revision
);

  TIEHIx1_ASAP7_75t_R u_bit0 (.H (revision[0]));
  TIELOx1_ASAP7_75t_R u_bit1 (.L (revision[1]));
  TIELOx1_ASAP7_75t_R u_bit2 (.L (revision[2]));
  TIELOx1_ASAP7_75t_R u_bit3 (.L (revision[3]));
  TIELOx1_ASAP7_75t_R u_bit4 (.L (revision[4]));
  TIELOx1_ASAP7_75t_R u_bit5 (.L (revision[5]));
  TIELOx1_ASAP7_75t_R u_bit6 (.L (revision[6]));
  TIELOx1_ASAP7_75t_R u_bit7 (.L (revision[7]));

endmodule
