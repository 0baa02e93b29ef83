// Macro ports and the coordinate and map stream of the drain.
module vds_map_stream (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         port_enable,
  input  wire         tile_end,

  input  wire         drain_go,
  input  wire [39:0]  parent_count,
  input  wire [13:0]  mapped_count,

  input  wire [1:0]   map_write,
  input  wire [10:0]  map_write_addr,
  input  wire [38:0]  map_write_data,
  input  wire         coord_write,
  input  wire [10:0]  coord_write_addr,
  input  wire [32:0]  coord_write_data,

  output wire         map0_ce,
  output wire         map0_we,
  output wire [10:0]  map0_addr,
  output wire [38:0]  map0_wdata,
  input  wire [38:0]  map0_rdata,
  output wire         map1_ce,
  output wire         map1_we,
  output wire [10:0]  map1_addr,
  output wire [38:0]  map1_wdata,
  input  wire [38:0]  map1_rdata,
  output wire         pcoord_ce,
  output wire         pcoord_we,
  output wire [10:0]  pcoord_addr,
  output wire [38:0]  pcoord_wdata,
  input  wire [38:0]  pcoord_rdata,

  output wire [63:0]  m_map_tdata,
  output wire [1:0]   m_map_tuser,
  output wire         m_map_tvalid,
  output wire         m_map_tlast,
  input  wire         m_map_tready,
  output wire         map_done
);

  localparam [1:0] PHASE_IDLE  = 2'd0;
  localparam [1:0] PHASE_COORD = 2'd1;
  localparam [1:0] PHASE_MAP   = 2'd2;
  localparam [1:0] PHASE_DONE  = 2'd3;

  localparam [1:0] SOURCE_PCOORD = 2'd0;
  localparam [1:0] SOURCE_MAP0   = 2'd1;
  localparam [1:0] SOURCE_MAP1   = 2'd2;

  localparam [1:0] TUSER_COORD = 2'd1;
  localparam [1:0] TUSER_MAP   = 2'd2;

  // READ PORT REGISTERS
  reg [2:0]  read_ce;            // pcoord, map0, map1
  reg [10:0] read_addr;
  reg        reading;            // drain phase owns the address pins

  assign map0_ce      = map_write[0] | read_ce[1];
  assign map0_we      = map_write[0];
  assign map0_addr    = reading ? read_addr : map_write_addr;
  assign map0_wdata   = map_write_data;
  assign map1_ce      = map_write[1] | read_ce[2];
  assign map1_we      = map_write[1];
  assign map1_addr    = reading ? read_addr : map_write_addr;
  assign map1_wdata   = map_write_data;
  assign pcoord_ce    = coord_write | read_ce[0];
  assign pcoord_we    = coord_write;
  assign pcoord_addr  = reading ? read_addr : coord_write_addr;
  assign pcoord_wdata = {6'd0, coord_write_data};

  // DENSE INDEX BASES
  // The counts are final long before the first map word comes back.
  wire [9:0] count0 = parent_count[9:0];
  wire [9:0] count1 = parent_count[19:10];
  wire [9:0] count2 = parent_count[29:20];
  wire [9:0] count3 = parent_count[39:30];

  reg [10:0] base1;
  reg [10:0] base2;
  reg [10:0] base3;

  always @(posedge clk) begin
    base1 <= {1'b0, count0};
    base2 <= {1'b0, count0} + {1'b0, count1};
    base3 <= base2 + {1'b0, count2};
  end

  // READ PIPELINE TAGS
  // Stage a: address in the read port registers. Stage b: macro output
  // valid. Stage c: read data registered. Stage d: map entries in their
  // stream format.
  reg        a_valid;
  reg        a_coord;
  reg [1:0]  a_source;
  reg [1:0]  a_count;
  reg        b_valid;
  reg        b_coord;
  reg [1:0]  b_source;
  reg [1:0]  b_count;
  reg        c_valid;
  reg        c_coord;
  reg [1:0]  c_count;
  reg [38:0] read_data;
  reg        d_valid;
  reg [1:0]  d_count;
  reg [47:0] d_entries;

  // BEAT BUFFER AND PACKER STATE
  reg  [2:0]  beat_write_ptr;
  reg  [2:0]  beat_read_ptr;
  wire [2:0]  beat_count = beat_write_ptr - beat_read_ptr;
  reg  [127:0] packer;
  reg  [3:0]   packer_count;

  // SEQUENCER
  reg [1:0]  phase;
  reg [1:0]  coord_bank;
  reg [9:0]  coord_slot;
  reg [11:0] map_word;
  reg [13:0] entries_left;
  reg [11:0] beats_left;

  reg [9:0] bank_count;

  always @(*) begin
    case (coord_bank)
      2'd0:    bank_count = count0;
      2'd1:    bank_count = count1;
      2'd2:    bank_count = count2;
      default: bank_count = count3;
    endcase
  end

  wire [1:0] coord_flight = {1'b0, a_valid & a_coord} + {1'b0, b_valid & b_coord} + {1'b0, c_valid & c_coord};
  wire [3:0] map_flight   = {2'd0, (a_valid & ~a_coord) ? a_count : 2'd0} +
                            {2'd0, (b_valid & ~b_coord) ? b_count : 2'd0} +
                            {2'd0, (c_valid & ~c_coord) ? c_count : 2'd0} +
                            {2'd0, d_valid ? d_count : 2'd0};

  wire coord_room = ({1'b0, beat_count} + {2'd0, coord_flight}) <= 4'd3;
  wire map_room   = ({1'b0, packer_count} + map_flight) <= 5'd5;

  wire coord_step  = (phase == PHASE_COORD) & (coord_slot == bank_count);
  wire coord_issue = (phase == PHASE_COORD) & ~coord_step & coord_room;
  wire map_issue   = (phase == PHASE_MAP) & (entries_left != 14'd0) & map_room;
  wire [1:0] map_take = (entries_left >= 14'd3) ? 2'd3 : entries_left[1:0];

  always @(posedge clk) begin
    if (!reset_n | tile_end) begin
      phase        <= PHASE_IDLE;
      reading      <= 1'b0;
      coord_bank   <= 2'd0;
      coord_slot   <= 10'd0;
      map_word     <= 12'd0;
      entries_left <= 14'd0;
    end else begin
      case (phase)
        PHASE_IDLE:
          if (drain_go) begin
            phase        <= PHASE_COORD;
            reading      <= 1'b1;
            entries_left <= mapped_count;
          end
        PHASE_COORD:
          if (coord_step) begin
            coord_slot <= 10'd0;
            if (coord_bank == 2'd3)
              phase <= PHASE_MAP;
            else
              coord_bank <= coord_bank + 2'd1;
          end else if (coord_issue) begin
            coord_slot <= coord_slot + 10'd1;
          end
        PHASE_MAP:
          if (entries_left == 14'd0) begin
            phase <= PHASE_DONE;
          end else if (map_issue) begin
            entries_left <= entries_left - {12'd0, map_take};
            map_word     <= map_word + 12'd1;
          end
        default: ;
      endcase
    end
  end

  always @(posedge clk) begin
    if (coord_issue)
      read_addr <= {coord_bank, coord_slot[8:0]};
    else if (map_issue)
      read_addr <= map_word[10:0];
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      read_ce <= 3'd0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      read_ce <= {map_issue & map_word[11], map_issue & ~map_word[11], coord_issue};
      a_valid <= coord_issue | map_issue;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid & ~c_coord;
    end
  end

  always @(posedge clk) begin
    a_coord  <= coord_issue;
    a_source <= coord_issue ? SOURCE_PCOORD : (map_word[11] ? SOURCE_MAP1 : SOURCE_MAP0);
    a_count  <= coord_issue ? 2'd1 : map_take;
    b_coord  <= a_coord;
    b_source <= a_source;
    b_count  <= a_count;
    c_coord  <= b_coord;
    c_count  <= b_count;
  end

  // READ DATA
  // The macro output is slow and only valid for one cycle, so it is
  // registered before anything else looks at it.
  always @(posedge clk) begin
    if (b_valid)
      case (b_source)
        SOURCE_MAP0: read_data <= map0_rdata;
        SOURCE_MAP1: read_data <= map1_rdata;
        default:     read_data <= pcoord_rdata;
      endcase
  end

  // MAP ENTRY FORMAT
  reg [47:0] entry_word;
  integer j;
  reg [12:0] entry;
  reg [10:0] entry_base;

  always @(*) begin
    for (j = 0; j < 3; j = j + 1) begin
      entry = read_data[13*j +: 13];
      case (entry[10:9])
        2'd0:    entry_base = 11'd0;
        2'd1:    entry_base = base1;
        2'd2:    entry_base = base2;
        default: entry_base = base3;
      endcase
      if (entry[12:11] == 2'd0)
        entry_word[16*j +: 16] = {5'd0, entry_base + {2'd0, entry[8:0]}};
      else
        entry_word[16*j +: 16] = {entry[12:11], 3'd0, 11'h7FF};
    end
  end

  always @(posedge clk) begin
    d_count   <= c_count;
    d_entries <= entry_word;
  end

  // PACKER
  // Holds up to eight entries, the oldest at the bottom. Free places read
  // 16'hFFFF, which pads the last beat.
  wire map_final = (phase == PHASE_DONE) & (map_flight == 4'd0);
  wire emit = ((packer_count >= 4'd4) | (map_final & (packer_count != 4'd0))) & (beat_count != 3'd4);
  wire packer_push = d_valid;

  reg [127:0] packer_next;
  reg [3:0]   packer_base;
  reg [3:0]   packer_count_next;
  integer     n;

  always @(*) begin
    packer_next = packer;
    packer_base = packer_count;
    if (emit) begin
      packer_next = {64'hFFFF_FFFF_FFFF_FFFF, packer[127:64]};
      packer_base = (packer_count >= 4'd4) ? packer_count - 4'd4 : 4'd0;
    end
    packer_count_next = packer_base;
    if (packer_push) begin
      for (n = 0; n < 8; n = n + 1) begin
        if ((n >= packer_base) && (n < packer_base + d_count))
          packer_next[16*n +: 16] = d_entries[16*(n - packer_base) +: 16];
      end
      packer_count_next = packer_base + {2'd0, d_count};
    end
  end

  always @(posedge clk) begin
    if (!reset_n | drain_go) begin
      packer       <= {8{16'hFFFF}};
      packer_count <= 4'd0;
    end else begin
      packer       <= packer_next;
      packer_count <= packer_count_next;
    end
  end

  always @(posedge clk) begin
    if (!reset_n)
      beats_left <= 12'd0;
    else if (drain_go)
      beats_left <= mapped_count[13:2] + {11'd0, mapped_count[1:0] != 2'd0};
    else if (emit)
      beats_left <= beats_left - 12'd1;
  end

  // BEAT BUFFER
  wire        coord_push = c_valid & c_coord;
  wire        beat_push  = coord_push | emit;
  wire [66:0] beat_word  = coord_push ?
                           {1'b0, TUSER_COORD, 21'd0, read_data[32:22], 5'd0, read_data[21:11], 5'd0, read_data[10:0]} :
                           {beats_left == 12'd1, TUSER_MAP, packer[63:0]};

  reg [66:0] beat_entry [0:3];

  always @(posedge clk)
    if (beat_push)
      beat_entry[beat_write_ptr[1:0]] <= beat_word;

  // OUTPUT STAGE
  reg        out_valid;
  reg [63:0] out_word;
  reg [2:0]  out_side;           // TLAST and TUSER, reset so they are never unknown

  wire out_valid_port = out_valid & port_enable;
  wire handshake      = out_valid_port & m_map_tready;
  wire load           = (beat_count != 3'd0) & (~out_valid | handshake);
  wire [66:0] out_next = beat_entry[beat_read_ptr[1:0]];

  always @(posedge clk)
    if (load)
      out_word <= out_next[63:0];

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid      <= 1'b0;
      out_side       <= 3'd0;
      beat_write_ptr <= 3'd0;
      beat_read_ptr  <= 3'd0;
    end else begin
      out_valid <= load | (out_valid & ~handshake);
      if (load)
        out_side <= out_next[66:64];
      if (beat_push)
        beat_write_ptr <= beat_write_ptr + 3'd1;
      if (load)
        beat_read_ptr <= beat_read_ptr + 3'd1;
    end
  end

  assign m_map_tdata  = out_word;
  assign m_map_tuser  = out_side[1:0];
  assign m_map_tlast  = out_side[2];
  assign m_map_tvalid = out_valid_port;
  assign map_done     = handshake & out_side[2];

endmodule
