// On-chip clock controller giving the PLL clock, the scan clock in shift and two PLL pulses per capture.
module clock_controller (
  input  logic pll_clk,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic       scan_en_first;
  logic       scan_en_sync;
  logic [1:0] pulses_left;
  logic       gate_enable;
  logic       gated_clk;
  logic       shift_select;

  // SCAN ENABLE ON THE PLL CLOCK
  always_ff @(posedge pll_clk) begin
    scan_en_first <= scan_en;
    scan_en_sync  <= scan_en_first;
  end

  // CAPTURE WINDOW
  // Loaded with two while shifting, so the counter needs no reset.
  always_ff @(posedge pll_clk) begin
    if (scan_en_sync) begin
      pulses_left <= 2'd2;
    end else if (pulses_left != 2'd0) begin
      pulses_left <= pulses_left - 2'd1;
    end
  end

  assign gate_enable = !test_mode || (!scan_en_sync && pulses_left != 2'd0);

  clock_gate u_gate (
    .clk     (pll_clk),
    .enable  (gate_enable),
    .clk_out (gated_clk)
  );

  // SHIFT CLOCK SELECT
  assign shift_select = test_mode && scan_en;

  clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (clk_scan),
    .select  (shift_select),
    .clk_out (clk_out)
  );

endmodule
