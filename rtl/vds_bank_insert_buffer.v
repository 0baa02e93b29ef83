// Four-entry buffer of bucket rows waiting to be written, one entry per row.
module vds_bank_insert_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         push,
  input  wire [8:0]   push_row,
  input  wire [84:0]  push_image,    // row image without the valid bit of bucket 0

  input  wire [1:0]   macro_read,     // macro read by the lookup this cycle
  input  wire [8:0]   lookup_row,
  output wire         match,
  output wire [85:0]  match_image,

  output wire [1:0]   write,
  output wire [7:0]   write_addr0,
  output wire [7:0]   write_addr1,
  output wire [85:0]  write_data0,
  output wire [85:0]  write_data1,

  output wire [2:0]   count_next,
  output wire         empty
);

  reg [3:0]   valid;
  wire [8:0]  row [0:3];
  wire [85:0] image [0:3];

  // MATCHES
  wire [3:0] push_hit;
  wire [3:0] lookup_hit;
  wire [3:0] on_macro1;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_match
      assign push_hit[i] = valid[i] & (row[i] == push_row);
      assign lookup_hit[i] = valid[i] & (row[i] == lookup_row);
      assign on_macro1[i] = row[i][0];
    end
  endgenerate

  wire [3:0] merge_into = push_hit & {4{push}};
  wire merge = |merge_into;

  // Rows are unique in the buffer, so at most one lookup hit is set
  assign match = |lookup_hit;
  assign match_image = ({86{lookup_hit[0]}} & image[0])
                     | ({86{lookup_hit[1]}} & image[1])
                     | ({86{lookup_hit[2]}} & image[2])
                     | ({86{lookup_hit[3]}} & image[3]);

  // WRITE SELECT
  // The oldest-index entry of each macro is chosen a cycle ahead, so only the
  // lookup's read of that macro gates the write.
  reg  [3:0] candidate0;
  reg  [3:0] candidate1;

  wire [3:0] pick0 = candidate0 & {4{~macro_read[0]}};
  wire [3:0] pick1 = candidate1 & {4{~macro_read[1]}};

  assign write[0] = |pick0;
  assign write[1] = |pick1;

  wire [7:0] addr0 = ({8{pick0[0]}} & row[0][8:1])
                   | ({8{pick0[1]}} & row[1][8:1])
                   | ({8{pick0[2]}} & row[2][8:1])
                   | ({8{pick0[3]}} & row[3][8:1]);
  wire [7:0] addr1 = ({8{pick1[0]}} & row[0][8:1])
                   | ({8{pick1[1]}} & row[1][8:1])
                   | ({8{pick1[2]}} & row[2][8:1])
                   | ({8{pick1[3]}} & row[3][8:1]);

  assign write_addr0 = addr0;
  assign write_addr1 = addr1;
  assign write_data0 = ({86{pick0[0]}} & image[0])
                     | ({86{pick0[1]}} & image[1])
                     | ({86{pick0[2]}} & image[2])
                     | ({86{pick0[3]}} & image[3]);
  assign write_data1 = ({86{pick1[0]}} & image[0])
                     | ({86{pick1[1]}} & image[1])
                     | ({86{pick1[2]}} & image[2])
                     | ({86{pick1[3]}} & image[3]);

  // ALLOCATION
  // A push that is not merged takes the lowest entry that was free at the start of the cycle
  wire [3:0] free = ~valid;
  wire [3:0] allocate = {4{push & ~merge}} & free & ~(free - 4'd1);
  wire [3:0] load = allocate | merge_into;

  // An entry written out in this cycle stays valid when a push merges into it
  wire [3:0] written = pick0 | pick1;
  wire [3:0] valid_next = (valid & ~(written & ~merge_into)) | allocate;

  wire [3:0] on_macro1_next;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_next_macro
      assign on_macro1_next[i] = load[i] ? push_row[0] : on_macro1[i];
    end
  endgenerate

  wire [3:0] ready0_next = valid_next & ~on_macro1_next;
  wire [3:0] ready1_next = valid_next & on_macro1_next;

  always @(posedge clk) begin
    if (reset) begin
      valid <= 4'd0;
      candidate0 <= 4'd0;
      candidate1 <= 4'd0;
    end else begin
      valid <= valid_next;
      candidate0 <= ready0_next & ~(ready0_next - 4'd1);
      candidate1 <= ready1_next & ~(ready1_next - 4'd1);
    end
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire gated_clk;
      reg [8:0] row_q;
      reg [84:0] image_q;

      vds_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[i]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        row_q <= push_row;
        image_q <= push_image;
      end

      assign row[i] = row_q;
      // Bucket 0 of a buffered row is always valid
      assign image[i] = {image_q[84:42], 1'b1, image_q[41:0]};
    end
  endgenerate

  assign count_next = {2'd0, valid_next[0]} + {2'd0, valid_next[1]} + {2'd0, valid_next[2]} + {2'd0, valid_next[3]};
  assign empty = ~(|valid);

endmodule
