// Parent coordinate write and per-bank parent counters.
module vds_coord_writer (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        tile_end,

  input  wire        retire_valid,
  input  wire        retire_new,
  input  wire [32:0] retire_key,
  input  wire [1:0]  retire_bank,
  input  wire [8:0]  retire_slot,

  output reg         coord_write,
  output reg  [10:0] coord_write_addr,
  output reg  [32:0] coord_write_data,

  output reg  [39:0] parent_count    // ten bits a bank, bank 0 lowest
);

  wire new_parent = retire_valid & retire_new;

  // MACRO INPUT REGISTERS
  always @(posedge clk) begin
    coord_write_addr <= {retire_bank, retire_slot};
    coord_write_data <= retire_key;
  end

  always @(posedge clk) begin
    if (!reset_n)
      coord_write <= 1'b0;
    else
      coord_write <= new_parent;
  end

  // PARENT COUNTERS
  // Counted from the registered write, one cycle after retirement, to keep
  // the head read out of the counters' path.
  integer b;

  always @(posedge clk) begin
    if (!reset_n | tile_end) begin
      parent_count <= 40'd0;
    end else begin
      for (b = 0; b < 4; b = b + 1)
        if (coord_write & (coord_write_addr[10:9] == b[1:0]))
          parent_count[b*10 +: 10] <= parent_count[b*10 +: 10] + 10'd1;
    end
  end

endmodule
