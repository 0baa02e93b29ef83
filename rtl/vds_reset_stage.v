// Register stage in front of the core's reset tree.
module vds_reset_stage (
  input  wire clk,
  input  wire reset_n,
  input  wire scan_en,
  output wire late_reset_n
);

  // The core reset reaches several hundred registers. One more flop gives
  // that tree a cycle of its own; the ports are gated a cycle earlier.
  reg reset_delayed_n;

  always @(posedge clk)
    reset_delayed_n <= reset_n;

  assign late_reset_n = reset_delayed_n | scan_en;

endmodule
