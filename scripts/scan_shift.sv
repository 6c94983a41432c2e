`timescale 1ns/100fs

module scan_shift;

  import scan_chains::*;

  localparam realtime CXL_HALF  = `LINK_PERIOD_NS / 2.0;
  localparam realtime FAB_HALF  = 0.5;
  localparam realtime RING_HALF = 2.5;
  localparam int      EXTRA     = 160;   // bits checked beyond the longest chain
  localparam int      REPORTED  = 5;     // wrong bits reported for each chain

  logic       clk_cxl = 1'b0;
  logic       clk_fab = 1'b0;
  logic       clk_ring = 1'b0;
  logic       clk_scan = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // The PLL clocks run during shift, as on the tester, and must not disturb it.
  always #CXL_HALF clk_cxl = !clk_cxl;
  always #FAB_HALF clk_fab = !clk_fab;
  always #RING_HALF clk_ring = !clk_ring;

  dcoh_test_pins pins (
    .clk_cxl   (clk_cxl),
    .clk_fab   (clk_fab),
    .clk_ring  (clk_ring),
    .clk_scan  (clk_scan),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN
  // Pairs of ones and zeros, shifted by one bit for each chain, with one inverted marker bit at a different
  // place in each chain, so that a chain that is longer or shorter by any number of registers shows it.
  function automatic logic pattern(input int chain, input int index);
    logic pair = ((index + chain) >> 1) & 1;
    return pair ^ (index == 40 + 13 * chain);
  endfunction

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  // SHIFT
  int checked [CHAINS];
  int wrong [CHAINS];
  int passed = 0;
  int failed = 0;

  initial begin
    automatic int cycles = longest() + EXTRA;
    if (CHAINS != $bits(scan_in)) $fatal(1, "%0d chains recorded for %0d scan inputs", CHAINS, $bits(scan_in));
    foreach (checked[chain]) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // A bit entered before edge t leaves chain k after edge t + LENGTH[k] - 1.
    #20.0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      #1.0 clk_scan = 1'b1;
      #5.0 clk_scan = 1'b0;
      #3.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - LENGTH[chain] + 1;
        logic         expected;
        if (index < 0) continue;
        expected = pattern(chain, index) ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= REPORTED) begin
            $display("NOTE chain %0d: bit %0d left as %b after %0d edges, %b was due", chain, index,
                     scan_out[chain], cycle + 1, expected);
          end
        end
      end
      #1.0;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] >= EXTRA) begin
        passed++;
        $display("PASS chain %0d shifts: %0d registers, %0d bits checked", chain, LENGTH[chain], checked[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d of %0d bits wrong", chain, wrong[chain], checked[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan chains do not shift as recorded");
    $finish;
  end

endmodule
