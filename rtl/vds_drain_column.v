// 2:1 register stage of the drain rows at the top of one bank column.
module vds_drain_column (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         lower_valid,
  input  wire [255:0] lower_data,
  input  wire         lower_last,
  input  wire         upper_valid,
  input  wire [255:0] upper_data,
  input  wire         upper_last,

  output reg          row_valid,
  output wire [255:0] row_data,
  output wire         row_last,
  output wire         row_upper
);

  // ROW REGISTERS
  // Each bank of the column loads a register of its own, so a bank's drn_valid only enables a clock gate.
  // The 2:1 select follows the registers and comes from the flop row_from_upper, which records the bank
  // that loaded last; a row from the lower bank wins when both are valid.
  wire [256:0] lower_word;
  wire [256:0] upper_word;
  reg          row_from_upper;

  vds_gated_reg #(.WIDTH(257)) u_lower_reg (
    .clk     (clk),
    .enable  (lower_valid),
    .scan_en (scan_en),
    .d       ({lower_last, lower_data}),
    .q       (lower_word)
  );

  vds_gated_reg #(.WIDTH(257)) u_upper_reg (
    .clk     (clk),
    .enable  (upper_valid),
    .scan_en (scan_en),
    .d       ({upper_last, upper_data}),
    .q       (upper_word)
  );

  always @(posedge clk) begin
    if (lower_valid | upper_valid)
      row_from_upper <= ~lower_valid;
  end

  assign row_upper = row_from_upper;
  assign {row_last, row_data} = row_from_upper ? upper_word : lower_word;

  always @(posedge clk) begin
    if (!reset_n)
      row_valid <= 1'b0;
    else
      row_valid <= lower_valid | upper_valid;
  end

endmodule
