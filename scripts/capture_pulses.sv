`timescale 1ns/100fs

module capture_pulses;

  // The link period is 0.8889 ns, split into phases that the time precision can hold.
  localparam realtime CXL_LOW   = 0.4445;
  localparam realtime CXL_HIGH  = 0.4444;
  localparam realtime FAB_HALF  = 0.5;
  localparam realtime RING_HALF = 2.5;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime CAPTURE_WINDOW = 25.0;
  localparam realtime TOLERANCE = 0.00005;

  localparam int CXL = 0;
  localparam int FAB = 1;

  localparam int NONE = 0;
  localparam int FROM_PLL = 1;
  localparam int FROM_SCAN = 2;

  logic       clk_cxl = 1'b0;
  logic       clk_fab = 1'b0;
  logic       clk_ring = 1'b0;
  logic       clk_scan = 1'b0;
  logic       rst_n = 1'b0;    // held low, the controllers have no reset
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_out;
  logic       cxl_out;
  logic       fab_out;

  dcoh_test_pins pins (
    .clk_cxl   (clk_cxl),
    .clk_fab   (clk_fab),
    .clk_ring  (clk_ring),
    .clk_scan  (clk_scan),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  controller_clocks clocks (
    .cxl (cxl_out),
    .fab (fab_out)
  );

  // SOURCE EDGES
  // Each generator notes the time of an edge before making it, so a pulse at the controller output can be
  // traced to its source in the same time step.
  realtime pll_rise [2];
  realtime pll_fall [2];
  realtime period [2] = '{CXL_LOW + CXL_HIGH, 2 * FAB_HALF};
  int      pll_edges [2] = '{0, 0};
  realtime scan_rise = -1.0;
  realtime scan_fall = -1.0;

  always begin
    #CXL_LOW;
    pll_rise[CXL] = $realtime;
    pll_edges[CXL]++;
    clk_cxl = 1'b1;
    #CXL_HIGH;
    pll_fall[CXL] = $realtime;
    clk_cxl = 1'b0;
  end

  always begin
    #FAB_HALF;
    pll_rise[FAB] = $realtime;
    pll_edges[FAB]++;
    clk_fab = 1'b1;
    #FAB_HALF;
    pll_fall[FAB] = $realtime;
    clk_fab = 1'b0;
  end

  always #RING_HALF clk_ring = !clk_ring;

  // Scan pulses start a quarter period after a fabric edge, so they never meet a PLL edge within the run.
  task automatic scan_pulses(input int count);
    @(posedge clk_fab);
    #0.25;
    repeat (count) begin
      #SCAN_HALF;
      scan_rise = $realtime;
      clk_scan = 1'b1;
      #SCAN_HALF;
      scan_fall = $realtime;
      clk_scan = 1'b0;
    end
  endtask

  // PULSE COUNTERS
  logic    armed = 1'b0;
  int      from_pll [2];
  int      from_scan [2];
  int      strays [2];
  int      cut_short [2];
  int      unknowns [2];
  int      first_edge [2];
  int      last_edge [2];
  realtime first_rise [2];
  realtime last_rise [2];
  int      source [2];
  int      edges_at_start [2];

  function automatic void arm();
    for (int domain = 0; domain < 2; domain++) begin
      from_pll[domain] = 0;
      from_scan[domain] = 0;
      strays[domain] = 0;
      cut_short[domain] = 0;
      unknowns[domain] = 0;
      first_edge[domain] = -1;
      last_edge[domain] = -1;
      edges_at_start[domain] = pll_edges[domain];
    end
    armed = 1'b1;
  endfunction

  function automatic bit same_time(input realtime a, input realtime b);
    return (a - b < TOLERANCE) && (b - a < TOLERANCE);
  endfunction

  task automatic rise(input int domain);
    if (!armed) return;
    if (same_time($realtime, scan_rise)) begin
      from_scan[domain]++;
      source[domain] = FROM_SCAN;
    end else if (same_time($realtime, pll_rise[domain])) begin
      from_pll[domain]++;
      source[domain] = FROM_PLL;
      if (first_edge[domain] < 0) begin
        first_edge[domain] = pll_edges[domain];
        first_rise[domain] = $realtime;
      end
      last_edge[domain] = pll_edges[domain];
      last_rise[domain] = $realtime;
    end else begin
      strays[domain]++;
      source[domain] = NONE;
    end
  endtask

  task automatic fall(input int domain);
    if (!armed) return;
    if (source[domain] == FROM_SCAN && !same_time($realtime, scan_fall)) cut_short[domain]++;
    if (source[domain] == FROM_PLL && !same_time($realtime, pll_fall[domain])) cut_short[domain]++;
    source[domain] = NONE;
  endtask

  always @(posedge cxl_out) rise(CXL);
  always @(negedge cxl_out) fall(CXL);
  always @(posedge fab_out) rise(FAB);
  always @(negedge fab_out) fall(FAB);
  always @(cxl_out) if (armed && $isunknown(cxl_out)) unknowns[CXL]++;
  always @(fab_out) if (armed && $isunknown(fab_out)) unknowns[FAB]++;

  // CHECKS
  int passed = 0;
  int failed = 0;

  // expected_pll below zero asks for every PLL edge of the window.
  task automatic check(input string window, input int expected_pll, input int expected_scan);
    string names [2] = '{"clk_cxl", "clk_fab"};
    for (int domain = 0; domain < 2; domain++) begin
      int    edges = pll_edges[domain] - edges_at_start[domain];
      int    wanted = expected_pll < 0 ? edges : expected_pll;
      string fault = "";
      if (unknowns[domain] != 0) fault = $sformatf("%s %0d unknown values,", fault, unknowns[domain]);
      if (strays[domain] != 0) fault = $sformatf("%s %0d pulses from no source,", fault, strays[domain]);
      if (cut_short[domain] != 0) fault = $sformatf("%s %0d pulses cut short,", fault, cut_short[domain]);
      if (from_pll[domain] != wanted) fault = $sformatf("%s %0d PLL pulses where %0d were due,", fault, from_pll[domain], wanted);
      if (from_scan[domain] != expected_scan) fault = $sformatf("%s %0d scan pulses where %0d were due,", fault, from_scan[domain], expected_scan);
      if (expected_pll == 2 && from_pll[domain] == 2) begin
        if (last_edge[domain] != first_edge[domain] + 1 || !same_time(last_rise[domain] - first_rise[domain], period[domain])) begin
          fault = $sformatf("%s pulses %.4f ns apart, not one PLL period (%.4f ns),", fault,
                            last_rise[domain] - first_rise[domain], period[domain]);
        end
      end
      if (fault == "") begin
        passed++;
        $display("PASS %s, %s: %0d PLL pulses of %0d edges, %0d scan pulses", window, names[domain],
                 from_pll[domain], edges, from_scan[domain]);
      end else begin
        failed++;
        $display("FAIL %s, %s:%s", window, names[domain], fault.substr(0, fault.len() - 2));
      end
    end
    armed = 1'b0;
  endtask

  // Test mode is entered and left only while both PLL clocks are low, as the mux select requires.
  task automatic both_low();
    do @(negedge clk_cxl); while (clk_fab);
  endtask

  task automatic capture(input string window);
    scan_en = 1'b0;
    arm();
    #CAPTURE_WINDOW;
    check(window, 2, 0);
  endtask

  task automatic shift(input string window, input int count);
    arm();
    scan_pulses(count);
    #1.0;
    check(window, 0, count);
  endtask

  // SEQUENCE
  // Capture starts at several phases of each PLL clock, and scan_en returns to shift at another phase.
  realtime cxl_offsets [6] = '{0.0, 0.1, 0.3, 0.4445, 0.6, 0.85};
  realtime fab_offsets [4] = '{0.0, 0.25, 0.5, 0.75};

  initial begin
    // The controllers' synchronisers and counters start unknown and settle within a few PLL cycles.
    #20.0;
    shift("shift", 6);

    foreach (cxl_offsets[index]) begin
      @(posedge clk_cxl);
      #(cxl_offsets[index]);
      capture($sformatf("capture %.4f ns after a clk_cxl edge", cxl_offsets[index]));
      #(0.37 * index);
      scan_en = 1'b1;
      shift($sformatf("shift after capture %0d", index), 3);
    end

    foreach (fab_offsets[index]) begin
      @(posedge clk_fab);
      #(fab_offsets[index]);
      capture($sformatf("capture %.4f ns after a clk_fab edge", fab_offsets[index]));
      #(0.29 * index);
      scan_en = 1'b1;
      shift($sformatf("shift after fabric capture %0d", index), 3);
    end

    // FUNCTIONAL MODE
    // The scan clock runs here too, and must not pass.
    both_low();
    test_mode = 1'b0;
    scan_en = 1'b0;
    #5.0;
    arm();
    scan_pulses(6);
    check("functional", -1, 0);

    // BACK TO TEST MODE
    both_low();
    test_mode = 1'b1;
    scan_en = 1'b1;
    #20.0;
    shift("shift after functional mode", 3);
    @(posedge clk_fab);
    #0.6;
    capture("capture after functional mode");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("controller pulses differ from the capture scheme");
    $finish;
  end

endmodule
