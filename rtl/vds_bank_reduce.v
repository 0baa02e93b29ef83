// Feature reduce pipeline of one bank: queue, read, compute and write-back stages.
module vds_bank_reduce #(
  parameter LANES = 16
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         op_sum,

  input  wire         push_valid,
  input  wire [8:0]   push_slot,
  input  wire         push_new,
  input  wire [127:0] push_feat,
  output wire [2:0]   load,          // queue entries plus the issue stage

  output wire [3:0]   feat_ce,
  output wire [3:0]   feat_we,
  output wire [7:0]   feat_addr0,
  output wire [7:0]   feat_addr1,
  output wire [7:0]   feat_addr2,
  output wire [7:0]   feat_addr3,
  output wire [127:0] feat_wdata0,
  output wire [127:0] feat_wdata1,
  output wire [127:0] feat_wdata2,
  output wire [127:0] feat_wdata3,
  input  wire [127:0] feat_rdata0,
  input  wire [127:0] feat_rdata1,
  input  wire [127:0] feat_rdata2,
  input  wire [127:0] feat_rdata3,

  output wire         busy
);

  localparam BEATS = 16 / LANES;
  localparam WIDTH = LANES * 16;
  localparam CHILD = LANES * 8;

  // REDUCE QUEUE
  reg  [1:0] rq_write_ptr;
  reg  [1:0] rq_read_ptr;
  reg  [2:0] rq_count;

  reg          rq_empty;
  wire [137:0] rq_entry [0:3];

  reg          r0_valid;
  wire         r0_done;
  wire         r0_free = ~r0_valid | r0_done;
  wire         bypass = push_valid & rq_empty & r0_free;
  wire         rq_write = push_valid & ~bypass;
  wire         rq_read = r0_free & ~rq_empty;

  wire [2:0] rq_count_next = rq_count + {2'd0, rq_write} - {2'd0, rq_read};

  always @(posedge clk) begin
    if (reset) begin
      rq_write_ptr <= 2'd0;
      rq_read_ptr <= 2'd0;
      rq_count <= 3'd0;
      rq_empty <= 1'b1;
    end else begin
      if (rq_write)
        rq_write_ptr <= rq_write_ptr + 2'd1;
      if (rq_read)
        rq_read_ptr <= rq_read_ptr + 2'd1;
      rq_count <= rq_count_next;
      rq_empty <= (rq_count_next == 3'd0);
    end
  end

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_queue
      wire gated_clk;
      reg [137:0] data;

      vds_clock_gate u_gate (
        .clk         (clk),
        .enable      (rq_write & (rq_write_ptr == i)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= {push_feat, push_new, push_slot};
      end

      assign rq_entry[i] = data;
    end
  endgenerate

  assign load = rq_count + {2'd0, r0_valid};

  // R0 ISSUE STAGE
  reg  [8:0]   r0_slot;
  reg          r0_new;
  reg  [127:0] r0_feat;
  wire         r0_half;

  wire         r0_load = r0_free & (~rq_empty | push_valid);
  wire [137:0] r0_source = rq_empty ? {push_feat, push_new, push_slot} : rq_entry[rq_read_ptr];

  always @(posedge clk) begin
    if (reset)
      r0_valid <= 1'b0;
    else if (r0_load)
      r0_valid <= 1'b1;
    else if (r0_done)
      r0_valid <= 1'b0;
  end

  wire r0_clk;

  vds_clock_gate u_gate_r0 (
    .clk         (clk),
    .enable      (r0_load),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always @(posedge r0_clk) begin
    r0_slot <= r0_source[8:0];
    r0_new <= r0_source[9];
    r0_feat <= r0_source[137:10];
  end

  reg          c_valid;
  reg  [8:0]   c_slot;
  wire         c_half;
  reg          c_init;              // new parent, row from the child alone
  reg          c_from_write;        // old row is the result now in W
  reg          c_from_forward;      // old row was copied from W
  reg  [CHILD-1:0] c_feat;
  reg  [WIDTH-1:0] c_forward;

  reg          w_valid;
  reg  [8:0]   w_slot;
  wire         w_half;
  reg  [WIDTH-1:0] w_row;

  // Forwarding by slot and half: the beat in C will be in W when this one computes,
  // and the beat in W is copied now because it leaves before this one computes.
  wire match_c = c_valid & (c_slot == r0_slot) & (c_half == r0_half);
  wire match_w = w_valid & (w_slot == r0_slot) & (w_half == r0_half);
  wire needs_read = ~r0_new & ~match_c & ~match_w;

  // A read on the macro that W writes in this cycle waits, so the write goes first
  wire same_macro = (w_slot[0] == r0_slot[0]) & (w_half == r0_half);
  wire conflict = needs_read & w_valid & same_macro;
  wire issue = r0_valid & ~conflict;
  wire last_beat = (BEATS == 1) | r0_half;
  assign r0_done = issue & last_beat;

  wire from_write = ~r0_new & match_c;
  wire from_forward = ~r0_new & ~match_c & match_w;
  wire [CHILD-1:0] beat_feat;

  generate
    if (BEATS == 1) begin : g_one_beat
      assign r0_half = 1'b0;
      assign c_half = 1'b0;
      assign w_half = 1'b0;
      assign beat_feat = r0_feat;
    end else begin : g_two_beats
      reg r0_half_q;
      reg c_half_q;
      reg w_half_q;

      always @(posedge clk) begin
        if (reset | r0_load)
          r0_half_q <= 1'b0;
        else if (issue)
          r0_half_q <= 1'b1;
      end

      always @(posedge clk) begin
        c_half_q <= r0_half_q;
        w_half_q <= c_half_q;
      end

      assign r0_half = r0_half_q;
      assign c_half = c_half_q;
      assign w_half = w_half_q;
      assign beat_feat = r0_half_q ? r0_feat[127:64] : r0_feat[63:0];
    end
  endgenerate

  // C COMPUTE STAGE
  always @(posedge clk) begin
    if (reset)
      c_valid <= 1'b0;
    else
      c_valid <= issue;
  end

  wire c_clk;
  wire c_forward_clk;

  vds_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  vds_clock_gate u_gate_c_forward (
    .clk         (clk),
    .enable      (issue & from_forward),
    .test_enable (scan_en),
    .gated_clk   (c_forward_clk)
  );

  always @(posedge c_clk) begin
    c_slot <= r0_slot;
    c_init <= r0_new;
    c_from_write <= from_write;
    c_from_forward <= from_forward;
    c_feat <= beat_feat;
  end

  always @(posedge c_forward_clk) begin
    c_forward <= w_row;
  end

  wire [WIDTH-1:0] ram_row;

  generate
    if (BEATS == 1) begin : g_ram_pair
      assign ram_row = c_slot[0] ? {feat_rdata3, feat_rdata2} : {feat_rdata1, feat_rdata0};
    end else begin : g_ram_half
      wire [1:0] macro = {c_slot[0], c_half};
      assign ram_row = (macro == 2'd0) ? feat_rdata0 :
                       (macro == 2'd1) ? feat_rdata1 :
                       (macro == 2'd2) ? feat_rdata2 : feat_rdata3;
    end
  endgenerate

  // The loop from W back into W has lanes of its own, so the source select of the
  // other rows is not on it.
  wire [WIDTH-1:0] other_row = c_from_forward ? c_forward : ram_row;
  wire [WIDTH-1:0] loop_result;
  wire [WIDTH-1:0] other_result;
  wire [WIDTH-1:0] child_row;
  wire [WIDTH-1:0] new_row;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      assign child_row[16*i +: 16] = {{8{c_feat[8*i+7]}}, c_feat[8*i +: 8]};

      vds_bank_lane u_loop_lane (
        .op_sum    (op_sum),
        .old_value (w_row[16*i +: 16]),
        .child     (c_feat[8*i +: 8]),
        .result    (loop_result[16*i +: 16])
      );

      vds_bank_lane u_lane (
        .op_sum    (op_sum),
        .old_value (other_row[16*i +: 16]),
        .child     (c_feat[8*i +: 8]),
        .result    (other_result[16*i +: 16])
      );
    end
  endgenerate

  assign new_row = c_init ? child_row : (c_from_write ? loop_result : other_result);

  // W WRITE STAGE
  always @(posedge clk) begin
    if (reset)
      w_valid <= 1'b0;
    else
      w_valid <= c_valid;
  end

  wire w_clk;

  vds_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always @(posedge w_clk) begin
    w_slot <= c_slot;
    w_row <= new_row;
  end

  // FEATURE MACRO PORTS
  wire [3:0] macro_write;
  wire [3:0] macro_read;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_port
      localparam [0:0] PAIR = (i >= 2);
      localparam [0:0] HALF = (i % 2 == 1);

      if (BEATS == 1) begin : g_pair
        assign macro_write[i] = w_valid & (w_slot[0] == PAIR);
        assign macro_read[i] = issue & needs_read & (r0_slot[0] == PAIR);
      end else begin : g_half
        assign macro_write[i] = w_valid & (w_slot[0] == PAIR) & (w_half == HALF);
        assign macro_read[i] = issue & needs_read & (r0_slot[0] == PAIR) & (r0_half == HALF);
      end
    end
  endgenerate

  assign feat_ce = macro_write | macro_read;
  assign feat_we = macro_write;
  assign feat_addr0 = macro_write[0] ? w_slot[8:1] : r0_slot[8:1];
  assign feat_addr1 = macro_write[1] ? w_slot[8:1] : r0_slot[8:1];
  assign feat_addr2 = macro_write[2] ? w_slot[8:1] : r0_slot[8:1];
  assign feat_addr3 = macro_write[3] ? w_slot[8:1] : r0_slot[8:1];

  generate
    if (BEATS == 1) begin : g_wdata_pair
      assign feat_wdata0 = w_row[127:0];
      assign feat_wdata1 = w_row[255:128];
      assign feat_wdata2 = w_row[127:0];
      assign feat_wdata3 = w_row[255:128];
    end else begin : g_wdata_half
      assign feat_wdata0 = w_row;
      assign feat_wdata1 = w_row;
      assign feat_wdata2 = w_row;
      assign feat_wdata3 = w_row;
    end
  endgenerate

  assign busy = ~rq_empty | r0_valid | c_valid | w_valid;

endmodule
