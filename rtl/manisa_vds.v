// Top level of the hashed sparse voxel downsampling unit.
module manisa_vds (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  input  wire [191:0] s_child_tdata,
  input  wire         s_child_tvalid,
  input  wire         s_child_tlast,
  output wire         s_child_tready,

  output wire [255:0] m_feat_tdata,
  output wire         m_feat_tvalid,
  output wire         m_feat_tlast,
  input  wire         m_feat_tready,

  output wire [63:0]  m_map_tdata,
  output wire [1:0]   m_map_tuser,
  output wire         m_map_tvalid,
  output wire         m_map_tlast,
  input  wire         m_map_tready,

  input  wire [11:0]  paddr,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,

  input  wire         scan_en,
  input  wire [63:0]  scan_in,
  output wire [63:0]  scan_out
);

  // RESETS
  wire core_port_enable;
  wire core_early_reset_n;
  wire core_reset_n;
  wire apb_port_enable;
  wire apb_reset_n;

  vds_reset_sync u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .scan_en     (scan_en),
    .port_enable (core_port_enable),
    .reset_n     (core_early_reset_n)
  );

  vds_reset_stage u_core_reset_stage (
    .clk          (clk),
    .reset_n      (core_early_reset_n),
    .scan_en      (scan_en),
    .late_reset_n (core_reset_n)
  );

  vds_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_pin_n (presetn),
    .scan_en     (scan_en),
    .port_enable (apb_port_enable),
    .reset_n     (apb_reset_n)
  );

  // INPUT AND DISPATCH
  wire         accept_enable;
  wire         tile_end;
  wire         head_last;
  wire [32:0]  head_key;
  wire [127:0] head_feat;
  wire         head_take;
  wire         hold_free;
  wire         config_valid;
  wire         banks_up;

  assign accept_enable = config_valid & banks_up;

  vds_input_stage u_input (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .port_enable    (core_port_enable),
    .s_child_tdata  (s_child_tdata),
    .s_child_tvalid (s_child_tvalid),
    .s_child_tlast  (s_child_tlast),
    .s_child_tready (s_child_tready),
    .accept_enable  (accept_enable),
    .tile_end       (tile_end),
    .head_last      (head_last),
    .head_key       (head_key),
    .head_feat      (head_feat),
    .head_take      (head_take),
    .hold_free      (hold_free)
  );

  wire         tile_open;
  wire         tile_closed;
  wire         rob_free;
  wire         rob_empty;
  wire [5:0]   rob_tag;
  wire         rob_alloc;
  wire [3:0]   credit_return;
  wire [3:0]   issue_valid;
  wire [32:0]  issue_key;
  wire [8:0]   issue_row;
  wire [127:0] issue_feat;
  wire [5:0]   issue_tag;
  wire [1:0]   issue_bank;
  wire [13:0]  mapped_count;
  wire [13:0]  child_count;
  wire [13:0]  overflow_count;

  vds_dispatch u_dispatch (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .head_last      (head_last),
    .head_key       (head_key),
    .head_feat      (head_feat),
    .head_take      (head_take),
    .hold_free      (hold_free),
    .config_valid   (config_valid),
    .tile_end       (tile_end),
    .tile_open      (tile_open),
    .tile_closed    (tile_closed),
    .rob_free       (rob_free),
    .rob_tag        (rob_tag),
    .rob_alloc      (rob_alloc),
    .credit_return  (credit_return),
    .issue_valid    (issue_valid),
    .issue_key      (issue_key),
    .issue_row      (issue_row),
    .issue_feat     (issue_feat),
    .issue_tag      (issue_tag),
    .issue_bank     (issue_bank),
    .mapped_count   (mapped_count),
    .child_count    (child_count),
    .overflow_count (overflow_count)
  );

  // CONFIGURATION
  wire       cfg_req;
  wire       cfg_ack;
  wire       core_fresh;
  wire       staging_op;
  wire [3:0] staging_probe_limit;
  wire       active_op;
  wire [3:0] active_probe_limit;

  vds_core_config u_core_config (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .cfg_req             (cfg_req),
    .staging_op          (staging_op),
    .staging_probe_limit (staging_probe_limit),
    .cfg_ack             (cfg_ack),
    .core_fresh          (core_fresh),
    .config_valid        (config_valid),
    .tile_open           (tile_open),
    .active_op           (active_op),
    .active_probe_limit  (active_probe_limit)
  );

  // BANK LINKS
  wire [3:0]    bank_rst_n;
  wire [3:0]    req_valid;
  wire [32:0]   req_key;
  wire [8:0]    req_row;
  wire [127:0]  req_feat;
  wire [5:0]    req_tag;
  wire [3:0]    drn_start;
  wire [3:0]    drn_credit;
  wire          cfg_op;
  wire [3:0]    cfg_probe_limit;
  wire [3:0]    drain_start;
  wire [3:0]    drain_credit;

  vds_broadcast u_broadcast (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .bank_reset_n       (core_early_reset_n),
    .issue_valid        (issue_valid),
    .issue_key          (issue_key),
    .issue_row          (issue_row),
    .issue_feat         (issue_feat),
    .issue_tag          (issue_tag),
    .drain_start        (drain_start),
    .drain_credit       (drain_credit),
    .active_op          (active_op),
    .active_probe_limit (active_probe_limit),
    .bank_rst_n         (bank_rst_n),
    .req_valid          (req_valid),
    .req_key            (req_key),
    .req_row            (req_row),
    .req_feat           (req_feat),
    .req_tag            (req_tag),
    .drn_start          (drn_start),
    .drn_credit         (drn_credit),
    .cfg_op             (cfg_op),
    .cfg_probe_limit    (cfg_probe_limit)
  );

  wire [3:0]    req_credit;
  wire [3:0]    rsp_valid;
  wire [23:0]   rsp_tag;
  wire [35:0]   rsp_slot;
  wire [3:0]    rsp_new;
  wire [7:0]    rsp_status;
  wire [3:0]    rsp_idle;
  wire [3:0]    drn_valid;
  wire [1023:0] drn_data;
  wire [3:0]    drn_last;

  // BANKS
  vds_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:0]),
    .scan_out        (scan_out[11:0]),
    .req_valid       (req_valid[0]),
    .req_key         (req_key),
    .req_row         (req_row),
    .req_feat        (req_feat),
    .req_tag         (req_tag),
    .req_credit      (req_credit[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_tag         (rsp_tag[5:0]),
    .rsp_slot        (rsp_slot[8:0]),
    .rsp_new         (rsp_new[0]),
    .rsp_status      (rsp_status[1:0]),
    .rsp_idle        (rsp_idle[0]),
    .cfg_op          (cfg_op),
    .cfg_probe_limit (cfg_probe_limit),
    .drn_start       (drn_start[0]),
    .drn_credit      (drn_credit[0]),
    .drn_valid       (drn_valid[0]),
    .drn_data        (drn_data[255:0]),
    .drn_last        (drn_last[0])
  );

  vds_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:12]),
    .scan_out        (scan_out[23:12]),
    .req_valid       (req_valid[1]),
    .req_key         (req_key),
    .req_row         (req_row),
    .req_feat        (req_feat),
    .req_tag         (req_tag),
    .req_credit      (req_credit[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_tag         (rsp_tag[11:6]),
    .rsp_slot        (rsp_slot[17:9]),
    .rsp_new         (rsp_new[1]),
    .rsp_status      (rsp_status[3:2]),
    .rsp_idle        (rsp_idle[1]),
    .cfg_op          (cfg_op),
    .cfg_probe_limit (cfg_probe_limit),
    .drn_start       (drn_start[1]),
    .drn_credit      (drn_credit[1]),
    .drn_valid       (drn_valid[1]),
    .drn_data        (drn_data[511:256]),
    .drn_last        (drn_last[1])
  );

  vds_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:24]),
    .scan_out        (scan_out[35:24]),
    .req_valid       (req_valid[2]),
    .req_key         (req_key),
    .req_row         (req_row),
    .req_feat        (req_feat),
    .req_tag         (req_tag),
    .req_credit      (req_credit[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_tag         (rsp_tag[17:12]),
    .rsp_slot        (rsp_slot[26:18]),
    .rsp_new         (rsp_new[2]),
    .rsp_status      (rsp_status[5:4]),
    .rsp_idle        (rsp_idle[2]),
    .cfg_op          (cfg_op),
    .cfg_probe_limit (cfg_probe_limit),
    .drn_start       (drn_start[2]),
    .drn_credit      (drn_credit[2]),
    .drn_valid       (drn_valid[2]),
    .drn_data        (drn_data[767:512]),
    .drn_last        (drn_last[2])
  );

  vds_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:36]),
    .scan_out        (scan_out[47:36]),
    .req_valid       (req_valid[3]),
    .req_key         (req_key),
    .req_row         (req_row),
    .req_feat        (req_feat),
    .req_tag         (req_tag),
    .req_credit      (req_credit[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_tag         (rsp_tag[23:18]),
    .rsp_slot        (rsp_slot[35:27]),
    .rsp_new         (rsp_new[3]),
    .rsp_status      (rsp_status[7:6]),
    .rsp_idle        (rsp_idle[3]),
    .cfg_op          (cfg_op),
    .cfg_probe_limit (cfg_probe_limit),
    .drn_start       (drn_start[3]),
    .drn_credit      (drn_credit[3]),
    .drn_valid       (drn_valid[3]),
    .drn_data        (drn_data[1023:768]),
    .drn_last        (drn_last[3])
  );

  assign scan_out[63:48] = 16'd0;

  // BANK DRAIN START
  // A bank may take drn_start only while it holds no request and no earlier drain, which its rsp_idle shows
  // (interface notes, Bank link). The bank leaves that case undefined, so every simulation checks the top.
  // The check waits for the port reset as well, because a netlist starts from a random state.
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_drain_start_check
      drain_start_idle: assert property (@(posedge clk) disable iff (!rst_n || !core_reset_n) drn_start[bank] |-> rsp_idle[bank]);
    end
  endgenerate

  wire [3:0]  result_valid;
  wire [23:0] result_tag;
  wire [35:0] result_slot;
  wire [3:0]  result_new;
  wire [7:0]  result_status;
  wire [3:0]  bank_idle;

  vds_return u_return (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_slot      (rsp_slot),
    .rsp_new       (rsp_new),
    .rsp_status    (rsp_status),
    .req_credit    (req_credit),
    .rsp_idle      (rsp_idle),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_slot   (result_slot),
    .result_new    (result_new),
    .result_status (result_status),
    .credit_return (credit_return),
    .bank_idle     (bank_idle)
  );

  // REORDER BUFFER
  wire        retire_valid;
  wire [32:0] retire_key;
  wire [1:0]  retire_bank;
  wire [8:0]  retire_slot;
  wire        retire_new;
  wire [1:0]  retire_status;

  vds_rob u_rob (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .alloc         (rob_alloc),
    .alloc_key     (issue_key),
    .alloc_bank    (issue_bank),
    .alloc_tag     (rob_tag),
    .rob_free      (rob_free),
    .rob_empty     (rob_empty),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_slot   (result_slot),
    .result_new    (result_new),
    .result_status (result_status),
    .retire_valid  (retire_valid),
    .retire_key    (retire_key),
    .retire_bank   (retire_bank),
    .retire_slot   (retire_slot),
    .retire_new    (retire_new),
    .retire_status (retire_status)
  );

  // MAP AND COORDINATE WRITERS
  wire [1:0]  map_write;
  wire [10:0] map_write_addr;
  wire [38:0] map_write_data;
  wire [13:0] dropped_count;
  wire        full_seen;
  wire        probe_seen;

  vds_map_writer u_map_writer (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .tile_end       (tile_end),
    .retire_valid   (retire_valid),
    .retire_bank    (retire_bank),
    .retire_slot    (retire_slot),
    .retire_status  (retire_status),
    .map_write      (map_write),
    .map_write_addr (map_write_addr),
    .map_write_data (map_write_data),
    .dropped_count  (dropped_count),
    .full_seen      (full_seen),
    .probe_seen     (probe_seen)
  );

  wire        coord_write;
  wire [10:0] coord_write_addr;
  wire [32:0] coord_write_data;
  wire [39:0] parent_count;

  vds_coord_writer u_coord_writer (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .tile_end         (tile_end),
    .retire_valid     (retire_valid),
    .retire_new       (retire_new),
    .retire_key       (retire_key),
    .retire_bank      (retire_bank),
    .retire_slot      (retire_slot),
    .coord_write      (coord_write),
    .coord_write_addr (coord_write_addr),
    .coord_write_data (coord_write_data),
    .parent_count     (parent_count)
  );

  // TILE CONTROL
  wire        drain_go;
  wire        feat_done;
  wire        map_done;
  wire        banks_cleared;
  wire        no_parents;
  wire        snap_req;
  wire        snap_ack;
  wire [13:0] snap_children;
  wire [11:0] snap_parents;
  wire [13:0] snap_dropped;
  wire [13:0] snap_overflow;
  wire [2:0]  snap_errors;

  vds_tile_control u_tile_control (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .bank_idle      (bank_idle),
    .banks_up       (banks_up),
    .tile_closed    (tile_closed),
    .rob_empty      (rob_empty),
    .writes_pending ((|map_write) | coord_write),
    .drain_go       (drain_go),
    .feat_done      (feat_done),
    .map_done       (map_done),
    .banks_cleared  (banks_cleared),
    .no_parents     (no_parents),
    .tile_end       (tile_end),
    .child_count    (child_count),
    .overflow_count (overflow_count),
    .parent_count   (parent_count),
    .dropped_count  (dropped_count),
    .full_seen      (full_seen),
    .probe_seen     (probe_seen),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snap_children  (snap_children),
    .snap_parents   (snap_parents),
    .snap_dropped   (snap_dropped),
    .snap_overflow  (snap_overflow),
    .snap_errors    (snap_errors)
  );

  // FEATURE DRAIN
  wire        row_last_pushed;
  wire        buffer_empty;
  wire [1:0]  last_bank;

  vds_drain_control u_drain_control (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .tile_end        (tile_end),
    .drain_go        (drain_go),
    .parent_count    (parent_count),
    .row_last_pushed (row_last_pushed),
    .buffer_empty    (buffer_empty),
    .bank_idle       (bank_idle),
    .drain_start     (drain_start),
    .last_bank       (last_bank),
    .no_parents      (no_parents),
    .banks_cleared   (banks_cleared)
  );

  wire         column0_valid;
  wire [255:0] column0_data;
  wire         column0_last;
  wire         column0_upper;
  wire         column1_valid;
  wire [255:0] column1_data;
  wire         column1_last;
  wire         column1_upper;

  vds_drain_column u_column0 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .lower_valid (drn_valid[0]),
    .lower_data  (drn_data[255:0]),
    .lower_last  (drn_last[0]),
    .upper_valid (drn_valid[2]),
    .upper_data  (drn_data[767:512]),
    .upper_last  (drn_last[2]),
    .row_valid   (column0_valid),
    .row_data    (column0_data),
    .row_last    (column0_last),
    .row_upper   (column0_upper)
  );

  vds_drain_column u_column1 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .lower_valid (drn_valid[1]),
    .lower_data  (drn_data[511:256]),
    .lower_last  (drn_last[1]),
    .upper_valid (drn_valid[3]),
    .upper_data  (drn_data[1023:768]),
    .upper_last  (drn_last[3]),
    .row_valid   (column1_valid),
    .row_data    (column1_data),
    .row_last    (column1_last),
    .row_upper   (column1_upper)
  );

  vds_feat_out u_feat_out (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .port_enable     (core_port_enable),
    .column0_valid   (column0_valid),
    .column0_data    (column0_data),
    .column0_last    (column0_last),
    .column0_upper   (column0_upper),
    .column1_valid   (column1_valid),
    .column1_data    (column1_data),
    .column1_last    (column1_last),
    .column1_upper   (column1_upper),
    .last_bank       (last_bank),
    .row_last_pushed (row_last_pushed),
    .buffer_empty    (buffer_empty),
    .drain_credit    (drain_credit),
    .m_feat_tdata    (m_feat_tdata),
    .m_feat_tvalid   (m_feat_tvalid),
    .m_feat_tlast    (m_feat_tlast),
    .m_feat_tready   (m_feat_tready),
    .feat_done       (feat_done)
  );

  // COORDINATE AND MAP STREAM
  wire        map0_ce;
  wire        map0_we;
  wire [10:0] map0_addr;
  wire [38:0] map0_wdata;
  wire [38:0] map0_rdata;
  wire        map1_ce;
  wire        map1_we;
  wire [10:0] map1_addr;
  wire [38:0] map1_wdata;
  wire [38:0] map1_rdata;
  wire        pcoord_ce;
  wire        pcoord_we;
  wire [10:0] pcoord_addr;
  wire [38:0] pcoord_wdata;
  wire [38:0] pcoord_rdata;

  vds_map_stream u_map_stream (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .port_enable      (core_port_enable),
    .tile_end         (tile_end),
    .drain_go         (drain_go),
    .parent_count     (parent_count),
    .mapped_count     (mapped_count),
    .map_write        (map_write),
    .map_write_addr   (map_write_addr),
    .map_write_data   (map_write_data),
    .coord_write      (coord_write),
    .coord_write_addr (coord_write_addr),
    .coord_write_data (coord_write_data),
    .map0_ce          (map0_ce),
    .map0_we          (map0_we),
    .map0_addr        (map0_addr),
    .map0_wdata       (map0_wdata),
    .map0_rdata       (map0_rdata),
    .map1_ce          (map1_ce),
    .map1_we          (map1_we),
    .map1_addr        (map1_addr),
    .map1_wdata       (map1_wdata),
    .map1_rdata       (map1_rdata),
    .pcoord_ce        (pcoord_ce),
    .pcoord_we        (pcoord_we),
    .pcoord_addr      (pcoord_addr),
    .pcoord_wdata     (pcoord_wdata),
    .pcoord_rdata     (pcoord_rdata),
    .m_map_tdata      (m_map_tdata),
    .m_map_tuser      (m_map_tuser),
    .m_map_tvalid     (m_map_tvalid),
    .m_map_tlast      (m_map_tlast),
    .m_map_tready     (m_map_tready),
    .map_done         (map_done)
  );

  vds_sram_2048x39 u_map0 (
    .clk   (clk),
    .ce    (map0_ce),
    .we    (map0_we),
    .addr  (map0_addr),
    .wdata (map0_wdata),
    .rdata (map0_rdata)
  );

  vds_sram_2048x39 u_map1 (
    .clk   (clk),
    .ce    (map1_ce),
    .we    (map1_we),
    .addr  (map1_addr),
    .wdata (map1_wdata),
    .rdata (map1_rdata)
  );

  vds_sram_2048x39 u_pcoord (
    .clk   (clk),
    .ce    (pcoord_ce),
    .we    (pcoord_we),
    .addr  (pcoord_addr),
    .wdata (pcoord_wdata),
    .rdata (pcoord_rdata)
  );

  // APB
  vds_apb u_apb (
    .pclk                (pclk),
    .reset_n             (apb_reset_n),
    .port_enable         (apb_port_enable),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .cfg_req             (cfg_req),
    .staging_op          (staging_op),
    .staging_probe_limit (staging_probe_limit),
    .cfg_ack             (cfg_ack),
    .core_fresh          (core_fresh),
    .snap_req            (snap_req),
    .snap_ack            (snap_ack),
    .snap_children       (snap_children),
    .snap_parents        (snap_parents),
    .snap_dropped        (snap_dropped),
    .snap_overflow       (snap_overflow),
    .snap_errors         (snap_errors)
  );

endmodule
