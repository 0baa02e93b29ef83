// Map word packing and write after each retired child.
module vds_map_writer (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        tile_end,

  input  wire        retire_valid,
  input  wire [1:0]  retire_bank,
  input  wire [8:0]  retire_slot,
  input  wire [1:0]  retire_status,

  output reg  [1:0]  map_write,       // one per map macro
  output reg  [10:0] map_write_addr,
  output reg  [38:0] map_write_data,

  output reg  [13:0] dropped_count,
  output reg         full_seen,
  output reg         probe_seen
);

  localparam [1:0] STATUS_FULL  = 2'd1;
  localparam [1:0] STATUS_PROBE = 2'd2;

  // WORD POSITION
  // Word index and macro select form one counter, so child 6144 lands in
  // word 0 of the second macro.
  reg [1:0]  position;
  reg [11:0] word_index;
  reg [25:0] word_low;           // entries 0 and 1 of the open word

  wire [12:0] entry = {retire_status, retire_bank, retire_slot};

  reg [38:0] word_merged;

  always @(*) begin
    case (position)
      2'd0:    word_merged = {26'd0, entry};
      2'd1:    word_merged = {13'd0, entry, word_low[12:0]};
      default: word_merged = {entry, word_low};
    endcase
  end

  always @(posedge clk) begin
    if (!reset_n | tile_end) begin
      position   <= 2'd0;
      word_index <= 12'd0;
    end else if (retire_valid) begin
      if (position == 2'd2) begin
        position   <= 2'd0;
        word_index <= word_index + 12'd1;
      end else begin
        position <= position + 2'd1;
      end
    end
  end

  // MACRO INPUT REGISTERS
  // Address and data load in every cycle and only the chip enables depend
  // on the retirement, which arrives late through the head read.
  always @(posedge clk) begin
    map_write_addr <= word_index[10:0];
    map_write_data <= word_merged;
  end

  always @(posedge clk)
    if (retire_valid)
      word_low <= word_merged[25:0];

  always @(posedge clk) begin
    if (!reset_n)
      map_write <= 2'b00;
    else
      map_write <= retire_valid ? {word_index[11], ~word_index[11]} : 2'b00;
  end

  // DROP COUNTS
  // Counted one cycle after retirement from a registered status, which
  // keeps the head read out of the counter's path.
  reg [1:0] drop_status;

  always @(posedge clk) begin
    if (!reset_n)
      drop_status <= 2'd0;
    else
      drop_status <= retire_valid ? retire_status : 2'd0;
  end

  always @(posedge clk) begin
    if (!reset_n | tile_end) begin
      dropped_count <= 14'd0;
      full_seen     <= 1'b0;
      probe_seen    <= 1'b0;
    end else begin
      if (drop_status != 2'd0)
        dropped_count <= dropped_count + 14'd1;
      if (drop_status == STATUS_FULL)
        full_seen <= 1'b1;
      if (drop_status == STATUS_PROBE)
        probe_seen <= 1'b1;
    end
  end

endmodule
