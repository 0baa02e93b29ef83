// Final drain mux, eight-row buffer and feature stream output stage.
module vds_feat_out (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         port_enable,

  input  wire         column0_valid,   // banks 0 and 2
  input  wire [255:0] column0_data,
  input  wire         column0_last,
  input  wire         column0_upper,
  input  wire         column1_valid,   // banks 1 and 3
  input  wire [255:0] column1_data,
  input  wire         column1_last,
  input  wire         column1_upper,

  input  wire [1:0]   last_bank,
  output wire         row_last_pushed,
  output wire         buffer_empty,
  output wire [3:0]   drain_credit,

  output wire [255:0] m_feat_tdata,
  output wire         m_feat_tvalid,
  output wire         m_feat_tlast,
  input  wire         m_feat_tready,
  output wire         feat_done
);

  // FINAL 2:1
  wire         push      = column0_valid | column1_valid;
  wire [255:0] push_data = column0_valid ? column0_data : column1_data;
  wire         push_row_last = column0_valid ? column0_last : column1_last;
  wire [1:0]   push_bank = column0_valid ? {column0_upper, 1'b0} : {column1_upper, 1'b1};
  wire         push_tlast = push_row_last & (push_bank == last_bank);

  assign row_last_pushed = push & push_row_last;

  // ROW BUFFER
  reg  [3:0] write_ptr;
  reg  [3:0] read_ptr;
  wire [8*259-1:0] buffer_word;

  assign buffer_empty = (write_ptr == read_ptr);

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_row
      vds_gated_reg #(.WIDTH(259)) u_row_reg (
        .clk     (clk),
        .enable  (push & (write_ptr[2:0] == e)),
        .scan_en (scan_en),
        .d       ({push_bank, push_tlast, push_data}),
        .q       (buffer_word[e*259 +: 259])
      );
    end
  endgenerate

  wire [258:0] head_word = buffer_word[read_ptr[2:0]*259 +: 259];

  // OUTPUT STAGE
  reg  out_valid;
  wire out_valid_port = out_valid & port_enable;
  wire handshake      = out_valid_port & m_feat_tready;
  wire load           = ~buffer_empty & (~out_valid | handshake);
  wire [255:0] out_word;
  reg          out_last;             // reset, so TLAST is never unknown

  vds_gated_reg #(.WIDTH(256)) u_out_reg (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       (head_word[255:0]),
    .q       (out_word)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
    end else begin
      out_valid <= load | (out_valid & ~handshake);
      if (load)
        out_last <= head_word[256];
      if (push)
        write_ptr <= write_ptr + 4'd1;
      if (load)
        read_ptr <= read_ptr + 4'd1;
    end
  end

  // DRAIN CREDITS
  // A credit goes back to the row's own bank when the row leaves the buffer.
  assign drain_credit = load ? (4'b0001 << head_word[258:257]) : 4'd0;

  assign m_feat_tdata  = out_word;
  assign m_feat_tlast  = out_last;
  assign m_feat_tvalid = out_valid_port;
  assign feat_done     = handshake & out_last;

endmodule
