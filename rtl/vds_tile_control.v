// Start-up, drain start, tile end and the core side of the status snapshot.
module vds_tile_control (
  input  wire        clk,
  input  wire        reset_n,

  input  wire [3:0]  bank_idle,
  output reg         banks_up,         // every bank finished its clear after reset

  input  wire        tile_closed,
  input  wire        rob_empty,
  input  wire        writes_pending,
  output reg         drain_go,
  input  wire        feat_done,
  input  wire        map_done,
  input  wire        banks_cleared,
  input  wire        no_parents,
  output reg         tile_end,

  input  wire [13:0] child_count,
  input  wire [13:0] overflow_count,
  input  wire [39:0] parent_count,
  input  wire [13:0] dropped_count,
  input  wire        full_seen,
  input  wire        probe_seen,

  output reg         snap_req,
  input  wire        snap_ack,          // from the pclk domain
  output reg  [13:0] snap_children,
  output reg  [11:0] snap_parents,
  output reg  [13:0] snap_dropped,
  output reg  [13:0] snap_overflow,
  output reg  [2:0]  snap_errors        // overflow, probe, full
);

  // START-UP
  // The idle flags pass the bank reset flop, the bank and two return
  // stages, so they are ignored for eight cycles after reset.
  reg [2:0] startup_wait;

  always @(posedge clk) begin
    if (!reset_n) begin
      startup_wait <= 3'd0;
      banks_up     <= 1'b0;
    end else begin
      if (startup_wait != 3'd7)
        startup_wait <= startup_wait + 3'd1;
      if ((startup_wait == 3'd7) & (&bank_idle))
        banks_up <= 1'b1;
    end
  end

  // PARENT TOTAL
  // Two register stages. The total is only read at tile end.
  reg [10:0] parent_low;
  reg [10:0] parent_high;
  reg [11:0] parent_total;

  always @(posedge clk) begin
    parent_low   <= {1'b0, parent_count[9:0]} + {1'b0, parent_count[19:10]};
    parent_high  <= {1'b0, parent_count[29:20]} + {1'b0, parent_count[39:30]};
    parent_total <= {1'b0, parent_low} + {1'b0, parent_high};
  end

  // DRAIN AND TILE END
  reg draining;
  reg feat_sent;
  reg map_sent;

  wire snap_ack_sync;

  vds_sync u_snap_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  wire drain_ready = tile_closed & ~draining & rob_empty & ~writes_pending & (&bank_idle);
  wire end_ready   = draining & ~drain_go & feat_sent & map_sent & banks_cleared &
                     ~snap_req & ~snap_ack_sync & ~tile_end;

  always @(posedge clk) begin
    if (!reset_n) begin
      draining  <= 1'b0;
      drain_go  <= 1'b0;
      tile_end  <= 1'b0;
      feat_sent <= 1'b0;
      map_sent  <= 1'b0;
    end else begin
      drain_go <= drain_ready & ~drain_go;
      tile_end <= end_ready;
      if (drain_go)
        draining <= 1'b1;
      if (tile_end) begin
        draining  <= 1'b0;
        feat_sent <= 1'b0;
        map_sent  <= 1'b0;
      end else begin
        // A tile whose children were all dropped has no feature beat
        if (feat_done | (drain_go & no_parents))
          feat_sent <= 1'b1;
        if (map_done)
          map_sent <= 1'b1;
      end
    end
  end

  // STATUS SNAPSHOT
  // The snapshot registers change only while the handshake is idle, so
  // the pclk side may copy them once it sees snap_req.
  always @(posedge clk) begin
    if (end_ready) begin
      snap_children <= child_count;
      snap_parents  <= parent_total;
      snap_dropped  <= dropped_count;
      snap_overflow <= overflow_count;
      snap_errors   <= {overflow_count != 14'd0, probe_seen, full_seen};
    end
  end

  always @(posedge clk) begin
    if (!reset_n)
      snap_req <= 1'b0;
    else if (end_ready)
      snap_req <= 1'b1;
    else if (snap_ack_sync)
      snap_req <= 1'b0;
  end

endmodule
