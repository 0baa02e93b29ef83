// Bank partition: bucket lookup, parent insert, feature reduce and drain.
module vds_bank #(
  parameter LANES = 16
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         scan_en,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out,

  input  wire         req_valid,
  input  wire [32:0]  req_key,
  input  wire [8:0]   req_row,
  input  wire [127:0] req_feat,
  input  wire [5:0]   req_tag,
  output wire         req_credit,

  output wire         rsp_valid,
  output wire [5:0]   rsp_tag,
  output wire [8:0]   rsp_slot,
  output wire         rsp_new,
  output wire [1:0]   rsp_status,
  output reg          rsp_idle,

  input  wire         cfg_op,
  input  wire [3:0]   cfg_probe_limit,

  input  wire         drn_start,
  input  wire         drn_credit,
  output wire         drn_valid,
  output wire [255:0] drn_data,
  output wire         drn_last
);

  // Scan chains are stitched in layout
  assign scan_out = 12'd0;

  // INPUT REGISTERS
  reg       rst_q;
  reg       op_sum;
  reg [3:0] probe_limit;
  reg       start;
  reg       credit;

  wire reset = ~rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
    op_sum <= cfg_op;
    probe_limit <= cfg_probe_limit;
  end

  always @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      credit <= 1'b0;
    end else begin
      start <= drn_start;
      credit <= drn_credit;
    end
  end

  // REQUEST FIFO
  wire         head_valid;
  wire [175:0] head_data;
  wire         pop;
  wire         fifo_busy;

  vds_bank_fifo u_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_key    (req_key),
    .req_row    (req_row),
    .req_feat   (req_feat),
    .req_tag    (req_tag),
    .req_credit (req_credit),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .busy       (fifo_busy)
  );

  // LOOKUP
  wire         clear_active;
  wire [7:0]   clear_addr;
  wire         drain_busy;
  wire [9:0]   slot_count;
  wire [2:0]   reduce_load;
  wire         lookup_busy;

  wire [1:0]   lookup_ce;
  wire [1:0]   lookup_we;
  wire [7:0]   lookup_addr0;
  wire [7:0]   lookup_addr1;
  wire [127:0] lookup_wdata0;
  wire [127:0] lookup_wdata1;
  wire [127:0] bkt_rdata0;
  wire [127:0] bkt_rdata1;

  wire         push_valid;
  wire [8:0]   push_slot;
  wire         push_new;
  wire [127:0] push_feat;

  vds_bank_lookup u_lookup (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .pop          (pop),
    .issue_enable (~drain_busy & ~start),
    .slot_clear   (start),
    .probe_limit  (probe_limit),
    .reduce_load  (reduce_load),
    .slot_count   (slot_count),
    .bkt_ce       (lookup_ce),
    .bkt_we       (lookup_we),
    .bkt_addr0    (lookup_addr0),
    .bkt_addr1    (lookup_addr1),
    .bkt_wdata0   (lookup_wdata0),
    .bkt_wdata1   (lookup_wdata1),
    .bkt_rdata0   (bkt_rdata0),
    .bkt_rdata1   (bkt_rdata1),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag),
    .rsp_slot     (rsp_slot),
    .rsp_new      (rsp_new),
    .rsp_status   (rsp_status),
    .push_valid   (push_valid),
    .push_slot    (push_slot),
    .push_new     (push_new),
    .push_feat    (push_feat),
    .busy         (lookup_busy)
  );

  // BUCKET MACROS
  wire [1:0] bkt_ce = clear_active ? 2'b11 : lookup_ce;
  wire [1:0] bkt_we = clear_active ? 2'b11 : lookup_we;

  vds_sram_256x128 u_bkt0 (
    .clk   (clk),
    .ce    (bkt_ce[0]),
    .we    (bkt_we[0]),
    .addr  (clear_active ? clear_addr : lookup_addr0),
    .wdata (clear_active ? 128'd0 : lookup_wdata0),
    .rdata (bkt_rdata0)
  );

  vds_sram_256x128 u_bkt1 (
    .clk   (clk),
    .ce    (bkt_ce[1]),
    .we    (bkt_we[1]),
    .addr  (clear_active ? clear_addr : lookup_addr1),
    .wdata (clear_active ? 128'd0 : lookup_wdata1),
    .rdata (bkt_rdata1)
  );

  // REDUCE
  wire [3:0]   reduce_ce;
  wire [3:0]   reduce_we;
  wire [7:0]   reduce_addr0;
  wire [7:0]   reduce_addr1;
  wire [7:0]   reduce_addr2;
  wire [7:0]   reduce_addr3;
  wire [127:0] reduce_wdata0;
  wire [127:0] reduce_wdata1;
  wire [127:0] reduce_wdata2;
  wire [127:0] reduce_wdata3;
  wire [127:0] feat_rdata0;
  wire [127:0] feat_rdata1;
  wire [127:0] feat_rdata2;
  wire [127:0] feat_rdata3;
  wire         reduce_busy;

  vds_bank_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .op_sum      (op_sum),
    .push_valid  (push_valid),
    .push_slot   (push_slot),
    .push_new    (push_new),
    .push_feat   (push_feat),
    .load        (reduce_load),
    .feat_ce     (reduce_ce),
    .feat_we     (reduce_we),
    .feat_addr0  (reduce_addr0),
    .feat_addr1  (reduce_addr1),
    .feat_addr2  (reduce_addr2),
    .feat_addr3  (reduce_addr3),
    .feat_wdata0 (reduce_wdata0),
    .feat_wdata1 (reduce_wdata1),
    .feat_wdata2 (reduce_wdata2),
    .feat_wdata3 (reduce_wdata3),
    .feat_rdata0 (feat_rdata0),
    .feat_rdata1 (feat_rdata1),
    .feat_rdata2 (feat_rdata2),
    .feat_rdata3 (feat_rdata3),
    .busy        (reduce_busy)
  );

  // DRAIN AND CLEAR
  wire [1:0] drain_ce;
  wire [7:0] drain_addr;

  vds_bank_drain u_drain (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (start),
    .credit       (credit),
    .slot_count   (slot_count),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .read_ce      (drain_ce),
    .read_addr    (drain_addr),
    .feat_rdata0  (feat_rdata0),
    .feat_rdata1  (feat_rdata1),
    .feat_rdata2  (feat_rdata2),
    .feat_rdata3  (feat_rdata3),
    .drn_valid    (drn_valid),
    .drn_data     (drn_data),
    .drn_last     (drn_last),
    .busy         (drain_busy)
  );

  // FEATURE MACROS
  // The drain only runs on an idle bank, so it never meets a reduce access.
  vds_sram_256x128 u_feat0 (
    .clk   (clk),
    .ce    (drain_ce[0] | reduce_ce[0]),
    .we    (~drain_ce[0] & reduce_we[0]),
    .addr  (drain_ce[0] ? drain_addr : reduce_addr0),
    .wdata (reduce_wdata0),
    .rdata (feat_rdata0)
  );

  vds_sram_256x128 u_feat1 (
    .clk   (clk),
    .ce    (drain_ce[0] | reduce_ce[1]),
    .we    (~drain_ce[0] & reduce_we[1]),
    .addr  (drain_ce[0] ? drain_addr : reduce_addr1),
    .wdata (reduce_wdata1),
    .rdata (feat_rdata1)
  );

  vds_sram_256x128 u_feat2 (
    .clk   (clk),
    .ce    (drain_ce[1] | reduce_ce[2]),
    .we    (~drain_ce[1] & reduce_we[2]),
    .addr  (drain_ce[1] ? drain_addr : reduce_addr2),
    .wdata (reduce_wdata2),
    .rdata (feat_rdata2)
  );

  vds_sram_256x128 u_feat3 (
    .clk   (clk),
    .ce    (drain_ce[1] | reduce_ce[3]),
    .we    (~drain_ce[1] & reduce_we[3]),
    .addr  (drain_ce[1] ? drain_addr : reduce_addr3),
    .wdata (reduce_wdata3),
    .rdata (feat_rdata3)
  );

  // IDLE
  always @(posedge clk) begin
    if (reset)
      rsp_idle <= 1'b0;
    else
      rsp_idle <= ~start & ~fifo_busy & ~lookup_busy & ~reduce_busy & ~drain_busy;
  end

endmodule
