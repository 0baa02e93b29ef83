// Drain of the parent rows in slot order and clear of the bucket table.
module vds_bank_drain (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         start,
  input  wire         credit,
  input  wire [9:0]   slot_count,

  output reg          clear_active,
  output reg  [7:0]   clear_addr,

  output wire [1:0]   read_ce,       // per feature pair
  output wire [7:0]   read_addr,
  input  wire [127:0] feat_rdata0,
  input  wire [127:0] feat_rdata1,
  input  wire [127:0] feat_rdata2,
  input  wire [127:0] feat_rdata3,

  output reg          drn_valid,
  output reg  [255:0] drn_data,
  output reg          drn_last,

  output wire         busy
);

  // BUCKET CLEAR
  always @(posedge clk) begin
    if (reset | start) begin
      clear_active <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255)
        clear_active <= 1'b0;
    end
  end

  // ROW READS
  reg       drain_active;
  reg [8:0] drain_slot;
  reg [8:0] final_slot;
  reg [3:0] credits;
  reg       has_credit;

  wire read = drain_active & has_credit;
  wire read_final = drain_slot == final_slot;

  always @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_slot <= 9'd0;
    end else if (start) begin
      drain_active <= (slot_count != 10'd0);
      drain_slot <= 9'd0;
    end else if (read) begin
      drain_slot <= drain_slot + 9'd1;
      if (read_final)
        drain_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      final_slot <= slot_count[8:0] - 9'd1;
    end
  end

  wire [3:0] credits_next = credits + {3'd0, credit} - {3'd0, read};

  always @(posedge clk) begin
    if (reset) begin
      credits <= 4'd8;
      has_credit <= 1'b1;
    end else begin
      credits <= credits_next;
      has_credit <= (credits_next != 4'd0);
    end
  end

  assign read_ce = {read & drain_slot[0], read & ~drain_slot[0]};
  assign read_addr = drain_slot[8:1];

  // OUTPUT REGISTERS
  reg read_valid;
  reg read_last;
  reg read_pair;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      drn_valid <= 1'b0;
      drn_last <= 1'b0;
    end else begin
      read_valid <= read;
      read_last <= read & read_final;
      drn_valid <= read_valid;
      drn_last <= read_last;
    end
  end

  always @(posedge clk) begin
    read_pair <= drain_slot[0];
  end

  wire data_clk;

  vds_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    drn_data <= read_pair ? {feat_rdata3, feat_rdata2} : {feat_rdata1, feat_rdata0};
  end

  assign busy = clear_active | drain_active | read_valid | drn_valid;

endmodule
