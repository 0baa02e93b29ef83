// One INT16 reduce lane: max or saturating sum with a sign-extended INT8 child.
module vds_bank_lane (
  input  wire        op_sum,
  input  wire [15:0] old_value,
  input  wire [7:0]  child,
  output wire [15:0] result
);

  wire [15:0] child_ext = {{8{child[7]}}, child};

  // SATURATING SUM
  wire [15:0] sum = old_value + child_ext;
  wire positive_overflow = ~old_value[15] & ~child[7] & sum[15];
  wire negative_overflow = old_value[15] & child[7] & ~sum[15];
  wire [15:0] saturated = positive_overflow ? 16'h7fff : (negative_overflow ? 16'h8000 : sum);

  // MAXIMUM
  wire child_greater = ($signed(child_ext) > $signed(old_value));
  wire [15:0] maximum = child_greater ? child_ext : old_value;

  assign result = op_sum ? saturated : maximum;

endmodule
