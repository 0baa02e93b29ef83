// Hash register, bank credits and child dispatch.
module vds_dispatch (
  input  wire         clk,
  input  wire         reset_n,

  input  wire         head_last,
  input  wire [32:0]  head_key,
  input  wire [127:0] head_feat,
  input  wire         head_take,
  output wire         hold_free,

  input  wire         config_valid,
  input  wire         tile_end,
  output reg          tile_open,
  output reg          tile_closed,     // TLAST child dispatched

  input  wire         rob_free,
  input  wire [5:0]   rob_tag,
  output wire         rob_alloc,

  input  wire [3:0]   credit_return,

  output wire [3:0]   issue_valid,
  output wire [32:0]  issue_key,
  output wire [8:0]   issue_row,
  output wire [127:0] issue_feat,
  output wire [5:0]   issue_tag,
  output wire [1:0]   issue_bank,

  output reg  [13:0]  mapped_count,    // children with a map entry
  output reg  [13:0]  child_count,
  output reg  [13:0]  overflow_count
);

  localparam [13:0] MAP_SIZE  = 14'd12288;
  localparam [13:0] COUNT_MAX = 14'h3FFF;

  // HASH REGISTER
  wire [1:0] hash_bank;
  wire [8:0] hash_row;

  vds_hash u_hash (
    .key  (head_key),
    .bank (hash_bank),
    .row  (hash_row)
  );

  reg         hold_valid;
  reg         hold_last;
  reg [32:0]  hold_key;
  reg [127:0] hold_feat;
  reg [1:0]   hold_bank;
  reg [8:0]   hold_row;

  // CREDITS
  reg [3:0] credit0;
  reg [3:0] credit1;
  reg [3:0] credit2;
  reg [3:0] credit3;

  reg [3:0] credit_nonzero;       // registered, so dispatch starts from flops
  reg       map_full;

  // DISPATCH
  wire bank_ready = credit_nonzero[hold_bank] & rob_free;
  wire go        = hold_valid & config_valid & ~tile_closed & (map_full | bank_ready);
  wire to_bank   = go & ~map_full;

  wire [3:0] bank_select = 4'b0001 << hold_bank;

  assign hold_free   = ~hold_valid | go;
  assign rob_alloc   = to_bank;
  assign issue_valid = to_bank ? bank_select : 4'b0000;
  assign issue_key   = hold_key;
  assign issue_row   = hold_row;
  assign issue_feat  = hold_feat;
  assign issue_tag   = rob_tag;
  assign issue_bank  = hold_bank;

  always @(posedge clk) begin
    if (head_take) begin
      hold_last <= head_last;
      hold_key  <= head_key;
      hold_feat <= head_feat;
      hold_bank <= hash_bank;
      hold_row  <= hash_row;
    end
  end

  always @(posedge clk) begin
    if (!reset_n)
      hold_valid <= 1'b0;
    else if (head_take)
      hold_valid <= 1'b1;
    else if (go)
      hold_valid <= 1'b0;
  end

  wire [3:0] credit0_next = credit0 - {3'd0, issue_valid[0]} + {3'd0, credit_return[0]};
  wire [3:0] credit1_next = credit1 - {3'd0, issue_valid[1]} + {3'd0, credit_return[1]};
  wire [3:0] credit2_next = credit2 - {3'd0, issue_valid[2]} + {3'd0, credit_return[2]};
  wire [3:0] credit3_next = credit3 - {3'd0, issue_valid[3]} + {3'd0, credit_return[3]};

  always @(posedge clk) begin
    if (!reset_n) begin
      credit0        <= 4'd8;
      credit1        <= 4'd8;
      credit2        <= 4'd8;
      credit3        <= 4'd8;
      credit_nonzero <= 4'b1111;
    end else begin
      credit0        <= credit0_next;
      credit1        <= credit1_next;
      credit2        <= credit2_next;
      credit3        <= credit3_next;
      credit_nonzero <= {credit3_next != 4'd0, credit2_next != 4'd0, credit1_next != 4'd0, credit0_next != 4'd0};
    end
  end

  // TILE OPEN AND CLOSE
  // The tile opens with its first dispatch. The active configuration is
  // loaded at that same edge for the last time.
  always @(posedge clk) begin
    if (!reset_n | tile_end) begin
      tile_open   <= 1'b0;
      tile_closed <= 1'b0;
    end else begin
      if (go)
        tile_open <= 1'b1;
      if (go & hold_last)
        tile_closed <= 1'b1;
    end
  end

  // TILE COUNTS
  always @(posedge clk) begin
    if (!reset_n | tile_end) begin
      mapped_count   <= 14'd0;
      map_full       <= 1'b0;
      child_count    <= 14'd0;
      overflow_count <= 14'd0;
    end else if (go) begin
      if (!map_full)
        mapped_count <= mapped_count + 14'd1;
      if (mapped_count == MAP_SIZE - 14'd1)
        map_full <= 1'b1;
      if (child_count != COUNT_MAX)
        child_count <= child_count + 14'd1;
      if (map_full & (overflow_count != COUNT_MAX))
        overflow_count <= overflow_count + 14'd1;
    end
  end

endmodule
