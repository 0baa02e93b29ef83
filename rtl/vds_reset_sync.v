// Reset synchroniser of one clock domain.
module vds_reset_sync (
  input  wire clk,
  input  wire reset_pin_n,
  input  wire scan_en,
  output wire port_enable,   // gates every ready and valid output
  output wire reset_n        // synchronous reset of the domain's registers
);

  wire sync_n;

  vds_sync u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (sync_n)
  );

  assign port_enable = sync_n;

  // Held off in shift so that the chains are not cleared while they shift
  assign reset_n = sync_n | scan_en;

endmodule
