// Two-clock 128 x 64 line buffer, written on the fabric clock and read on the link clock.
module sram_2clk_128x64 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // Only whole lines are written, so every bit of the mask is set.
  fakeregfile_128x64 u_mem (
    .rclk      (rd_clk),
    .wclk      (wr_clk),
    .ren_in    (rd_en),
    .wen_in    (wr_en),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

endmodule
