// Drain start sequence over the four banks and end of their clears.
module vds_drain_control (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        tile_end,

  input  wire        drain_go,
  input  wire [39:0] parent_count,
  input  wire        row_last_pushed,   // a drn_last row entered the row buffer
  input  wire        buffer_empty,
  input  wire [3:0]  bank_idle,

  output reg  [3:0]  drain_start,
  output wire [1:0]  last_bank,         // highest bank with parents
  output wire        no_parents,
  output wire        banks_cleared
);

  localparam [1:0] STATE_IDLE  = 2'd0;
  localparam [1:0] STATE_START = 2'd1;
  localparam [1:0] STATE_ROWS  = 2'd2;
  localparam [1:0] STATE_DONE  = 2'd3;

  wire [3:0] has_parents = {parent_count[39:30] != 10'd0,
                            parent_count[29:20] != 10'd0,
                            parent_count[19:10] != 10'd0,
                            parent_count[9:0]   != 10'd0};

  assign no_parents = (has_parents == 4'd0);

  assign last_bank = has_parents[3] ? 2'd3 :
                     has_parents[2] ? 2'd2 :
                     has_parents[1] ? 2'd1 : 2'd0;

  // BANK SEQUENCE
  // A bank is started only when the row buffer is empty and the previous
  // bank has sent its last row, because each bank owns eight drain credits
  // and the buffer holds eight rows.
  reg [1:0] state;
  reg [1:0] bank;
  reg       last_seen;

  always @(posedge clk) begin
    if (!reset_n | tile_end) begin
      state       <= STATE_IDLE;
      bank        <= 2'd0;
      last_seen   <= 1'b0;
      drain_start <= 4'd0;
    end else begin
      drain_start <= 4'd0;
      if (row_last_pushed)
        last_seen <= 1'b1;
      case (state)
        STATE_IDLE:
          if (drain_go)
            state <= STATE_START;
        STATE_START: begin
          drain_start <= 4'b0001 << bank;
          last_seen   <= 1'b0;
          if (has_parents[bank])
            state <= STATE_ROWS;
          else if (bank == 2'd3)
            state <= STATE_DONE;
          else
            bank <= bank + 2'd1;
        end
        STATE_ROWS:
          if (last_seen & buffer_empty) begin
            if (bank == 2'd3) begin
              state <= STATE_DONE;
            end else begin
              state <= STATE_START;
              bank  <= bank + 2'd1;
            end
          end
        default: ;
      endcase
    end
  end

  // END OF CLEAR
  // The idle flag comes back late and may still read 1 just after
  // drn_start, so a bank counts as cleared only once it was seen low.
  reg [3:0] started;
  reg [3:0] busy_seen;

  always @(posedge clk) begin
    if (!reset_n | tile_end) begin
      started   <= 4'd0;
      busy_seen <= 4'd0;
    end else begin
      started   <= started | drain_start;
      busy_seen <= busy_seen | (started & ~bank_idle);
    end
  end

  assign banks_cleared = &(busy_seen & bank_idle);

endmodule
