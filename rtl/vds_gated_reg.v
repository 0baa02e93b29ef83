// Register of any width behind one clock gate.
module vds_gated_reg #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             enable,
  input  wire             scan_en,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  wire gated_clk;

  vds_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    q <= d;

endmodule
