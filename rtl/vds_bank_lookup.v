// Bucket lookup, probing, slot allocation and insert buffer of one bank.
module vds_bank_lookup (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         head_valid,
  input  wire [175:0] head_data,     // {tag, feat, row, key}
  output wire         pop,

  input  wire         issue_enable,
  input  wire         slot_clear,
  input  wire [3:0]   probe_limit,
  input  wire [2:0]   reduce_load,
  output reg  [9:0]   slot_count,

  output wire [1:0]   bkt_ce,
  output wire [1:0]   bkt_we,
  output wire [7:0]   bkt_addr0,
  output wire [7:0]   bkt_addr1,
  output wire [127:0] bkt_wdata0,
  output wire [127:0] bkt_wdata1,
  input  wire [127:0] bkt_rdata0,
  input  wire [127:0] bkt_rdata1,

  output wire         rsp_valid,
  output wire [5:0]   rsp_tag,
  output wire [8:0]   rsp_slot,
  output wire         rsp_new,
  output wire [1:0]   rsp_status,

  output wire         push_valid,
  output wire [8:0]   push_slot,
  output wire         push_new,
  output wire [127:0] push_feat,

  output wire         busy
);

  localparam [1:0] MAPPED = 2'd0;
  localparam [1:0] FULL = 2'd1;
  localparam [1:0] PROBE = 2'd2;

  // STAGE REGISTERS
  reg  [1:0]   replay_valid;
  reg  [175:0] replay_data0;
  reg  [175:0] replay_data1;

  reg          l0_valid;
  reg  [32:0]  l0_key;
  reg  [8:0]   l0_row;
  reg  [3:0]   l0_count;
  reg  [127:0] l0_feat;
  reg  [5:0]   l0_tag;

  reg          l1_valid;
  reg  [32:0]  l1_key;
  reg  [8:0]   l1_row;
  reg  [3:0]   l1_count;
  reg  [127:0] l1_feat;
  reg  [5:0]   l1_tag;
  reg          l1_row_fwd;          // same row as the lookup one ahead
  reg          l1_key_fwd;          // same key as the lookup one ahead
  reg          l1_image_valid;
  reg  [85:0]  l1_image;

  reg          l2_valid;            // resolved, drives rsp_valid
  reg          l2_probe;
  reg          l2_insert;
  reg          l2_push;
  reg  [1:0]   l2_status;
  reg  [8:0]   l2_slot;
  reg          l2_new;
  reg  [5:0]   l2_tag;
  reg  [32:0]  l2_key;
  reg  [8:0]   l2_row;
  reg  [8:0]   l2_row_next;
  reg  [3:0]   l2_count_next;
  reg  [127:0] l2_feat;
  reg  [85:0]  l2_image;            // row as compared, before the insert

  // ISSUE
  wire [2:0] ib_count_next;
  wire       ib_empty;

  wire [2:0] in_flight = {2'd0, l1_valid} + {2'd0, l0_valid};
  wire [3:0] ib_need = {1'b0, ib_count_next} + {1'b0, in_flight};
  wire [3:0] rq_need = {1'b0, reduce_load} + {3'd0, l2_push} + {1'b0, in_flight};
  wire       room = (ib_need <= 4'd3) & (rq_need <= 4'd4);

  // A probing lookup in L2 reloads L0 itself, and everything behind it goes to the replay queue
  wire squash = l2_probe;
  wire issue_new = issue_enable & ~squash & room & (replay_valid[0] | head_valid);
  wire l0_load = squash | issue_new;

  assign pop = issue_new & ~replay_valid[0];
  wire replay_pop = issue_new & replay_valid[0];

  wire [175:0] issue_data = replay_valid[0] ? replay_data0 : head_data;

  always @(posedge clk) begin
    if (reset)
      l0_valid <= 1'b0;
    else
      l0_valid <= l0_load;
  end

  wire l0_clk;

  vds_clock_gate u_gate_l0 (
    .clk         (clk),
    .enable      (l0_load),
    .test_enable (scan_en),
    .gated_clk   (l0_clk)
  );

  always @(posedge l0_clk) begin
    if (squash) begin
      l0_key <= l2_key;
      l0_row <= l2_row_next;
      l0_count <= l2_count_next;
      l0_feat <= l2_feat;
      l0_tag <= l2_tag;
    end else begin
      l0_key <= issue_data[32:0];
      l0_row <= issue_data[41:33];
      l0_count <= 4'd0;
      l0_feat <= issue_data[169:42];
      l0_tag <= issue_data[175:170];
    end
  end

  // REPLAY QUEUE
  // Squashed lookups are younger than the probing one and older than the queue, and never more than two.
  wire [175:0] l1_entry = {l1_tag, l1_feat, l1_row, l1_key};
  wire [175:0] l0_entry = {l0_tag, l0_feat, l0_row, l0_key};

  wire [175:0] squash_first = l1_valid ? l1_entry : (l0_valid ? l0_entry : replay_data0);
  wire [175:0] squash_second = l1_valid ? (l0_valid ? l0_entry : replay_data0) : (l0_valid ? replay_data0 : replay_data1);
  wire [2:0]   squash_count = {2'd0, l1_valid} + {2'd0, l0_valid} + {2'd0, replay_valid[0]} + {2'd0, replay_valid[1]};

  always @(posedge clk) begin
    if (reset)
      replay_valid <= 2'b00;
    else if (squash)
      replay_valid <= {squash_count >= 3'd2, squash_count != 3'd0};
    else if (replay_pop)
      replay_valid <= {1'b0, replay_valid[1]};
  end

  wire replay_clk;

  vds_clock_gate u_gate_replay (
    .clk         (clk),
    .enable      (squash | replay_pop),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always @(posedge replay_clk) begin
    if (squash) begin
      replay_data0 <= squash_first;
      replay_data1 <= squash_second;
    end else begin
      replay_data0 <= replay_data1;
    end
  end

  // L0 HAZARD CHECKS
  wire         ib_match;
  wire [85:0]  ib_match_image;

  // The new bucket is placed from L2 registers, which keeps the bucket valid bits
  // of the read data off a row-wide select.
  wire [42:0] l2_bucket = {1'b1, l2_key, l2_slot};
  wire [85:0] l2_row_image = l2_image[42] ? {l2_bucket, l2_image[42:0]} : {l2_image[85:43], l2_bucket};

  wire l2_push_same_row = l2_insert & (l2_row == l0_row);

  always @(posedge clk) begin
    if (reset)
      l1_valid <= 1'b0;
    else
      l1_valid <= l0_valid & ~squash;
  end

  wire l1_clk;
  wire l1_image_clk;

  vds_clock_gate u_gate_l1 (
    .clk         (clk),
    .enable      (l0_valid),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  vds_clock_gate u_gate_l1_image (
    .clk         (clk),
    .enable      (l0_valid & (l2_push_same_row | ib_match)),
    .test_enable (scan_en),
    .gated_clk   (l1_image_clk)
  );

  always @(posedge l1_clk) begin
    l1_key <= l0_key;
    l1_row <= l0_row;
    l1_count <= l0_count;
    l1_feat <= l0_feat;
    l1_tag <= l0_tag;
    l1_row_fwd <= l1_valid & (l1_row == l0_row);
    l1_key_fwd <= l1_valid & (l1_key == l0_key);
    l1_image_valid <= l2_push_same_row | ib_match;
  end

  always @(posedge l1_image_clk) begin
    l1_image <= l2_push_same_row ? l2_row_image : ib_match_image;
  end

  // L1 COMPARE
  // Only the image select and the two key compares sit behind the bucket read data.
  wire use_l2_image = l1_row_fwd & l2_insert;
  wire use_fwd_image = ~use_l2_image & l1_image_valid;
  wire use_ram0 = ~use_l2_image & ~l1_image_valid & ~l1_row[0];
  wire use_ram1 = ~use_l2_image & ~l1_image_valid & l1_row[0];

  // Bits 63:43 of each bucket field are zero and not kept
  wire [85:0] ram_image0 = {bkt_rdata0[106:64], bkt_rdata0[42:0]};
  wire [85:0] ram_image1 = {bkt_rdata1[106:64], bkt_rdata1[42:0]};

  wire [85:0] image = ({86{use_l2_image}} & l2_row_image)
                    | ({86{use_fwd_image}} & l1_image)
                    | ({86{use_ram0}} & ram_image0)
                    | ({86{use_ram1}} & ram_image1);

  wire [42:0] bucket0 = image[42:0];
  wire [42:0] bucket1 = image[85:43];

  wire hit0 = bucket0[42] & (bucket0[41:9] == l1_key);
  wire hit1 = bucket1[42] & (bucket1[41:9] == l1_key);
  wire row_full = bucket0[42] & bucket1[42];
  wire miss = ~hit0 & ~hit1;

  wire take_older = l1_key_fwd & l2_valid;
  wire at_limit = (l1_count == probe_limit);
  wire probe_needed = ~take_older & miss & row_full & ~at_limit;
  wire probe_drop = ~take_older & miss & row_full & at_limit;
  wire full_drop = ~take_older & miss & ~row_full & slot_count[9];
  wire insert = ~take_older & miss & ~row_full & ~slot_count[9];
  wire mapped = take_older ? (l2_status == MAPPED) : ~miss | insert;
  wire alive = l1_valid & ~squash;

  wire [8:0] found_slot = ({9{hit0}} & bucket0[8:0])
                        | ({9{hit1}} & bucket1[8:0])
                        | ({9{insert}} & slot_count[8:0]);

  always @(posedge clk) begin
    if (reset) begin
      l2_valid <= 1'b0;
      l2_probe <= 1'b0;
      l2_insert <= 1'b0;
      l2_push <= 1'b0;
    end else begin
      l2_valid <= alive & ~probe_needed;
      l2_probe <= alive & probe_needed;
      l2_insert <= alive & insert;
      l2_push <= alive & mapped;
    end
  end

  wire l2_clk;

  vds_clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always @(posedge l2_clk) begin
    l2_status <= take_older ? l2_status : (probe_drop ? PROBE : (full_drop ? FULL : MAPPED));
    l2_slot <= take_older ? l2_slot : found_slot;
    l2_new <= insert;
    l2_tag <= l1_tag;
    l2_key <= l1_key;
    l2_row <= l1_row;
    l2_row_next <= l1_row + 9'd1;
    l2_count_next <= l1_count + 4'd1;
    l2_feat <= l1_feat;
    l2_image <= image;
  end

  // SLOT COUNTER
  always @(posedge clk) begin
    if (reset | slot_clear)
      slot_count <= 10'd0;
    else if (alive & insert)
      slot_count <= slot_count + 10'd1;
  end

  // INSERT BUFFER
  wire [1:0]   ib_write;
  wire [7:0]   ib_addr0;
  wire [7:0]   ib_addr1;
  wire [85:0]  ib_data0;
  wire [85:0]  ib_data1;
  wire [1:0]   macro_read = {l0_valid & l0_row[0], l0_valid & ~l0_row[0]};

  vds_bank_insert_buffer u_insert_buffer (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (l2_insert),
    .push_row    (l2_row),
    .push_image  ({l2_row_image[85:43], l2_row_image[41:0]}),
    .macro_read  (macro_read),
    .lookup_row  (l0_row),
    .match       (ib_match),
    .match_image (ib_match_image),
    .write       (ib_write),
    .write_addr0 (ib_addr0),
    .write_addr1 (ib_addr1),
    .write_data0 (ib_data0),
    .write_data1 (ib_data1),
    .count_next  (ib_count_next),
    .empty       (ib_empty)
  );

  // BUCKET MACRO PORTS
  assign bkt_ce = macro_read | ib_write;
  assign bkt_we = ib_write;
  assign bkt_addr0 = macro_read[0] ? l0_row[8:1] : ib_addr0;
  assign bkt_addr1 = macro_read[1] ? l0_row[8:1] : ib_addr1;
  assign bkt_wdata0 = {21'd0, ib_data0[85:43], 21'd0, ib_data0[42:0]};
  assign bkt_wdata1 = {21'd0, ib_data1[85:43], 21'd0, ib_data1[42:0]};

  // RESULTS
  assign rsp_valid = l2_valid;
  assign rsp_tag = l2_tag;
  assign rsp_slot = l2_slot;
  assign rsp_new = l2_new;
  assign rsp_status = l2_status;

  assign push_valid = l2_push;
  assign push_slot = l2_slot;
  assign push_new = l2_new;
  assign push_feat = l2_feat;

  assign busy = l0_valid | l1_valid | l2_valid | l2_probe | (|replay_valid) | ~ib_empty;

endmodule
