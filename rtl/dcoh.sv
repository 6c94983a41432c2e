// CXL.cache write-request agent of one x16 port.
module dcoh #(
  parameter int TRACKERS    = 48,
  parameter int STREAMS     = 16,
  parameter int SCAN_CHAINS = 8
) (
  // CLOCKS AND RESETS
  input  logic                   clk_cxl,
  input  logic                   rst_cxl_n,
  input  logic                   clk_fab,
  input  logic                   rst_fab_n,
  input  logic                   clk_ring,
  input  logic                   rst_ring_n,

  // TEST
  input  logic                   clk_scan,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // AXI4 WRITE ADDRESS
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [3:0]             axi_awid,
  input  logic [51:0]            axi_awaddr,
  input  logic [7:0]             axi_awlen,
  input  logic [2:0]             axi_awsize,
  input  logic [1:0]             axi_awburst,
  input  logic                   axi_awuser,     // 0 ItoMWr, 1 WrCur

  // AXI4 WRITE DATA
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [511:0]           axi_wdata,
  input  logic [63:0]            axi_wstrb,
  input  logic                   axi_wlast,
  input  logic                   axi_wuser,      // poison

  // AXI4 WRITE RESPONSE
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [3:0]             axi_bid,
  output logic [1:0]             axi_bresp,

  // D2H REQ
  output logic                   d2h_req_valid,
  output logic [4:0]             d2h_req_opcode,
  output logic [11:0]            d2h_req_cqid,
  output logic [45:0]            d2h_req_address,
  input  logic                   d2h_req_crd,

  // D2H RSP
  output logic                   d2h_rsp_valid,
  output logic [4:0]             d2h_rsp_opcode,
  output logic [11:0]            d2h_rsp_uqid,
  input  logic                   d2h_rsp_crd,

  // D2H DATA
  output logic                   d2h_data_valid,
  output logic [11:0]            d2h_data_uqid,
  output logic                   d2h_data_bogus,
  output logic                   d2h_data_poison,
  output logic [511:0]           d2h_data_data,
  input  logic                   d2h_data_crd,

  // H2D REQ
  input  logic                   h2d_req_valid,
  input  logic [2:0]             h2d_req_opcode,
  input  logic [45:0]            h2d_req_address,
  input  logic [11:0]            h2d_req_uqid,
  output logic                   h2d_req_crd,

  // H2D RSP, TWO SLOTS
  input  logic                   h2d_rsp0_valid,
  input  logic [3:0]             h2d_rsp0_opcode,
  input  logic [11:0]            h2d_rsp0_rsp_data,
  input  logic [11:0]            h2d_rsp0_cqid,
  input  logic                   h2d_rsp1_valid,
  input  logic [3:0]             h2d_rsp1_opcode,
  input  logic [11:0]            h2d_rsp1_rsp_data,
  input  logic [11:0]            h2d_rsp1_cqid,

  // REGISTER RING
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic [3:0]             ring_in_hop,
  input  logic [5:0]             ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic [3:0]             ring_out_hop,
  output logic [5:0]             ring_out_addr,
  output logic [31:0]            ring_out_data
);

  localparam int INDEX_BITS  = $clog2(TRACKERS);
  localparam int STREAM_BITS = $clog2(STREAMS);
  localparam int COPIES      = 4;   // registered copies of each compared address

  // CLOCKS
  logic clk_cxl_core;
  logic clk_fab_core;
  logic clk_ring_core;
  logic ring_shift;

  clock_controller u_occ_cxl (
    .pll_clk   (clk_cxl),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_cxl_core)
  );

  clock_controller u_occ_fab (
    .pll_clk   (clk_fab),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_fab_core)
  );

  assign ring_shift = test_mode && scan_en;

  clock_mux u_ring_clk_mux (
    .clk0    (clk_ring),
    .clk1    (clk_scan),
    .select  (ring_shift),
    .clk_out (clk_ring_core)
  );

  // RESETS
  // Each pin is synchronised in every domain that watches it and then registered once more. The registered copies
  // are synchronous resets, so every flop behind them can be a scan flop.
  logic cxl_rst_sync_n;
  logic fab_rst_sync_n;
  logic ring_rst_sync_n;
  logic fab_rst_cxl_sync_n;
  logic cxl_rst_fab_sync_n;
  logic cxl_rst_n;
  logic fab_rst_n;
  logic ring_rst_n;
  logic fab_rst_in_cxl_n;
  logic cxl_rst_in_fab_n;
  logic cxl_keep_rst_n;

  reset_sync u_cxl_rst_sync (
    .clk        (clk_cxl_core),
    .rst_n      (rst_cxl_n),
    .rst_sync_n (cxl_rst_sync_n)
  );

  reset_sync u_fab_rst_cxl_sync (
    .clk        (clk_cxl_core),
    .rst_n      (rst_fab_n),
    .rst_sync_n (fab_rst_cxl_sync_n)
  );

  reset_sync u_fab_rst_sync (
    .clk        (clk_fab_core),
    .rst_n      (rst_fab_n),
    .rst_sync_n (fab_rst_sync_n)
  );

  reset_sync u_cxl_rst_fab_sync (
    .clk        (clk_fab_core),
    .rst_n      (rst_cxl_n),
    .rst_sync_n (cxl_rst_fab_sync_n)
  );

  reset_sync u_ring_rst_sync (
    .clk        (clk_ring_core),
    .rst_n      (rst_ring_n),
    .rst_sync_n (ring_rst_sync_n)
  );

  always_ff @(posedge clk_cxl_core) begin
    cxl_rst_n        <= cxl_rst_sync_n;
    fab_rst_in_cxl_n <= fab_rst_cxl_sync_n;
  end

  always_ff @(posedge clk_fab_core) begin
    fab_rst_n        <= fab_rst_sync_n;
    cxl_rst_in_fab_n <= cxl_rst_fab_sync_n;
  end

  always_ff @(posedge clk_ring_core) begin
    ring_rst_n <= ring_rst_sync_n;
  end

  // Link state that the fabric still reads clears only when both sides are in reset.
  assign cxl_keep_rst_n = cxl_rst_n || fab_rst_in_cxl_n;

  // FABRIC SIDE
  logic [15:0]  stream_en;
  logic         q_wr_en;
  logic [6:0]   q_wr_addr;
  logic [511:0] q_wr_data;
  logic [127:0] q_wr_cmd;
  logic [7:0]   q_wr_ptr_gray;
  logic [7:0]   q_free_ptr_gray;
  logic [7:0]   cpl_wr_ptr_gray;
  logic [639:0] cpl_entries;
  logic         link_up;
  logic         fab_ready;

  axi_write_slave u_axi (
    .clk             (clk_fab_core),
    .rst_n           (fab_rst_n),
    .link_rst_n      (cxl_rst_in_fab_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awuser      (axi_awuser),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wuser       (axi_wuser),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .stream_en       (stream_en),
    .q_wr_en         (q_wr_en),
    .q_wr_addr       (q_wr_addr),
    .q_wr_data       (q_wr_data),
    .q_wr_cmd        (q_wr_cmd),
    .q_wr_ptr_gray   (q_wr_ptr_gray),
    .q_free_ptr_gray (q_free_ptr_gray),
    .cpl_wr_ptr_gray (cpl_wr_ptr_gray),
    .cpl_entries     (cpl_entries),
    .link_up         (link_up),
    .fab_ready       (fab_ready)
  );

  // LINE AND COMMAND BUFFERS
  logic         data_rd_en;
  logic [6:0]   data_rd_addr;
  logic [511:0] data_rd_data;
  logic         cmd_rd_en;
  logic [6:0]   cmd_rd_addr;
  logic [127:0] cmd_rd_data;

  sram_2clk_128x64 u_data_ram [7:0] (
    .wr_clk  (clk_fab_core),
    .wr_en   (q_wr_en),
    .wr_addr (q_wr_addr),
    .wr_data (q_wr_data),
    .rd_clk  (clk_cxl_core),
    .rd_en   (data_rd_en),
    .rd_addr (data_rd_addr),
    .rd_data (data_rd_data)
  );

  sram_2clk_128x64 u_cmd_ram [1:0] (
    .wr_clk  (clk_fab_core),
    .wr_en   (q_wr_en),
    .wr_addr (q_wr_addr),
    .wr_data (q_wr_cmd),
    .rd_clk  (clk_cxl_core),
    .rd_en   (cmd_rd_en),
    .rd_addr (cmd_rd_addr),
    .rd_data (cmd_rd_data)
  );

  // QUEUE READ SIDE
  logic                   alloc_ready;
  logic                   cmd_valid;
  logic [COPIES*46-1:0]   cmd_address;
  logic [STREAM_BITS-1:0] cmd_stream;
  logic                   cmd_opcode;
  logic                   cmd_poison;
  logic                   cmd_legal;
  logic [6:0]             cmd_slot;
  logic                   release_valid;
  logic                   release_queued;
  logic [INDEX_BITS-1:0]  release_index;
  logic [STREAM_BITS-1:0] release_stream;
  logic [6:0]             release_slot;
  logic                   retire_valid;
  logic [6:0]             retire_slot;

  command_reader #(
    .STREAMS (STREAMS),
    .COPIES  (COPIES)
  ) u_reader (
    .clk             (clk_cxl_core),
    .rst_n           (cxl_rst_n),
    .q_wr_ptr_gray   (q_wr_ptr_gray),
    .fab_ready       (fab_ready),
    .link_up         (link_up),
    .q_free_ptr_gray (q_free_ptr_gray),
    .cmd_rd_en       (cmd_rd_en),
    .cmd_rd_addr     (cmd_rd_addr),
    .cmd_rd_data     (cmd_rd_data),
    .done_valid      (retire_valid),
    .done_slot       (retire_slot),
    .alloc_ready     (alloc_ready),
    .cmd_valid       (cmd_valid),
    .cmd_address     (cmd_address),
    .cmd_stream      (cmd_stream),
    .cmd_opcode      (cmd_opcode),
    .cmd_poison      (cmd_poison),
    .cmd_legal       (cmd_legal),
    .cmd_slot        (cmd_slot)
  );

  // TRACKERS
  logic                            new_error_valid;
  logic [INDEX_BITS-1:0]           new_error_index;
  logic [6:0]                      new_error_slot;
  logic [STREAM_BITS-1:0]          new_error_stream;
  logic [TRACKERS-1:0]             issue_select;
  logic [TRACKERS-1:0]             ready;
  logic                            new_valid;
  logic [TRACKERS-1:0]             new_select;
  logic [TRACKERS-1:0]             head;
  logic [TRACKERS-1:0]             settled_head;
  logic [TRACKERS*46-1:0]          address_array;
  logic [TRACKERS-1:0]             opcode_array;
  logic [TRACKERS-1:0]             go_take0;
  logic [TRACKERS-1:0]             go_take1;
  logic [11:0]                     go_uqid0;
  logic [11:0]                     go_uqid1;
  logic                            go_error0;
  logic                            go_error1;
  logic [TRACKERS-1:0]             waiting_go;
  logic [TRACKERS-1:0]             snooped;
  logic [TRACKERS-1:0]             second;
  logic [TRACKERS-1:0]             held;
  logic [TRACKERS-1:0]             error_entry;
  logic [TRACKERS-1:0]             slverr;
  logic [TRACKERS*7-1:0]           slot_array;
  logic [TRACKERS*STREAM_BITS-1:0] stream_array;
  logic [TRACKERS*12-1:0]          uqid_array;
  logic [TRACKERS-1:0]             poison_array;
  logic [TRACKERS-1:0]             bogus;
  logic                            bogus_pending;
  logic [TRACKERS-1:0]             bogus_done;
  logic                            snoop_valid;
  logic [COPIES*46-1:0]            snoop_address;
  logic                            hit_valid;
  logic [INDEX_BITS-1:0]           hit_index;
  logic [TRACKERS-1:0]             hit_mark;
  logic                            ev_replay;
  logic [7:0]                      trackers_in_use;

  request_tracker #(
    .TRACKERS (TRACKERS),
    .STREAMS  (STREAMS),
    .COPIES   (COPIES)
  ) u_tracker (
    .clk              (clk_cxl_core),
    .rst_n            (cxl_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_address      (cmd_address),
    .cmd_stream       (cmd_stream),
    .cmd_opcode       (cmd_opcode),
    .cmd_poison       (cmd_poison),
    .cmd_legal        (cmd_legal),
    .cmd_slot         (cmd_slot),
    .alloc_ready      (alloc_ready),
    .new_error_valid  (new_error_valid),
    .new_error_index  (new_error_index),
    .new_error_slot   (new_error_slot),
    .new_error_stream (new_error_stream),
    .issue_select     (issue_select),
    .ready            (ready),
    .new_valid        (new_valid),
    .new_select       (new_select),
    .head             (head),
    .settled_head     (settled_head),
    .address_array    (address_array),
    .opcode_array     (opcode_array),
    .go_take0         (go_take0),
    .go_take1         (go_take1),
    .go_uqid0         (go_uqid0),
    .go_uqid1         (go_uqid1),
    .go_error0        (go_error0),
    .go_error1        (go_error1),
    .waiting_go       (waiting_go),
    .snooped          (snooped),
    .second           (second),
    .held             (held),
    .error_entry      (error_entry),
    .slverr           (slverr),
    .slot_array       (slot_array),
    .stream_array     (stream_array),
    .uqid_array       (uqid_array),
    .poison_array     (poison_array),
    .release_valid    (release_valid),
    .release_queued   (release_queued),
    .release_index    (release_index),
    .release_stream   (release_stream),
    .bogus            (bogus),
    .bogus_pending    (bogus_pending),
    .bogus_done       (bogus_done),
    .snoop_valid      (snoop_valid),
    .snoop_address    (snoop_address),
    .hit_valid        (hit_valid),
    .hit_index        (hit_index),
    .hit_mark         (hit_mark),
    .replay_event     (ev_replay),
    .trackers_in_use  (trackers_in_use)
  );

  // D2H REQ
  issue_arbiter #(
    .TRACKERS (TRACKERS)
  ) u_issue (
    .clk             (clk_cxl_core),
    .rst_n           (cxl_rst_n),
    .ready           (ready),
    .new_valid       (new_valid),
    .new_select      (new_select),
    .head            (settled_head),
    .address_array   (address_array),
    .opcode_array    (opcode_array),
    .issue_select    (issue_select),
    .d2h_req_valid   (d2h_req_valid),
    .d2h_req_opcode  (d2h_req_opcode),
    .d2h_req_cqid    (d2h_req_cqid),
    .d2h_req_address (d2h_req_address),
    .d2h_req_crd     (d2h_req_crd)
  );

  // GO AND RELEASE
  logic                  data_read;
  logic                  send_valid;
  logic                  send_bogus;
  logic                  send_unexpected;
  logic [INDEX_BITS-1:0] send_index;
  logic [11:0]           send_uqid;
  logic                  ev_line_sent;
  logic                  ev_error_write;
  logic [1:0]            ev_go_err;
  logic [1:0]            ev_unexpected;

  go_unit #(
    .TRACKERS (TRACKERS),
    .STREAMS  (STREAMS)
  ) u_go (
    .clk               (clk_cxl_core),
    .rst_n             (cxl_rst_n),
    .keep_rst_n        (cxl_keep_rst_n),
    .h2d_rsp0_valid    (h2d_rsp0_valid),
    .h2d_rsp0_opcode   (h2d_rsp0_opcode),
    .h2d_rsp0_rsp_data (h2d_rsp0_rsp_data),
    .h2d_rsp0_cqid     (h2d_rsp0_cqid),
    .h2d_rsp1_valid    (h2d_rsp1_valid),
    .h2d_rsp1_opcode   (h2d_rsp1_opcode),
    .h2d_rsp1_rsp_data (h2d_rsp1_rsp_data),
    .h2d_rsp1_cqid     (h2d_rsp1_cqid),
    .waiting_go        (waiting_go),
    .snooped           (snooped),
    .head              (head),
    .second            (second),
    .held              (held),
    .error_entry       (error_entry),
    .slverr            (slverr),
    .bogus             (bogus),
    .bogus_pending     (bogus_pending),
    .slot_array        (slot_array),
    .stream_array      (stream_array),
    .hit_valid         (hit_valid),
    .hit_index         (hit_index),
    .hit_mark          (hit_mark),
    .new_error_valid   (new_error_valid),
    .new_error_index   (new_error_index),
    .new_error_slot    (new_error_slot),
    .new_error_stream  (new_error_stream),
    .go_take0          (go_take0),
    .go_take1          (go_take1),
    .go_uqid0          (go_uqid0),
    .go_uqid1          (go_uqid1),
    .go_error0         (go_error0),
    .go_error1         (go_error1),
    .release_valid     (release_valid),
    .release_queued    (release_queued),
    .release_index     (release_index),
    .release_stream    (release_stream),
    .release_slot      (release_slot),
    .retire_valid      (retire_valid),
    .retire_slot       (retire_slot),
    .bogus_done        (bogus_done),
    .data_read         (data_read),
    .d2h_data_crd      (d2h_data_crd),
    .send_valid        (send_valid),
    .send_bogus        (send_bogus),
    .send_unexpected   (send_unexpected),
    .send_index        (send_index),
    .send_uqid         (send_uqid),
    .cpl_wr_ptr_gray   (cpl_wr_ptr_gray),
    .cpl_entries       (cpl_entries),
    .ev_line_sent      (ev_line_sent),
    .ev_error_write    (ev_error_write),
    .ev_go_err         (ev_go_err),
    .ev_unexpected     (ev_unexpected)
  );

  // D2H DATA
  d2h_data_path #(
    .TRACKERS (TRACKERS)
  ) u_d2h (
    .clk             (clk_cxl_core),
    .rst_n           (cxl_rst_n),
    .data_read       (data_read),
    .read_slot       (release_slot),
    .ram_rd_en       (data_rd_en),
    .ram_rd_addr     (data_rd_addr),
    .ram_rd_data     (data_rd_data),
    .send_valid      (send_valid),
    .send_bogus      (send_bogus),
    .send_unexpected (send_unexpected),
    .send_index      (send_index),
    .send_uqid       (send_uqid),
    .uqid_array      (uqid_array),
    .poison_array    (poison_array),
    .d2h_data_valid  (d2h_data_valid),
    .d2h_data_uqid   (d2h_data_uqid),
    .d2h_data_bogus  (d2h_data_bogus),
    .d2h_data_poison (d2h_data_poison),
    .d2h_data_data   (d2h_data_data)
  );

  // SNOOPS
  logic ev_snoop;

  snoop_unit #(
    .COPIES (COPIES)
  ) u_snoop (
    .clk             (clk_cxl_core),
    .rst_n           (cxl_rst_n),
    .h2d_req_valid   (h2d_req_valid),
    .h2d_req_address (h2d_req_address),
    .h2d_req_uqid    (h2d_req_uqid),
    .h2d_req_crd     (h2d_req_crd),
    .snoop_valid     (snoop_valid),
    .snoop_address   (snoop_address),
    .snoop_event     (ev_snoop),
    .d2h_rsp_valid   (d2h_rsp_valid),
    .d2h_rsp_opcode  (d2h_rsp_opcode),
    .d2h_rsp_uqid    (d2h_rsp_uqid),
    .d2h_rsp_crd     (d2h_rsp_crd)
  );

  // REGISTER RING AND COUNTERS
  logic         snap_req;
  logic         snap_ack;
  logic [223:0] snap_data;

  event_counters u_counters (
    .clk             (clk_cxl_core),
    .rst_n           (cxl_rst_n),
    .ev_line_sent    (ev_line_sent),
    .ev_error_write  (ev_error_write),
    .ev_go_err       (ev_go_err),
    .ev_snoop        (ev_snoop),
    .ev_replay       (ev_replay),
    .ev_unexpected   (ev_unexpected),
    .link_up         (link_up),
    .trackers_in_use (trackers_in_use),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snap_data       (snap_data)
  );

  register_ring_node #(
    .TRACKERS (TRACKERS)
  ) u_ring (
    .clk            (clk_ring_core),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .stream_en      (stream_en),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snap_data      (snap_data)
  );

  // SCAN
  // The chains are stitched after synthesis, which drives these ports.
  assign scan_out = '0;

endmodule
