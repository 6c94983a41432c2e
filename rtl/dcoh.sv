// CXL.cache write-request agent of one x16 port.
module dcoh #(
  parameter int TRACKERS    = 64,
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

endmodule
