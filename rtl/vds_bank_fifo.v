// Bank input register and eight-entry request FIFO with credit return.
module vds_bank_fifo (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         req_valid,
  input  wire [32:0]  req_key,
  input  wire [8:0]   req_row,
  input  wire [127:0] req_feat,
  input  wire [5:0]   req_tag,
  output reg          req_credit,

  input  wire         pop,
  output wire         head_valid,
  output wire [175:0] head_data,   // {tag, feat, row, key}
  output wire         busy
);

  // INPUT REGISTER
  reg         in_valid;
  reg [175:0] in_data;

  always @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= req_valid;
  end

  always @(posedge clk) begin
    in_data <= {req_tag, req_feat, req_row, req_key};
  end

  // POINTERS
  reg [2:0] write_ptr;
  reg [2:0] read_ptr;
  reg [3:0] count;

  wire empty = (count == 4'd0);
  wire pass_through = pop & empty;
  wire write = in_valid & ~pass_through;
  wire read = pop & ~empty;

  always @(posedge clk) begin
    if (reset) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
    end else begin
      if (write)
        write_ptr <= write_ptr + 3'd1;
      if (read)
        read_ptr <= read_ptr + 3'd1;
      count <= count + {3'd0, write} - {3'd0, read};
    end
  end

  always @(posedge clk) begin
    if (reset)
      req_credit <= 1'b0;
    else
      req_credit <= pop;
  end

  // ENTRIES
  wire [175:0] entry [0:7];

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      wire gated_clk;
      reg [175:0] data;

      vds_clock_gate u_gate (
        .clk         (clk),
        .enable      (write & (write_ptr == i)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= in_data;
      end

      assign entry[i] = data;
    end
  endgenerate

  // HEAD
  assign head_valid = ~empty | in_valid;
  assign head_data = empty ? in_data : entry[read_ptr];
  assign busy = ~empty | in_valid;

endmodule
