`timescale 1ns/100fs

module dcoh_test_pins (
  input  logic       clk_cxl,
  input  logic       clk_fab,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  dcoh dut (
    // CLOCKS, RESETS AND TEST
    .clk_cxl           (clk_cxl),
    .clk_fab           (clk_fab),
    .clk_ring          (clk_ring),
    .clk_scan          (clk_scan),
    .rst_cxl_n         (rst_n),
    .rst_fab_n         (rst_n),
    .rst_ring_n        (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),

    // AXI WRITE SLAVE
    .axi_awvalid       (1'b0),
    .axi_awready       (),
    .axi_awid          (4'd0),
    .axi_awaddr        (52'd0),
    .axi_awlen         (8'd0),
    .axi_awsize        (3'd0),
    .axi_awburst       (2'd0),
    .axi_awuser        (1'b0),
    .axi_wvalid        (1'b0),
    .axi_wready        (),
    .axi_wdata         (512'd0),
    .axi_wstrb         (64'd0),
    .axi_wlast         (1'b0),
    .axi_wuser         (1'b0),
    .axi_bvalid        (),
    .axi_bready        (1'b0),
    .axi_bid           (),
    .axi_bresp         (),

    // CXL.CACHE
    .d2h_req_valid     (),
    .d2h_req_opcode    (),
    .d2h_req_cqid      (),
    .d2h_req_address   (),
    .d2h_req_crd       (1'b0),
    .d2h_rsp_valid     (),
    .d2h_rsp_opcode    (),
    .d2h_rsp_uqid      (),
    .d2h_rsp_crd       (1'b0),
    .d2h_data_valid    (),
    .d2h_data_uqid     (),
    .d2h_data_bogus    (),
    .d2h_data_poison   (),
    .d2h_data_data     (),
    .d2h_data_crd      (1'b0),
    .h2d_req_valid     (1'b0),
    .h2d_req_opcode    (3'd0),
    .h2d_req_address   (46'd0),
    .h2d_req_uqid      (12'd0),
    .h2d_req_crd       (),
    .h2d_rsp0_valid    (1'b0),
    .h2d_rsp0_opcode   (4'd0),
    .h2d_rsp0_rsp_data (12'd0),
    .h2d_rsp0_cqid     (12'd0),
    .h2d_rsp1_valid    (1'b0),
    .h2d_rsp1_opcode   (4'd0),
    .h2d_rsp1_rsp_data (12'd0),
    .h2d_rsp1_cqid     (12'd0),

    // REGISTER RING
    .ring_in_valid     (1'b0),
    .ring_in_write     (1'b0),
    .ring_in_hop       (4'd0),
    .ring_in_addr      (6'd0),
    .ring_in_data      (32'd0),
    .ring_out_valid    (),
    .ring_out_write    (),
    .ring_out_hop      (),
    .ring_out_addr     (),
    .ring_out_data     ()
  );

endmodule
