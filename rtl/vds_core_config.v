// Core side of the configuration crossing and the active configuration.
module vds_core_config (
  input  wire       clk,
  input  wire       reset_n,

  input  wire       cfg_req,          // from the pclk domain
  input  wire       staging_op,       // from the pclk domain, stable under cfg_req
  input  wire [3:0] staging_probe_limit,
  output reg        cfg_ack,
  output reg        core_fresh,       // to the pclk domain: no configuration held
  output reg        config_valid,

  input  wire       tile_open,
  output reg        active_op,
  output reg  [3:0] active_probe_limit
);

  wire cfg_req_sync;

  vds_sync u_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  // PENDING CONFIGURATION
  // The staging register is only sampled while the synchronised request is
  // high and not yet acknowledged, which is the qualified window.
  reg       pending_op;
  reg [3:0] pending_probe_limit;

  wire take = cfg_req_sync & ~cfg_ack;

  always @(posedge clk) begin
    if (take) begin
      pending_op          <= staging_op;
      pending_probe_limit <= staging_probe_limit;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack      <= 1'b0;
      config_valid <= 1'b0;
      core_fresh   <= 1'b1;
    end else begin
      if (take)
        cfg_ack <= 1'b1;
      else if (~cfg_req_sync)
        cfg_ack <= 1'b0;
      if (take)
        config_valid <= 1'b1;
      core_fresh <= ~(config_valid | take);
    end
  end

  // ACTIVE CONFIGURATION
  always @(posedge clk) begin
    if (!tile_open) begin
      active_op          <= pending_op;
      active_probe_limit <= pending_probe_limit;
    end
  end

endmodule
