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

  wire [257:0] row_word;

  vds_gated_reg #(.WIDTH(258)) u_row_reg (
    .clk     (clk),
    .enable  (lower_valid | upper_valid),
    .scan_en (scan_en),
    .d       (lower_valid ? {1'b0, lower_last, lower_data} : {1'b1, upper_last, upper_data}),
    .q       (row_word)
  );

  assign row_upper = row_word[257];
  assign row_last  = row_word[256];
  assign row_data  = row_word[255:0];

  always @(posedge clk) begin
    if (!reset_n)
      row_valid <= 1'b0;
    else
      row_valid <= lower_valid | upper_valid;
  end

endmodule
