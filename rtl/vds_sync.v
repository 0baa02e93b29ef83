// Two-flop synchroniser without reset.
module vds_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  wire stage1_n;

  // Each flop inverts, so the second one restores the input polarity
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (q)
  );

endmodule
