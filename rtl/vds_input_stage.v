// Child stream input flops, skid buffer and registered ready.
module vds_input_stage (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         port_enable,

  input  wire [191:0] s_child_tdata,
  input  wire         s_child_tvalid,
  input  wire         s_child_tlast,
  output wire         s_child_tready,

  input  wire         accept_enable,   // core holds a configuration and the banks are up
  input  wire         tile_end,

  output wire         head_last,
  output wire [32:0]  head_key,
  output wire [127:0] head_feat,
  output wire         head_take,
  input  wire         hold_free        // hash register empty or dispatching
);

  // INPUT FLOPS
  // Nothing sits between the pins and these flops, so the handshake is
  // resolved one cycle later against the ready the source saw.
  reg         in_valid;
  reg         in_ready;
  reg         in_last;
  reg [32:0]  in_key;
  reg [127:0] in_feat;

  wire ready_port;

  always @(posedge clk) begin
    in_valid <= s_child_tvalid;
    in_last  <= s_child_tlast;
    in_key   <= {s_child_tdata[43:33], s_child_tdata[27:17], s_child_tdata[11:1]};
    in_feat  <= s_child_tdata[191:64];
  end

  always @(posedge clk) begin
    if (!reset_n)
      in_ready <= 1'b0;
    else
      in_ready <= ready_port;
  end

  wire in_accepted = in_valid & in_ready;

  // SKID BUFFER
  reg [161:0] skid_entry0;
  reg [161:0] skid_entry1;
  reg         skid_write_ptr;
  reg         skid_read_ptr;
  reg [1:0]   skid_count;

  wire [161:0] in_word   = {in_last, in_key, in_feat};
  wire [161:0] skid_head = skid_read_ptr ? skid_entry1 : skid_entry0;
  wire         skid_empty = (skid_count == 2'd0);

  wire skid_push = in_accepted & ~(skid_empty & head_take);
  wire skid_pop  = ~skid_empty & head_take;

  always @(posedge clk) begin
    if (skid_push & ~skid_write_ptr)
      skid_entry0 <= in_word;
    if (skid_push & skid_write_ptr)
      skid_entry1 <= in_word;
  end

  reg [1:0] skid_count_next;

  always @(*) begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop)
      skid_count_next = skid_count + 2'd1;
    if (skid_pop & ~skid_push)
      skid_count_next = skid_count - 2'd1;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      skid_count     <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push)
        skid_write_ptr <= ~skid_write_ptr;
      if (skid_pop)
        skid_read_ptr <= ~skid_read_ptr;
    end
  end

  wire [161:0] head_word = skid_empty ? in_word : skid_head;

  wire head_valid = ~skid_empty | in_accepted;

  assign head_take  = head_valid & hold_free;
  assign head_last  = head_word[161];
  assign head_key   = head_word[160:128];
  assign head_feat  = head_word[127:0];

  // TILE BLOCK
  // Counts TLAST children accepted whose tile has not ended. Two are
  // possible when the one child taken after a TLAST is itself a whole tile.
  reg  [1:0] last_pending;
  reg  [1:0] last_pending_next;

  always @(*) begin
    last_pending_next = last_pending;
    if ((in_accepted & in_last) & ~tile_end)
      last_pending_next = last_pending + 2'd1;
    if (tile_end & ~(in_accepted & in_last))
      last_pending_next = last_pending - 2'd1;
  end

  always @(posedge clk) begin
    if (!reset_n)
      last_pending <= 2'd0;
    else
      last_pending <= last_pending_next;
  end

  // READY
  // A child may still land in the input flops while ready is high, so the
  // skid buffer must keep room for it and for one more. The count is taken
  // before this cycle's pop and only the hash register's state decides
  // about the pop, which keeps the head mux out of this path.
  reg  ready_reg;
  wire [2:0] pending = {1'b0, skid_count} + {2'd0, in_accepted} + {2'd0, ready_port};
  wire room = (pending <= 3'd1) | (hold_free & (pending == 3'd2));

  always @(posedge clk) begin
    if (!reset_n)
      ready_reg <= 1'b0;
    else
      ready_reg <= accept_enable & (last_pending_next == 2'd0) & room;
  end

  assign ready_port     = ready_reg & port_enable;
  assign s_child_tready = ready_port;

endmodule
