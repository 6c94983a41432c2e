// Reset synchroniser with asynchronous assertion and release on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first_reset;

  // The first stage is preset (QN high) by the pin and then loads D = 1, so its QN falls one edge after release.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_reset)
  );

  // The second stage is cleared (QN low) by the pin and inverts the first, so its QN rises one edge later.
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_reset),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (rst_sync_n)
  );

endmodule
