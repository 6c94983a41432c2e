// Integrated clock gate from the kit, with its test enable tied low.
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_out
);

  // The test enable stays low so that scan_en can never add a capture pulse.
  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (clk_out)
  );

endmodule
