// Two register stages from the west column to the bank array.
module vds_broadcast (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         bank_reset_n,

  input  wire [3:0]   issue_valid,
  input  wire [32:0]  issue_key,
  input  wire [8:0]   issue_row,
  input  wire [127:0] issue_feat,
  input  wire [5:0]   issue_tag,

  input  wire [3:0]   drain_start,
  input  wire [3:0]   drain_credit,
  input  wire         active_op,
  input  wire [3:0]   active_probe_limit,

  output reg  [3:0]   bank_rst_n,
  output reg  [3:0]   req_valid,
  output reg  [32:0]  req_key,
  output reg  [8:0]   req_row,
  output reg  [127:0] req_feat,
  output reg  [5:0]   req_tag,
  output reg  [3:0]   drn_start,
  output reg  [3:0]   drn_credit,
  output reg          cfg_op,
  output reg  [3:0]   cfg_probe_limit
);

  // STAGE 1
  reg [3:0]   stage_valid;
  reg [32:0]  stage_key;
  reg [8:0]   stage_row;
  reg [127:0] stage_feat;
  reg [5:0]   stage_tag;
  reg [3:0]   stage_drain_start;
  reg [3:0]   stage_drain_credit;

  always @(posedge clk) begin
    stage_key         <= issue_key;
    stage_row         <= issue_row;
    stage_feat        <= issue_feat;
    stage_tag         <= issue_tag;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      stage_valid        <= 4'd0;
      stage_drain_start  <= 4'd0;
      stage_drain_credit <= 4'd0;
    end else begin
      stage_valid        <= issue_valid;
      stage_drain_start  <= drain_start;
      stage_drain_credit <= drain_credit;
    end
  end

  // STAGE 2 AT THE ARRAY CENTRE
  // The active configuration register is the first stage of the
  // configuration, so it takes one register here.
  always @(posedge clk) begin
    req_key         <= stage_key;
    req_row         <= stage_row;
    req_feat        <= stage_feat;
    req_tag         <= stage_tag;
    cfg_op          <= active_op;
    cfg_probe_limit <= active_probe_limit;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      req_valid  <= 4'd0;
      drn_start  <= 4'd0;
      drn_credit <= 4'd0;
    end else begin
      req_valid  <= stage_valid;
      drn_start  <= stage_drain_start;
      drn_credit <= stage_drain_credit;
    end
  end

  // BANK RESET
  // One flop per bank from the synchroniser output, so the banks enter
  // reset at the same edge as the top's own registers.
  always @(posedge clk)
    bank_rst_n <= {4{bank_reset_n}};

endmodule
