`timescale 1ns/100fs

module capture_pulses;

  // The link period comes from the design description, split into phases that the time precision can hold.
  localparam realtime CXL_PERIOD  = `LINK_PERIOD_NS;
  localparam realtime CXL_HIGH    = $floor(CXL_PERIOD * 5000.0) / 10000.0;
  localparam realtime CXL_LOW     = CXL_PERIOD - CXL_HIGH;
  localparam realtime FAB_HALF    = 0.5;
  localparam realtime RING_HALF   = 2.5;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime SCAN_HALF   = SCAN_PERIOD / 2;
  localparam realtime SHORT_LEAD  = 0.1;    // clk_scan fall to scan_en change in the shortest sequences
  localparam realtime TOLERANCE   = 0.00005;

  localparam int CXL = 0;
  localparam int FAB = 1;

  localparam int NONE = 0;
  localparam int FROM_PLL = 1;
  localparam int FROM_SCAN = 2;

  localparam int SHIFT = 0;
  localparam int CAPTURE = 1;
  localparam int FUNCTIONAL = 2;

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
  realtime first_rise_at [2] = '{CXL_LOW, FAB_HALF};
  realtime period [2] = '{CXL_LOW + CXL_HIGH, 2 * FAB_HALF};
  realtime pll_rise [2] = '{-1.0, -1.0};
  realtime pll_fall [2] = '{-1.0, -1.0};
  int      pll_edges [2] = '{0, 0};
  realtime scan_rise = -1.0;
  realtime scan_fall = -1.0;
  int      scan_made = 0;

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

  // First PLL rise at or after a time, within the tolerance.
  function automatic realtime next_rise(input int domain, input realtime after);
    int cycles = 0;
    if (after > first_rise_at[domain]) cycles = int'($ceil((after - first_rise_at[domain] - TOLERANCE) / period[domain]));
    return first_rise_at[domain] + cycles * period[domain];
  endfunction

  // One tester cycle each, rising at its middle and ending on the fall.
  task automatic scan_pulses(input int count);
    repeat (count) begin
      #SCAN_HALF;
      scan_rise = $realtime;
      scan_made++;
      clk_scan = 1'b1;
      #SCAN_HALF;
      scan_fall = $realtime;
      clk_scan = 1'b0;
    end
  endtask

  // WINDOWS
  // Every moment after the start-up is in exactly one window, from one change of scan_en or test_mode to the next,
  // so a pulse anywhere in shift or capture is counted.
  bit      armed = 1'b0;
  int      kind;
  string   window_name;
  realtime window_start;
  bit      on_edge [2];
  realtime next_edge [2];
  int      scan_at_start;
  int      edges_at_start [2];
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
  realtime latest_end [2] = '{0.0, 0.0};

  function automatic bit same_time(input realtime a, input realtime b);
    return (a - b < TOLERANCE) && (b - a < TOLERANCE);
  endfunction

  function automatic void open_window(input int new_kind, input string name);
    kind = new_kind;
    window_name = name;
    window_start = $realtime;
    scan_at_start = scan_made;
    for (int domain = 0; domain < 2; domain++) begin
      from_pll[domain] = 0;
      from_scan[domain] = 0;
      strays[domain] = 0;
      cut_short[domain] = 0;
      unknowns[domain] = 0;
      first_edge[domain] = -1;
      last_edge[domain] = -1;
      source[domain] = NONE;
      edges_at_start[domain] = pll_edges[domain];
      on_edge[domain] = same_time(next_rise(domain, $realtime), $realtime);
      next_edge[domain] = next_rise(domain, $realtime + 2 * TOLERANCE);
    end
    armed = 1'b1;
  endfunction

  // PULSE COUNTERS
  // Edges are numbered from the first PLL rise after the window opens, by time, so that an edge in the same time
  // step as the opening is never counted.
  function automatic int edge_number(input int domain);
    return int'(($realtime - next_edge[domain]) / period[domain]) + 1;
  endfunction

  // A rise in the same time step as both a scan rise and a PLL rise is taken as the source that the mode selects,
  // scan in shift and the PLL otherwise. At 800 ps the free-running scan clock of the functional window meets link
  // edges exactly, which the output alone cannot tell apart.
  task automatic rise(input int domain);
    bit at_scan;
    bit at_pll;
    if (!armed) return;
    at_scan = same_time($realtime, scan_rise);
    at_pll = same_time($realtime, pll_rise[domain]);
    if (at_scan && at_pll) begin
      at_scan = kind == SHIFT;
      at_pll = kind != SHIFT;
    end
    if (at_scan) begin
      from_scan[domain]++;
      source[domain] = FROM_SCAN;
    end else if (at_pll) begin
      from_pll[domain]++;
      source[domain] = FROM_PLL;
      if (first_edge[domain] < 0) begin
        first_edge[domain] = edge_number(domain);
        first_rise[domain] = $realtime;
      end
      last_edge[domain] = edge_number(domain);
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
    if (kind == CAPTURE && source[domain] == FROM_PLL && from_pll[domain] == 2 &&
        $realtime - window_start > latest_end[domain]) begin
      latest_end[domain] = $realtime - window_start;
    end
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

  // A capture pulse is due on the third PLL edge after scan_en falls, or on the second when the fall meets an edge
  // and the synchroniser may already take it there.
  function automatic void close_window();
    string names [2] = '{"clk_cxl", "clk_fab"};
    int    scans = scan_made - scan_at_start;
    for (int domain = 0; domain < 2; domain++) begin
      int    edges = pll_edges[domain] - edges_at_start[domain];
      int    wanted_pll = kind == CAPTURE ? 2 : kind == FUNCTIONAL ? edges : 0;
      int    wanted_scan = kind == SHIFT ? scans : 0;
      string fault = "";
      if (unknowns[domain] != 0) fault = $sformatf("%s %0d unknown values,", fault, unknowns[domain]);
      if (strays[domain] != 0) fault = $sformatf("%s %0d pulses from no source,", fault, strays[domain]);
      if (cut_short[domain] != 0) fault = $sformatf("%s %0d pulses cut short,", fault, cut_short[domain]);
      if (from_pll[domain] != wanted_pll) begin
        fault = $sformatf("%s %0d PLL pulses where %0d were due,", fault, from_pll[domain], wanted_pll);
      end
      if (from_scan[domain] != wanted_scan) begin
        fault = $sformatf("%s %0d scan pulses where %0d were due,", fault, from_scan[domain], wanted_scan);
      end
      if (kind == CAPTURE && from_pll[domain] == 2) begin
        if (last_edge[domain] != first_edge[domain] + 1 || !same_time(last_rise[domain] - first_rise[domain], period[domain])) begin
          fault = $sformatf("%s pulses %.4f ns apart, not one PLL period (%.4f ns),", fault,
                            last_rise[domain] - first_rise[domain], period[domain]);
        end
        if (first_edge[domain] != 3 && !(on_edge[domain] && first_edge[domain] == 2)) begin
          fault = $sformatf("%s first pulse on PLL edge %0d after scan_en fell, not the third,", fault, first_edge[domain]);
        end
      end
      if (fault == "") begin
        passed++;
        $display("PASS %s, %s: %0d PLL pulses of %0d edges, %0d scan pulses", window_name, names[domain],
                 from_pll[domain], edges, from_scan[domain]);
      end else begin
        failed++;
        $display("FAIL %s, %s:%s", window_name, names[domain], fault.substr(0, fault.len() - 2));
      end
    end
    armed = 1'b0;
  endfunction

  // TESTER STEPS
  // scan_en and test_mode change only while clk_scan is low.
  function automatic void set_scan_en(input logic value, input string name);
    close_window();
    scan_en = value;
    open_window(value ? SHIFT : CAPTURE, name);
  endfunction

  // Test mode is entered and left only while both PLL clocks are low, as the mux select requires.
  task automatic both_low();
    do @(negedge clk_cxl); while (clk_fab);
  endtask

  // Shift, then capture with scan_en falling at the given phase of one PLL clock, lead after the last clk_scan
  // fall, and rise again after the given number of tester cycles with clk_scan held low.
  task automatic shift_and_capture(input string name, input int domain, input realtime offset, input int shifts,
                                   input realtime lead, input int capture_cycles);
    realtime fall_at = next_rise(domain, $realtime + shifts * SCAN_PERIOD + lead - offset) + offset;
    #(fall_at - lead - shifts * SCAN_PERIOD - $realtime);
    scan_pulses(shifts);
    #lead;
    set_scan_en(1'b0, name);
    #(capture_cycles * SCAN_PERIOD);
    set_scan_en(1'b1, {"shift after ", name});
  endtask

  // Further captures with scan_en high for one tester cycle between them, with or without a shift pulse.
  task automatic captures_again(input string name, input int count, input int shifts);
    for (int index = 1; index <= count; index++) begin
      if (shifts == 0) begin
        #SCAN_PERIOD;
      end else begin
        scan_pulses(shifts);
        #SHORT_LEAD;
      end
      set_scan_en(1'b0, $sformatf("%s, capture %0d", name, index + 1));
      #SCAN_PERIOD;
      set_scan_en(1'b1, $sformatf("shift after %s, capture %0d", name, index + 1));
    end
  endtask

  // SEQUENCE
  realtime cxl_offsets [6] = '{0.0, 0.1, 0.3, CXL_LOW, 0.6, CXL_PERIOD - 0.0389};
  realtime fab_offsets [4] = '{0.0, 0.25, 0.5, 0.75};

  initial begin
    // The controllers' synchronisers and counters start unknown and settle within a few PLL cycles.
    #20.0;
    open_window(SHIFT, "first shift");
    scan_pulses(6);

    // Shortest gaps at each phase
    foreach (cxl_offsets[index]) begin
      shift_and_capture($sformatf("shortest capture, scan_en falls %.4f ns after a clk_cxl edge", cxl_offsets[index]),
                        CXL, cxl_offsets[index], 3, SHORT_LEAD, 1);
    end
    foreach (fab_offsets[index]) begin
      shift_and_capture($sformatf("shortest capture, scan_en falls %.4f ns after a clk_fab edge", fab_offsets[index]),
                        FAB, fab_offsets[index], 3, SHORT_LEAD, 1);
    end

    // Longer gaps
    shift_and_capture("long capture at clk_cxl phase 0.3 ns", CXL, 0.3, 2, 2 * SCAN_PERIOD + SCAN_HALF, 3);
    shift_and_capture("long capture at clk_fab phase 0.75 ns", FAB, 0.75, 2, 2 * SCAN_PERIOD + SCAN_HALF, 3);

    // Back-to-back captures
    shift_and_capture("captures with no shift between, capture 1", CXL, 0.6, 3, SHORT_LEAD, 1);
    captures_again("captures with no shift between", 3, 0);
    shift_and_capture("captures with one shift between, capture 1", FAB, 0.25, 3, SHORT_LEAD, 1);
    captures_again("captures with one shift between", 2, 1);
    scan_pulses(3);

    // FUNCTIONAL MODE
    // The scan clock runs here too, and must not pass.
    both_low();
    close_window();
    test_mode = 1'b0;
    scan_en = 1'b0;
    open_window(FUNCTIONAL, "functional");
    #5.0;
    scan_pulses(6);
    #1.0;

    // BACK TO TEST MODE
    both_low();
    close_window();
    test_mode = 1'b1;
    scan_en = 1'b1;
    open_window(SHIFT, "shift after functional mode");
    shift_and_capture("capture after functional mode", FAB, 0.6, 3, SHORT_LEAD, 1);
    scan_pulses(3);
    #1.0;
    close_window();

    $display("NOTE the second capture pulse ended at most %.4f ns (clk_cxl) and %.4f ns (clk_fab) after scan_en fell",
             latest_end[CXL], latest_end[FAB]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("controller pulses differ from the capture scheme");
    $finish;
  end

endmodule
