// APB registers and the pclk side of both crossings.
module vds_apb (
  input  wire        pclk,
  input  wire        reset_n,
  input  wire        port_enable,

  input  wire [11:0] paddr,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,

  output reg         cfg_req,
  output reg         staging_op,
  output reg  [3:0]  staging_probe_limit,
  input  wire        cfg_ack,           // from the clk domain
  input  wire        core_fresh,        // from the clk domain

  input  wire        snap_req,          // from the clk domain
  output reg         snap_ack,
  input  wire [13:0] snap_children,     // from the clk domain, stable under snap_req
  input  wire [11:0] snap_parents,
  input  wire [13:0] snap_dropped,
  input  wire [13:0] snap_overflow,
  input  wire [2:0]  snap_errors
);

  localparam [9:0] ADDR_CONFIG        = 10'h000;
  localparam [9:0] ADDR_STATUS        = 10'h001;
  localparam [9:0] ADDR_ERROR         = 10'h002;
  localparam [9:0] ADDR_TILES         = 10'h003;
  localparam [9:0] ADDR_LAST_CHILDREN = 10'h004;
  localparam [9:0] ADDR_LAST_PARENTS  = 10'h005;
  localparam [9:0] ADDR_LAST_DROPPED  = 10'h006;
  localparam [9:0] ADDR_LAST_OVERFLOW = 10'h007;
  localparam [9:0] ADDR_ID            = 10'h008;

  // ID is "VDS" and the revision byte, which comes from the tie cells of vds_revision_id
  localparam [23:0] ID_DESIGN = 24'h56_4453;
  wire [7:0] id_revision;

  vds_revision_id u_revision_id (
    .revision (id_revision)
  );

  // SYNCHRONISERS
  wire cfg_ack_sync;
  wire core_fresh_sync;
  wire snap_req_sync;

  vds_sync u_ack_sync (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  vds_sync u_fresh_sync (
    .clk (pclk),
    .d   (core_fresh),
    .q   (core_fresh_sync)
  );

  vds_sync u_snap_req_sync (
    .clk (pclk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // ACCESS DECODE
  wire [9:0] word_addr  = paddr[11:2];
  wire       setup      = psel & ~penable;
  wire       access     = psel & penable;
  wire       mapped     = (word_addr <= ADDR_ID);
  wire       config_sel = (word_addr == ADDR_CONFIG);
  wire       config_write_seen = psel & pwrite & config_sel;

  reg        pready_reg;
  reg        pslverr_reg;
  reg [31:0] prdata_reg;

  wire write_done = access & pready_reg & pwrite;
  wire cfg_busy   = cfg_req | cfg_ack_sync;

  // CONFIG AND STAGING
  // CONFIG is what software reads back. Staging is what the core copies,
  // and it changes only at the edge that raises cfg_req from idle.
  reg       config_op;
  reg [3:0] config_probe_limit;
  reg       resend;

  wire cfg_idle  = ~cfg_req & ~cfg_ack_sync;
  wire cfg_write = write_done & config_sel;
  wire cfg_send  = cfg_idle & (resend | core_fresh_sync) & ~config_write_seen;

  always @(posedge pclk) begin
    if (cfg_write) begin
      staging_op          <= pwdata[0];
      staging_probe_limit <= pwdata[11:8];
    end else if (cfg_send) begin
      staging_op          <= config_op;
      staging_probe_limit <= config_probe_limit;
    end
  end

  always @(posedge pclk) begin
    if (!reset_n) begin
      config_op          <= 1'b0;
      config_probe_limit <= 4'd4;
      cfg_req            <= 1'b0;
      resend             <= 1'b1;
    end else begin
      if (cfg_write) begin
        config_op          <= pwdata[0];
        config_probe_limit <= pwdata[11:8];
      end
      if (cfg_write | cfg_send) begin
        cfg_req <= 1'b1;
        resend  <= 1'b0;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // SNAPSHOT AND COUNTERS
  reg [2:0]  error_flags;
  reg [15:0] tiles;
  reg [13:0] last_children;
  reg [11:0] last_parents;
  reg [13:0] last_dropped;
  reg [13:0] last_overflow;

  wire snap_take = snap_req_sync & ~snap_ack;
  wire [2:0] error_clear = (write_done & (word_addr == ADDR_ERROR)) ? pwdata[2:0] : 3'd0;

  always @(posedge pclk) begin
    if (!reset_n) begin
      snap_ack      <= 1'b0;
      error_flags   <= 3'd0;
      tiles         <= 16'd0;
      last_children <= 14'd0;
      last_parents  <= 12'd0;
      last_dropped  <= 14'd0;
      last_overflow <= 14'd0;
    end else begin
      if (snap_take)
        snap_ack <= 1'b1;
      else if (~snap_req_sync)
        snap_ack <= 1'b0;
      if (snap_take) begin
        tiles         <= tiles + 16'd1;
        last_children <= snap_children;
        last_parents  <= snap_parents;
        last_dropped  <= snap_dropped;
        last_overflow <= snap_overflow;
      end
      error_flags <= (error_flags & ~error_clear) | (snap_take ? snap_errors : 3'd0);
    end
  end

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    case (word_addr)
      ADDR_CONFIG:        read_value = {20'd0, config_probe_limit, 7'd0, config_op};
      ADDR_STATUS:        read_value = {30'd0, ~core_fresh_sync, cfg_busy};
      ADDR_ERROR:         read_value = {29'd0, error_flags};
      ADDR_TILES:         read_value = {16'd0, tiles};
      ADDR_LAST_CHILDREN: read_value = {18'd0, last_children};
      ADDR_LAST_PARENTS:  read_value = {20'd0, last_parents};
      ADDR_LAST_DROPPED:  read_value = {18'd0, last_dropped};
      ADDR_LAST_OVERFLOW: read_value = {18'd0, last_overflow};
      ADDR_ID:            read_value = {ID_DESIGN, id_revision};
      default:            read_value = 32'd0;
    endcase
  end

  // RESPONSE REGISTERS
  // Loaded in the setup phase, and again in every access cycle that waits.
  // Only a CONFIG write waits while a transfer to the core is in flight.
  // After reset pready_reg starts low, so an access that spans the reset
  // release takes one wait cycle and gets a fresh response.
  wire respond = setup | (access & ~pready_reg);

  always @(posedge pclk)
    if (respond)
      prdata_reg <= pwrite ? 32'd0 : read_value;

  always @(posedge pclk) begin
    if (!reset_n)
      pslverr_reg <= 1'b0;
    else if (respond)
      pslverr_reg <= ~mapped;
  end

  always @(posedge pclk) begin
    if (!reset_n)
      pready_reg <= 1'b0;
    else if (respond)
      pready_reg <= ~(config_write_seen & cfg_busy);
    else
      pready_reg <= 1'b1;
  end

  assign prdata  = prdata_reg;
  assign pslverr = pslverr_reg;
  assign pready  = pready_reg & port_enable;

endmodule
