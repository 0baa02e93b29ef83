// Reorder buffer of 64 children, written by tag and retired in order.
module vds_rob (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        alloc,
  input  wire [32:0] alloc_key,
  input  wire [1:0]  alloc_bank,
  output wire [5:0]  alloc_tag,
  output wire        rob_free,
  output wire        rob_empty,

  input  wire [3:0]  result_valid,
  input  wire [23:0] result_tag,
  input  wire [35:0] result_slot,
  input  wire [3:0]  result_new,
  input  wire [7:0]  result_status,

  output wire        retire_valid,
  output wire [32:0] retire_key,
  output wire [1:0]  retire_bank,
  output wire [8:0]  retire_slot,
  output wire        retire_new,
  output wire [1:0]  retire_status
);

  // POINTERS
  reg [5:0] tail;
  reg [6:0] count;
  reg       empty_flag;
  reg       free_flag;

  assign alloc_tag = tail;
  assign rob_empty = empty_flag;
  assign rob_free  = free_flag;

  // RESULT BUSES
  wire [11:0] result_word0 = {result_status[1:0], result_new[0], result_slot[8:0]};
  wire [11:0] result_word1 = {result_status[3:2], result_new[1], result_slot[17:9]};
  wire [11:0] result_word2 = {result_status[5:4], result_new[2], result_slot[26:18]};
  wire [11:0] result_word3 = {result_status[7:6], result_new[3], result_slot[35:27]};

  wire [63:0] hit0 = result_valid[0] ? (64'd1 << result_tag[5:0]) : 64'd0;
  wire [63:0] hit1 = result_valid[1] ? (64'd1 << result_tag[11:6]) : 64'd0;
  wire [63:0] hit2 = result_valid[2] ? (64'd1 << result_tag[17:12]) : 64'd0;
  wire [63:0] hit3 = result_valid[3] ? (64'd1 << result_tag[23:18]) : 64'd0;
  wire [63:0] result_hit = hit0 | hit1 | hit2 | hit3;

  wire [63:0] alloc_hit = alloc ? (64'd1 << tail) : 64'd0;

  // ENTRIES
  wire [64*35-1:0] entry_alloc;
  wire [64*12-1:0] entry_result;

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_entry
      wire [11:0] result_word = ({12{hit0[e]}} & result_word0) |
                                ({12{hit1[e]}} & result_word1) |
                                ({12{hit2[e]}} & result_word2) |
                                ({12{hit3[e]}} & result_word3);

      vds_gated_reg #(.WIDTH(35)) u_alloc_reg (
        .clk     (clk),
        .enable  (alloc_hit[e]),
        .scan_en (scan_en),
        .d       ({alloc_bank, alloc_key}),
        .q       (entry_alloc[e*35 +: 35])
      );

      vds_gated_reg #(.WIDTH(12)) u_result_reg (
        .clk     (clk),
        .enable  (result_hit[e]),
        .scan_en (scan_en),
        .d       (result_word),
        .q       (entry_result[e*12 +: 12])
      );
    end
  endgenerate

  // DONE FLAGS
  // Cleared at allocation, so they need no reset; only entries between
  // head and tail are ever read.
  reg [63:0] done;

  always @(posedge clk)
    done <= (done & ~alloc_hit) | result_hit;

  // RETIREMENT
  // The head is kept one-hot, so the read of the head entry is a flat
  // AND-OR instead of a decoder and a mux tree.
  reg  [63:0] head_select;
  reg  [34:0] head_alloc;
  reg  [11:0] head_result;
  integer     k;

  always @(*) begin
    head_alloc  = 35'd0;
    head_result = 12'd0;
    for (k = 0; k < 64; k = k + 1) begin
      head_alloc  = head_alloc  | ({35{head_select[k]}} & entry_alloc[k*35 +: 35]);
      head_result = head_result | ({12{head_select[k]}} & entry_result[k*12 +: 12]);
    end
  end

  assign retire_valid  = ~rob_empty & (|(done & head_select));
  assign retire_key    = head_alloc[32:0];
  assign retire_bank   = head_alloc[34:33];
  assign retire_slot   = head_result[8:0];
  assign retire_new    = head_result[9];
  assign retire_status = head_result[11:10];

  // POINTER UPDATE
  // Occupancy flags are registered, so dispatch and drain start from flops.
  wire [6:0] count_next = count + {6'd0, alloc} - {6'd0, retire_valid};

  always @(posedge clk) begin
    if (!reset_n) begin
      tail        <= 6'd0;
      head_select <= 64'd1;
      count       <= 7'd0;
      empty_flag  <= 1'b1;
      free_flag   <= 1'b1;
    end else begin
      count      <= count_next;
      empty_flag <= (count_next == 7'd0);
      free_flag  <= (count_next != 7'd64);
      if (alloc)
        tail <= tail + 6'd1;
      if (retire_valid)
        head_select <= {head_select[62:0], head_select[63]};
    end
  end

endmodule
