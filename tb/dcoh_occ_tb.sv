// Bench of the clock controllers' pulse counters at test-mode entry, capture and exit, seen at the ports only.
`timescale 1ns/1ps

module dcoh_occ_tb;

  localparam realtime INPUT_DELAY = 0.05;   // after the bench's edge
  localparam realtime NEVER       = 1.0e9;
  localparam realtime FAB_PERIOD  = 1.0;
  localparam int      LINK_RUN    = 8;      // credits after link reset
  localparam int      FAB_LIMIT   = 128;    // open writes at most
  localparam int      FAB_LEAD    = 12;     // edges before scan_en falls
  localparam logic [45:0] LINE    = 46'h0123_4567_89A;
  localparam logic [11:0] UQID    = 12'h2C5;

  // PORTS
  logic         clk_cxl = 0;
  logic         rst_cxl_n = 0;
  logic         clk_fab = 0;
  logic         rst_fab_n = 0;
  logic         clk_ring = 0;
  logic         rst_ring_n = 0;
  logic         clk_scan = 0;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid = 4'd0;
  logic [51:0]  axi_awaddr = {LINE, 6'd0};
  logic [7:0]   axi_awlen = 8'd0;
  logic [2:0]   axi_awsize = 3'd6;
  logic [1:0]   axi_awburst = 2'b01;
  logic         axi_awuser = 0;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb = '1;
  logic         axi_wlast = 1;
  logic         axi_wuser = 0;
  logic         axi_bvalid;
  logic         axi_bready = 1;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         d2h_req_valid;
  logic [4:0]   d2h_req_opcode;
  logic [11:0]  d2h_req_cqid;
  logic [45:0]  d2h_req_address;
  logic         d2h_req_crd;
  logic         d2h_rsp_valid;
  logic [4:0]   d2h_rsp_opcode;
  logic [11:0]  d2h_rsp_uqid;
  logic         d2h_rsp_crd = 0;
  logic         d2h_data_valid;
  logic [11:0]  d2h_data_uqid;
  logic         d2h_data_bogus;
  logic         d2h_data_poison;
  logic [511:0] d2h_data_data;
  logic         d2h_data_crd;
  logic         h2d_req_valid = 0;
  logic [2:0]   h2d_req_opcode = '0;
  logic [45:0]  h2d_req_address = '0;
  logic [11:0]  h2d_req_uqid = '0;
  logic         h2d_req_crd;
  logic         h2d_rsp0_valid;
  logic [3:0]   h2d_rsp0_opcode;
  logic [11:0]  h2d_rsp0_rsp_data;
  logic [11:0]  h2d_rsp0_cqid;
  logic         h2d_rsp1_valid = 0;
  logic [3:0]   h2d_rsp1_opcode = '0;
  logic [11:0]  h2d_rsp1_rsp_data = '0;
  logic [11:0]  h2d_rsp1_cqid = '0;
  logic         ring_in_valid = 0;
  logic         ring_in_write = 0;
  logic [3:0]   ring_in_hop = '0;
  logic [5:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [3:0]   ring_out_hop;
  logic [5:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  dcoh dut (.*);

  // DRIVEN INPUTS
  logic        bench_test_mode   = 0;
  logic        bench_scan_en     = 0;
  logic        bench_awvalid     = 0;
  logic        bench_wvalid      = 0;
  logic        bench_req_credit  = 0;
  logic        bench_data_credit = 0;
  logic        bench_go_valid    = 0;
  logic [11:0] bench_go_cqid     = '0;

  assign #(INPUT_DELAY) test_mode         = bench_test_mode;
  assign #(INPUT_DELAY) scan_en           = bench_scan_en;
  assign #(INPUT_DELAY) axi_awvalid       = bench_awvalid;
  assign #(INPUT_DELAY) axi_wvalid        = bench_wvalid;
  assign #(INPUT_DELAY) d2h_req_crd       = bench_req_credit;
  assign #(INPUT_DELAY) d2h_data_crd      = bench_data_credit;
  assign #(INPUT_DELAY) h2d_rsp0_valid    = bench_go_valid;
  assign #(INPUT_DELAY) h2d_rsp0_opcode   = 4'b0101;
  assign #(INPUT_DELAY) h2d_rsp0_rsp_data = UQID;
  assign #(INPUT_DELAY) h2d_rsp0_cqid     = bench_go_cqid;

  // LINE DATA
  initial
    for (int lane = 0; lane < 16; lane++)
      axi_wdata[32*lane +: 32] = 32'hA5C3_0F00 + lane * 32'h0101_0011;

  // CLOCKS
  realtime cxl_low    = 0.444;
  realtime cxl_high   = 0.445;
  realtime cxl_period = 0.889;

  initial begin
    real period_ns;
    int  period_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps  = $rtoi(period_ns * 1000.0 + 0.5);
      cxl_low    = (period_ps / 2) / 1000.0;
      cxl_high   = (period_ps - period_ps / 2) / 1000.0;
      cxl_period = cxl_low + cxl_high;
    end
    forever begin
      #(cxl_low)  clk_cxl = 1;
      #(cxl_high) clk_cxl = 0;
    end
  end

  initial begin
    #0.2;
    forever #0.5 clk_fab = ~clk_fab;
  end

  initial begin
    #1.1;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // clk_scan stays low: no shift pulse, so every edge that a domain takes in test mode is a PLL pulse.

  // VERDICT
  string test_name = "entry_link";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #30000.0;
    fail($sformatf("watchdog: test %s still running after 30000 ns", test_name));
    finish_run();
  end

  // TEST MODE WINDOW
  // port times
  realtime entry_time = NEVER;
  realtime exit_time  = NEVER;

  function automatic bit functional(realtime edge_time);
    return edge_time < entry_time || edge_time > exit_time;
  endfunction

  // LINK CREDIT RUN MONITOR
  // The run gives one H2D Req credit at each of eight link edges. The host samples at an edge the value that the
  // edge before launched, so each sample counts when that launching edge was a functional one. The run's credits
  // that no functional edge launched were launched by pulses in test mode.
  bit      link_armed   = 0;
  bit      link_started = 0;
  bit      link_ended   = 0;
  int      link_before  = 0;
  int      link_after   = 0;
  realtime cxl_last_edge = -1.0;

  always @(posedge clk_cxl) begin
    if (link_armed && !link_ended && cxl_last_edge >= 0.0 && functional(cxl_last_edge)) begin
      if (h2d_req_crd === 1'b1) begin
        link_started = 1;
        if (cxl_last_edge < entry_time)
          link_before++;
        else
          link_after++;
      end
      else if (h2d_req_crd === 1'b0) begin
        if (link_started)
          link_ended = 1;
      end
      else
        fail("h2d_req_crd unknown in functional mode");
    end
    cxl_last_edge = $realtime;
  end

  // FABRIC STREAM MONITOR
  // AWVALID and WVALID stay high with one legal write and no D2H Req credit, so nothing is answered and every
  // fabric edge takes one write until 128 are open. The writes that no functional edge took were taken by pulses.
  bit fab_armed  = 0;
  int fab_before = 0;
  int fab_after  = 0;

  always @(posedge clk_fab) begin
    if (fab_armed && functional($realtime)) begin
      if ($isunknown({axi_awready, axi_wready}))
        fail("AWREADY or WREADY unknown in functional mode");
      else if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        if ($realtime < entry_time)
          fab_before++;
        else
          fab_after++;
      end
    end
  end

  // PIN SEQUENCES
  // RESET, SCAN_EN HIGH OR LOW
  task automatic reset_all(logic scan_level);
    bench_awvalid     = 0;
    bench_wvalid      = 0;
    bench_req_credit  = 0;
    bench_data_credit = 0;
    bench_go_valid    = 0;
    bench_test_mode   = 0;
    entry_time        = NEVER;
    exit_time         = NEVER;
    #1.0;
    rst_cxl_n  = 0;
    rst_fab_n  = 0;
    rst_ring_n = 0;
    #20.0;
    bench_scan_en = scan_level;
    #80.0;
    @(posedge clk_cxl);
    #(0.3 * cxl_period);
    rst_ring_n = 1;
    rst_fab_n  = 1;
    rst_cxl_n  = 1;
  endtask

  task automatic wait_fabric_ready(string label);
    realtime start = $realtime;
    do
      @(posedge clk_fab);
    while (axi_awready !== 1'b1 && $realtime - start < 3000.0);
    if (axi_awready !== 1'b1)
      fail($sformatf("%s: AWREADY not high within 3 us of the reset's end", label));
  endtask

  task automatic enter_test_mode();
    bench_test_mode = 1;
    entry_time      = $realtime + INPUT_DELAY;
  endtask

  // EXIT IN LOW PHASE
  task automatic leave_test_mode(bit link_side);
    if (link_side) begin
      @(posedge clk_cxl);
      #(0.75 * cxl_period);
    end
    else begin
      @(posedge clk_fab);
      #(0.75 * FAB_PERIOD);
    end
    bench_test_mode = 0;
    exit_time       = $realtime + INPUT_DELAY;
  endtask

  // SCAN_EN WITH CLOCKS LOW
  task automatic scan_en_change(logic level, bit link_side);
    @(negedge clk_ring);
    if (link_side) begin
      @(posedge clk_cxl);
      #(0.4 * cxl_period);
    end
    else begin
      @(posedge clk_fab);
      #(0.4 * FAB_PERIOD);
    end
    bench_scan_en = level;
  endtask

  // CAPTURE PULSE PAIR
  task automatic capture(bit link_side);
    scan_en_change(1, link_side);
    #20.0;
    scan_en_change(0, link_side);
    #20.0;
  endtask

  // ENTRY, CAPTURE, EXIT
  task automatic test_mode_window(realtime entry_at, bit with_capture, bit link_side);
    #(entry_at - $realtime);
    enter_test_mode();
    #30.0;
    if (with_capture)
      capture(link_side);
    leave_test_mode(link_side);
  endtask

  function automatic string pulse_text(int pulses, bit exact);
    if (exact)
      return $sformatf("%0d", pulses);
    return $sformatf("at least %0d", pulses);
  endfunction

  // EXPECTED PULSES AT ENTRY
  // Release 1.4's counter is 0 at entry. test_mode rising before the second PLL edge after the fall of scan_en
  // still finds scan_en_sync high there, so that edge loads 2 and the synchroniser's fall then opens a capture
  // window of two pulses, as the counter table gives. Entry from that second edge on gives none. Release 1.3 gives
  // two pulses up to the third edge and one up to the fourth.
  function automatic int entry_pulses(int phase);
    return phase < 2 ? 2 : 0;
  endfunction

  // LINK TRIAL
  // scan_en is high through the reset in functional mode and falls just after the run's first credit; test_mode
  // rises phase cycles after that edge, at entry_offset of a cycle. scan_high 0 keeps scan_en low throughout.
  task automatic link_trial(string label, bit scan_high, bit enter, int phase, real entry_offset,
                            bit with_capture, int expected);
    realtime start;
    realtime first_edge;
    int      pulses;

    reset_all(scan_high);
    link_started = 0;
    link_ended   = 0;
    link_before  = 0;
    link_after   = 0;
    link_armed   = 1;
    start = $realtime;
    do
      @(posedge clk_cxl);
    while (h2d_req_crd !== 1'b1 && $realtime - start < 3000.0);
    if (h2d_req_crd !== 1'b1) begin
      fail($sformatf("%s: no H2D Req credit within 3 us of the link reset's end", label));
      link_armed = 0;
      return;
    end
    first_edge = $realtime;
    #(0.1 * cxl_period);
    bench_scan_en = 0;
    if (enter)
      test_mode_window(first_edge + (phase + entry_offset) * cxl_period, with_capture, 1);

    start = $realtime;
    while (!link_ended && $realtime - start < 300.0)
      @(posedge clk_cxl);
    link_armed = 0;
    if (!link_ended) begin
      fail($sformatf("%s: H2D Req credit run did not end within 300 ns after test mode (%0d credits before entry, %0d after exit)",
                     label, link_before, link_after));
      return;
    end
    if (!enter) begin
      if (link_before != LINK_RUN)
        fail($sformatf("%s: H2D Req credit run of %0d cycles in functional mode, expected %0d",
                       label, link_before, LINK_RUN));
      $display("[%0.3f ns] %s: credit run of %0d cycles", $realtime, label, link_before);
      return;
    end
    // lower bound if exhausted
    pulses = LINK_RUN - link_before - link_after;
    if (pulses != expected)
      fail($sformatf("%s: %s link clock pulse(s) between test-mode entry and exit, expected %0d (credits %0d before entry, %0d after exit, of %0d)",
                     label, pulse_text(pulses, link_after > 0), expected, link_before, link_after, LINK_RUN));
    $display("[%0.3f ns] %s: %s link pulse(s) in test mode, expected %0d (credits %0d before, %0d after)",
             $realtime, label, pulse_text(pulses, link_after > 0), expected, link_before, link_after);
  endtask

  // FABRIC TRIAL
  // As the link trial, with scan_en falling after twelve edges of streaming writes.
  task automatic fab_trial(string label, bit scan_high, bit enter, int phase, real entry_offset,
                           bit with_capture, int expected);
    realtime start;
    realtime first_edge;
    int      low_edges;
    int      pulses;

    reset_all(scan_high);
    wait_fabric_ready(label);
    fab_before = 0;
    fab_after  = 0;
    fab_armed  = 1;
    bench_awvalid = 1;
    bench_wvalid  = 1;
    repeat (FAB_LEAD) @(posedge clk_fab);
    first_edge = $realtime;
    #(0.1 * FAB_PERIOD);
    bench_scan_en = 0;
    if (enter)
      test_mode_window(first_edge + (phase + entry_offset) * FAB_PERIOD, with_capture, 0);

    // STREAM END
    low_edges = 0;
    start = $realtime;
    while (low_edges < 60 && $realtime - start < 1500.0) begin
      @(posedge clk_fab);
      low_edges = axi_awready === 1'b0 ? low_edges + 1 : 0;
    end
    fab_armed     = 0;
    bench_awvalid = 0;
    bench_wvalid  = 0;
    if (low_edges < 60) begin
      fail($sformatf("%s: AWREADY did not stay low after the stream (%0d writes before entry, %0d after exit)",
                     label, fab_before, fab_after));
      return;
    end
    if (!enter) begin
      if (fab_before != FAB_LIMIT)
        fail($sformatf("%s: %0d writes accepted in functional mode before AWREADY stayed low, expected %0d",
                       label, fab_before, FAB_LIMIT));
      $display("[%0.3f ns] %s: %0d writes accepted", $realtime, label, fab_before);
      return;
    end
    pulses = FAB_LIMIT - fab_before - fab_after;
    if (pulses != expected)
      fail($sformatf("%s: %s fabric clock pulse(s) between test-mode entry and exit, expected %0d (writes %0d before entry, %0d after exit, of %0d)",
                     label, pulse_text(pulses, fab_after > 0), expected, fab_before, fab_after, FAB_LIMIT));
    $display("[%0.3f ns] %s: %s fabric pulse(s) in test mode, expected %0d (writes %0d before, %0d after)",
             $realtime, label, pulse_text(pulses, fab_after > 0), expected, fab_before, fab_after);
  endtask

  // WRITE THROUGH AFTER RESET
  task automatic write_through(string label);
    realtime     start;
    bit          aw_done = 0;
    bit          w_done  = 0;
    logic [11:0] cqid;

    reset_all(0);
    wait_fabric_ready(label);
    @(posedge clk_cxl);
    bench_req_credit  = 1;
    bench_data_credit = 1;
    @(posedge clk_cxl);
    bench_req_credit  = 0;
    bench_data_credit = 0;

    // AW AND W
    @(posedge clk_fab);
    bench_awvalid = 1;
    bench_wvalid  = 1;
    start = $realtime;
    while (!(aw_done && w_done) && $realtime - start < 100.0) begin
      @(posedge clk_fab);
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
        aw_done = 1;
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
        w_done = 1;
      if (aw_done)
        bench_awvalid = 0;
      if (w_done)
        bench_wvalid = 0;
    end
    bench_awvalid = 0;
    bench_wvalid  = 0;
    if (!(aw_done && w_done)) begin
      fail($sformatf("%s: write not accepted (AW %b, W %b)", label, aw_done, w_done));
      return;
    end

    // REQUEST
    start = $realtime;
    do
      @(posedge clk_cxl);
    while (d2h_req_valid !== 1'b1 && $realtime - start < 500.0);
    if (d2h_req_valid !== 1'b1) begin
      fail($sformatf("%s: no D2H Req within 500 ns of the write", label));
      return;
    end
    if (d2h_req_opcode !== 5'b00110 || d2h_req_address !== LINE || d2h_req_cqid[11:6] !== 6'd0)
      fail($sformatf("%s: D2H Req opcode %b address %h CQID %h, expected ItoMWr to %h", label, d2h_req_opcode,
                     d2h_req_address, d2h_req_cqid, LINE));
    cqid = d2h_req_cqid;

    // GO
    repeat (4) @(posedge clk_cxl);
    bench_go_cqid  = cqid;
    bench_go_valid = 1;
    @(posedge clk_cxl);
    bench_go_valid = 0;

    // DATA
    start = $realtime;
    do
      @(posedge clk_cxl);
    while (d2h_data_valid !== 1'b1 && $realtime - start < 200.0);
    if (d2h_data_valid !== 1'b1) begin
      fail($sformatf("%s: no D2H Data within 200 ns of the GO", label));
      return;
    end
    if (d2h_data_uqid !== UQID || d2h_data_bogus !== 1'b0 || d2h_data_poison !== 1'b0 || d2h_data_data !== axi_wdata)
      fail($sformatf("%s: D2H Data UQID %h bogus %b poison %b data %s", label, d2h_data_uqid, d2h_data_bogus,
                     d2h_data_poison, d2h_data_data === axi_wdata ? "right" : "wrong"));

    // RESPONSE
    start = $realtime;
    do
      @(posedge clk_fab);
    while (axi_bvalid !== 1'b1 && $realtime - start < 300.0);
    if (axi_bvalid !== 1'b1) begin
      fail($sformatf("%s: no B response within 300 ns of the data", label));
      return;
    end
    if (axi_bid !== axi_awid || axi_bresp !== 2'b00)
      fail($sformatf("%s: B response ID %h RESP %b, expected ID %h OKAY", label, axi_bid, axi_bresp, axi_awid));
    $display("[%0.3f ns] %s: write went through", $realtime, label);
  endtask

  // TESTS
  // ENTRY ON THE LINK DOMAIN
  task automatic test_entry_link();
    real offsets[2] = '{0.3, 0.75};
    link_trial("link functional run", 1, 0, 0, 0.0, 0, 0);
    foreach (offsets[index])
      for (int phase = 0; phase <= 4; phase++)
        link_trial($sformatf("link entry %0d cycles after scan_en fell, at %0.2f", phase, offsets[index]),
                   1, 1, phase, offsets[index], 0, entry_pulses(phase));
    link_trial("link capture right after entry, phase 2", 1, 1, 2, 0.3, 1, 2);
    link_trial("link capture right after entry, phase 3", 1, 1, 3, 0.75, 1, 2);
    link_trial("link capture after a quiet entry", 0, 1, 1, 0.3, 1, 2);
    write_through("link write after test mode");
  endtask

  // ENTRY ON THE FABRIC DOMAIN
  task automatic test_entry_fab();
    real offsets[2] = '{0.3, 0.75};
    fab_trial("fabric functional stream", 1, 0, 0, 0.0, 0, 0);
    foreach (offsets[index])
      for (int phase = 0; phase <= 4; phase++)
        fab_trial($sformatf("fabric entry %0d cycles after scan_en fell, at %0.2f", phase, offsets[index]),
                  1, 1, phase, offsets[index], 0, entry_pulses(phase));
    fab_trial("fabric capture right after entry, phase 2", 1, 1, 2, 0.3, 1, 2);
    fab_trial("fabric capture right after entry, phase 3", 1, 1, 3, 0.75, 1, 2);
    fab_trial("fabric capture after a quiet entry", 0, 1, 2, 0.3, 1, 2);
    write_through("fabric write after test mode");
  endtask

  // MAIN
  initial begin
    int    from;
    string name;
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk_cxl %0.3f/%0.3f ns", test_name, cxl_low, cxl_high);
    // comma-separated tests
    from = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position < test_name.len() && test_name[position] != ",")
        continue;
      name = test_name.substr(from, position - 1);
      from = position + 1;
      case (name)
        "entry_link": test_entry_link();
        "entry_fab":  test_entry_fab();
        default:      fail($sformatf("unknown test %s", name));
      endcase
    end
    finish_run();
  end

endmodule
