// Two register stages from the bank array back to the west column.
module vds_return (
  input  wire        clk,
  input  wire        reset_n,

  input  wire [3:0]  rsp_valid,
  input  wire [23:0] rsp_tag,
  input  wire [35:0] rsp_slot,
  input  wire [3:0]  rsp_new,
  input  wire [7:0]  rsp_status,
  input  wire [3:0]  req_credit,
  input  wire [3:0]  rsp_idle,

  output reg  [3:0]  result_valid,
  output reg  [23:0] result_tag,
  output reg  [35:0] result_slot,
  output reg  [3:0]  result_new,
  output reg  [7:0]  result_status,
  output reg  [3:0]  credit_return,
  output reg  [3:0]  bank_idle
);

  reg [3:0]  stage_valid;
  reg [23:0] stage_tag;
  reg [35:0] stage_slot;
  reg [3:0]  stage_new;
  reg [7:0]  stage_status;
  reg [3:0]  stage_credit;
  reg [3:0]  stage_idle;

  // RESULT FIELDS
  always @(posedge clk) begin
    stage_tag    <= rsp_tag;
    stage_slot   <= rsp_slot;
    stage_new    <= rsp_new;
    stage_status <= rsp_status;
    result_tag    <= stage_tag;
    result_slot   <= stage_slot;
    result_new    <= stage_new;
    result_status <= stage_status;
  end

  // VALID, CREDIT AND IDLE
  always @(posedge clk) begin
    if (!reset_n) begin
      stage_valid   <= 4'd0;
      stage_credit  <= 4'd0;
      stage_idle    <= 4'd0;
      result_valid  <= 4'd0;
      credit_return <= 4'd0;
      bank_idle     <= 4'd0;
    end else begin
      stage_valid   <= rsp_valid;
      stage_credit  <= req_credit;
      stage_idle    <= rsp_idle;
      result_valid  <= stage_valid;
      credit_return <= stage_credit;
      bank_idle     <= stage_idle;
    end
  end

endmodule
