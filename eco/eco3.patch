--- a/rtl/axi_write_slave.sv
+++ b/rtl/axi_write_slave.sv
@@ -367,13 +367,21 @@
     end
   end
 
-  // Writes completed while the link is down are answered with SLVERR and never queued.
+  // A burst's last beat can still be queued in the first cycle of a fabric reset, and wr_ptr keeps it. Its event
+  // flop then survives that reset too, so the kept counts take the write and its completion is dropped. Writes
+  // completed while the link is down are answered with SLVERR and never queued.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!keep_rst_n) begin
       queue_event <= 1'b0;
-      flush_event <= 1'b0;
     end else begin
       queue_event <= to_queue;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flush_event <= 1'b0;
+    end else begin
       flush_event <= to_flush;
     end
   end
--- a/rtl/go_unit.sv
+++ b/rtl/go_unit.sv
@@ -119,6 +119,7 @@
   logic [2:0]             staged_valid;
   entry_t                 waiting      [SOURCES];
   logic [SOURCES-1:0]     waiting_valid;
+  logic                   hit_live;
   logic [DEPTH-1:0]       mark;
   logic [SOURCES-1:0]     mark_waiting;
   logic [SOURCES-1:0]     release_waiting;
@@ -144,10 +145,13 @@
   logic [7:0]             credits;
   logic [7:0]             credits_kept;
   logic                   credit_ok;
-  logic                   bogus_any;
+  logic                   line_candidate;
   logic                   data_send;
   logic                   send_tracker_bogus;
+  logic [TRACKERS-1:0]    bogus_after;   // round-robin mask: trackers after the last answer sent
+  logic [TRACKERS-1:0]    bogus_pool;
   logic [TRACKERS-1:0]    bogus_below;
+  logic [TRACKERS-1:0]    bogus_above;
   logic [TRACKERS-1:0]    bogus_pick;
   logic [INDEX_BITS-1:0]  bogus_index;
 
@@ -221,8 +225,8 @@
   // RELEASE
   // Entrants of the last cycle wait in their own registers and join the queue behind its kept entries. The release
   // candidate is the queue head, or the first waiting entrant when the queue is empty, or else the GO on slot 0. It
-  // leaves when the data channel holds a credit and no bogus answer waits. An error entry sends no data and needs
-  // neither.
+  // leaves when the data channel holds a credit and no answer to an unexpected GO waits. An error entry sends no
+  // data and needs neither.
   assign waiting[0]       = staged[0];
   assign waiting[1]       = staged[1];
   assign waiting[2]       = staged[2];
@@ -255,9 +259,8 @@
     end
   end
 
-  assign bogus_any          = unexpected_any || bogus_pending;
   assign candidate_valid    = order_valid[0] || |waiting_valid;
-  assign release_queued     = candidate_valid && !candidate.dead && (candidate.error || (credit_ok && !bogus_any));
+  assign release_queued     = candidate_valid && !candidate.dead && (candidate.error || (credit_ok && !unexpected_any));
   assign release_valid      = release_queued || release_direct;
   assign release_from_order = release_queued && order_valid[0];
   assign release_waiting    = first_waiting & {SOURCES{release_queued && !order_valid[0]}};
@@ -266,7 +269,7 @@
   // With nothing eligible and no hit marked, a stream head's GO on slot 0 is released in the cycle that takes it.
   // The GO still moves its tracker to HELD, and the release is registered like a queued one, so later snoops and
   // repeated GOs meet the same states on both paths.
-  assign release_direct = !candidate_valid && !hit_valid && credit_ok && !bogus_any
+  assign release_direct = !candidate_valid && !hit_valid && credit_ok && !unexpected_any
                           && |(take[0] & ~snooped & head);
 
   assign direct.index  = rsp_cqid[0][INDEX_BITS-1:0];
@@ -278,15 +281,18 @@
 
   // SNOOPED ENTRIES
   // An entry whose tracker a snoop hits is marked dead, unless it is released in this cycle. Its data then reaches
-  // the host by edge s+4, so the snoop is ordered after it. Dead entries leave the order one cycle later, when the
-  // tracker's bogus answer holds back every data release anyway.
+  // the host by edge s+4, so the snoop is ordered after it. The hit was registered a cycle earlier, and its tracker
+  // may have been freed and taken by another write since, so an entry is marked only while the tracker's own view
+  // still holds the hit. Dead entries leave the order one cycle later.
+  assign hit_live = |hit_mark;
+
   always_comb begin
     for (int j = 0; j < DEPTH; j++) begin
-      mark[j] = hit_valid && order[j].index == hit_index;
+      mark[j] = hit_live && order[j].index == hit_index;
       kill[j] = order_valid[j] && order[j].dead;
     end
     for (int k = 0; k < SOURCES; k++) begin
-      mark_waiting[k] = hit_valid && waiting[k].index == hit_index;
+      mark_waiting[k] = hit_live && waiting[k].index == hit_index;
     end
   end
 
@@ -482,7 +488,7 @@
     end
   end
 
-  assign data_send = (bogus_any && credit_ok) || data_read;
+  assign data_send = unexpected_pop || send_tracker_bogus || data_read;
 
   // The counter and its nonzero flag are both registers, so the release decision starts from flops. Both results
   // are formed ahead of the send, which only selects one.
@@ -502,13 +508,19 @@
   end
 
   // BOGUS ANSWERS
-  // Unexpected GOs go first, then snooped trackers by index.
+  // Unexpected GOs go first. A snooped tracker's answer waits while a line is the release candidate, a hit one
+  // included for its last cycle at the front, and in the cycle after any GO is sampled, so that a GO for a line
+  // finds its credit unused. The test needs only registers, which keeps the release decision out of the trackers'
+  // state logic. Snooped trackers take turns from the one after the last answer sent, because with lowest index
+  // first a few trackers in snoop and replay loops could keep a higher one waiting for ever.
+  assign bogus_pool = |(bogus & bogus_after) ? bogus & bogus_after : bogus;
+
   always_comb begin
-    bogus_below = bogus << 1;
+    bogus_below = bogus_pool << 1;
     for (int step = 1; step < TRACKERS; step = step * 2) begin
       bogus_below = bogus_below | (bogus_below << step);
     end
-    bogus_pick  = bogus & ~bogus_below;
+    bogus_pick  = bogus_pool & ~bogus_below;
     bogus_index = '0;
     for (int t = 0; t < TRACKERS; t++) begin
       bogus_index = bogus_index | (bogus_pick[t] ? INDEX_BITS'(t) : '0);
@@ -516,9 +528,26 @@
   end
 
   assign unexpected_pop     = credit_ok && unexpected_any;
-  assign send_tracker_bogus = credit_ok && !unexpected_any && bogus_pending;
+  assign line_candidate     = candidate_valid && !candidate.error;
+  assign send_tracker_bogus = credit_ok && !unexpected_any && bogus_pending && !line_candidate
+                              && !is_go[0] && !is_go[1];
   assign bogus_done         = send_tracker_bogus ? bogus_pick : '0;
 
+  always_comb begin
+    bogus_above = bogus_pick << 1;
+    for (int step = 1; step < TRACKERS; step = step * 2) begin
+      bogus_above = bogus_above | (bogus_above << step);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bogus_after <= '0;
+    end else if (send_tracker_bogus) begin
+      bogus_after <= bogus_above;
+    end
+  end
+
   // UNEXPECTED GO QUEUE
   // Eight answers can wait. A GO that finds the queue full is counted and dropped.
   assign unexpected_room = 4'd8 - unexpected_count + 4'(unexpected_pop);
--- a/tb/dcoh_ref.sv
+++ b/tb/dcoh_ref.sv
@@ -64,6 +64,7 @@
   int           last_rsp_edge = 0;
   int           last_line_edge = 0;
   int           last_bogus_edge = 0;
+  int           last_unexpected_edge = 0;     // last bogus answer to an unexpected GO
   realtime      last_error_any = -1000.0;
 
   // CREDIT ACCOUNTING
@@ -224,7 +225,8 @@
     return e;
   endfunction
 
-  // Latest edge for the line's data: GO plus four, the predecessor's release plus four, or after the last older message.
+  // Latest edge for the line's data: GO plus four, the predecessor's release plus four, or after the last older line
+  // or answer to an unexpected GO. Bogus answers of snooped trackers wait behind lines, so they never move the bound.
   function automatic int due_edge(int i);
     int d = w[i].go_edge + 4;
     int older = w[i].prev;
@@ -235,7 +237,7 @@
         return NEVER;
     end
     d = max2(d, last_line_edge + 2);
-    d = max2(d, last_bogus_edge + 3);
+    d = max2(d, last_unexpected_edge + 3);
     return d;
   endfunction
 
@@ -326,6 +328,7 @@
     d2h_rsp_sent     = 0;
     last_line_edge   = 0;
     last_bogus_edge  = 0;
+    last_unexpected_edge = 0;
     snoops_taken     = 0;
     cnt_lines_sent   = 0;
     cnt_error_writes = 0;
@@ -490,7 +493,8 @@
         end
 
         // GO TO DATA BOUND
-        if (!window)
+        // An answer to an unexpected GO that still waits moves the bound past this edge.
+        if (!window && unexpected_waiting == 0)
           foreach (go_list[j]) begin
             automatic int i = go_list[j];
             if (!w[i].lat_reported && bound_applies(i) && cxl_edge >= due_edge(i)) begin
@@ -526,6 +530,7 @@
     else
       last_line_edge = cxl_edge;
     if (uq_kind[u] == U_UNEXPECTED) begin
+      last_unexpected_edge = cxl_edge;
       if (!p.d2h_data_bogus)
         fail($sformatf("unexpected GO (UQID %0d) answered with real data", u));
       if (!uq_droppable[u])
--- a/tb/dcoh_tb.sv
+++ b/tb/dcoh_tb.sv
@@ -1079,6 +1079,410 @@
   endtask
 
   // ================================================================
+  // ERROR WRITE IN THE TRACKER OF A LINE RELEASED UNDER A SNOOP
+  // ================================================================
+  // The host gives D2H Data credits one by one here, and takes back those left over with unexpected GOs.
+  task automatic use_up_data_credits();
+    u_host.credit_mode[CH_DATA] = CRD_NONE;
+    u_rules.unexpected_go_ok = 1;
+    wait_cxl(4);
+    while (u_host.credits[CH_DATA] > 0) begin
+      int n = u_host.credits[CH_DATA];
+      for (int i = 0; i < n; i++)
+        u_host.manual_go(12'h100 + i, u_host.edge_count + 2 + i);
+      wait_cxl(n + 20);
+    end
+    u_rules.unexpected_go_ok = 0;
+  endtask
+
+  // A round that leaves a write stuck is followed by a link reset, which answers it with SLVERR, so that the later
+  // rounds still run.
+  task automatic recover_with_link_reset(string what);
+    @(posedge p.clk_cxl);
+    #0.3 p.set_link_reset(0);
+    #16.0 end_link_reset();
+    wait_link_up(what);
+  endtask
+
+  // Every tracker is busy: 46 held on streams 3 to 15, and the heads W (stream 0, line X) and V (stream 1). W's GO
+  // waits for a D2H Data credit, and an error write E on stream 2 waits for a tracker. One credit then releases W at
+  // edge r and E takes W's tracker as it frees. The first round has no snoop and measures r from the credit. The
+  // others sample a snoop to X and V's GO around r. W's data must stay real, and E must complete with SLVERR.
+  task automatic test_error_at_snoop_release();
+    int          snoop_at[7] = '{NEVER, 0, 0, 0, 0, -1, 1};      // edges after r
+    int          v_go_at[7]  = '{NEVER, 0, 0, -1, -1, 0, 0};
+    int          v_slot[7]   = '{0, 0, 1, 0, 1, 0, 0};
+    write_kind_t kinds[7]    = '{W_LEN1, W_LEN1, W_PARTIAL_STRB, W_LEN1, W_PARTIAL_STRB, W_LEN1, W_PARTIAL_STRB};
+    int          release_delay = 0;      // from the credit's sampling edge to W's release
+    int          first;
+    int          credit_edge;
+    int          r;
+    int          cqid_v;
+    int          replays0;
+    bit          stuck;
+    logic [31:0] status;
+    longint      x;
+    realtime     start;
+    string       what;
+
+    host_defaults();
+    u_host.credit_mode[CH_DATA] = CRD_NONE;
+    power_up();
+    hold_trackers(TRACKERS - 2);
+
+    for (int round = 0; round < 7; round++) begin
+      what = round == 0 ? "no snoop" :
+             $sformatf("snoop at r %0s%0d, V's GO on slot %0d at r %0s%0d, E %s", snoop_at[round] < 0 ? "- " : "+ ",
+                       snoop_at[round] < 0 ? -snoop_at[round] : snoop_at[round], v_slot[round],
+                       v_go_at[round] < 0 ? "- " : "+ ", v_go_at[round] < 0 ? -v_go_at[round] : v_go_at[round],
+                       kinds[round].name());
+      use_up_data_credits();
+      if (u_ref.given[CH_DATA] != u_ref.used[CH_DATA])
+        fail($sformatf("bench: %s: the block holds %0d D2H Data credits before W's GO", what,
+                       u_ref.given[CH_DATA] - u_ref.used[CH_DATA]));
+
+      // W and V, W's GO held
+      first = u_ref.w.size();
+      x = new_line();
+      push(0, x);
+      push(1, new_line());
+      wait_held(2);
+      u_host.held_q.delete();
+      replays0 = u_ref.cnt_replays;
+      cqid_v = u_ref.w[first + 1].cqid;
+      u_host.manual_go(u_ref.w[first].cqid, u_host.edge_count + 4);
+      wait_cxl(10);
+
+      // E waits for a tracker
+      push(2, new_line(), kinds[round]);
+      start = $realtime;
+      while (u_ref.w.size() < first + 3 && $realtime - start < 500.0)
+        @(posedge p.clk_fab);
+      wait_cxl(40);
+      wait_ring(24);
+      ring_read(REG_STATUS, status);
+      if (u_ref.w.size() < first + 3 || status[15:8] !== 8'(TRACKERS))
+        fail($sformatf("bench: %s: E accepted %0b with %0d trackers in use, so E is not waiting for W's tracker",
+                       what, u_ref.w.size() >= first + 3, status[15:8]));
+
+      // one credit, then plenty from r on
+      @(negedge p.clk_cxl);
+      credit_edge = u_host.edge_count + 2;
+      u_host.on_data_owed = 1;
+      u_host.credit_mode[CH_DATA] = CRD_ON_DATA;
+      if (round == 0) begin
+        wait_line(first, 1000, "W released by a single credit");
+        release_delay = u_ref.w[first].data_edge - 2 - credit_edge;
+        $display("single D2H Data credit sampled at edge %0d: W released at edge %0d", credit_edge,
+                 u_ref.w[first].data_edge - 2);
+        u_host.credit_mode[CH_DATA] = CRD_PLENTY;
+        u_host.manual_go(cqid_v, u_host.edge_count + 4);
+      end else begin
+        r = credit_edge + release_delay;
+        u_host.manual_snoop(x, r + snoop_at[round]);
+        if (v_slot[round] == 1)
+          u_host.manual_go(63, r + v_go_at[round], 4'b0001);      // another opcode fills slot 0
+        u_host.manual_go(cqid_v, r + v_go_at[round]);
+        while (u_host.edge_count < r - 2)
+          @(posedge p.clk_cxl);
+        @(negedge p.clk_cxl);
+        u_host.credit_mode[CH_DATA] = CRD_PLENTY;
+        wait_line(first, 1000, what);
+        if (u_ref.w[first].data_edge != r + 2)
+          fail($sformatf("bench: %s: W's D2H Data at edge %0d, not r + 2 = %0d, so the round missed its edge",
+                         what, u_ref.w[first].data_edge, r + 2));
+      end
+
+      // E's answer, trackers and counters
+      stuck = 0;
+      start = $realtime;
+      while (u_ref.w[first + 2].bs.name() == "B_WAIT" && $realtime - start < 3000.0)
+        @(posedge p.clk_fab);
+      if (u_ref.w[first + 2].bs.name() == "B_WAIT") begin
+        fail($sformatf("%s: error write E on stream 2 not answered on B 3 us after W's release", what));
+        stuck = 1;
+      end
+      wait_line(first + 1, 1000, what);
+      wait_cxl(20);
+      wait_ring(24);
+      ring_read(REG_STATUS, status);
+      if (status[15:8] !== 8'(TRACKERS - 2))
+        fail($sformatf("%s: STATUS shows %0d trackers in use once W, V and E are done, expected the %0d held",
+                       what, status[15:8], TRACKERS - 2));
+      check_counter(REG_ERROR_WRITES, u_ref.cnt_error_writes, $sformatf("%s: ERROR_WRITES", what));
+      if (u_ref.cnt_replays != replays0)
+        fail($sformatf("%s: %0d replays, W's real data at r + 2 is out of the snoop's reach", what,
+                       u_ref.cnt_replays - replays0));
+      $display("%s: W's D2H Data at r + %0d, E answered %0s", what,
+               round == 0 ? 2 : u_ref.w[first].data_edge - r, stuck ? "never" : "SLVERR");
+
+      // The held trackers go with the link reset and are taken again.
+      if (stuck) begin
+        recover_with_link_reset(what);
+        held_cqids.delete();
+        hold_trackers(TRACKERS - 2);
+      end
+    end
+
+    u_host.credit_mode[CH_DATA] = CRD_PLENTY;
+    free_trackers(TRACKERS - 2);
+    u_host.go_mode = GO_FIXED;
+    wait_idle(6000, "error write in the tracker of a line released under a snoop");
+    check_counters();
+  endtask
+
+  // ================================================================
+  // BOGUS ANSWERS ARISING AFTER A LINE'S GO
+  // ================================================================
+  // W is the only write of stream 0. Streams 1 to k each hold a head without a GO and a second write whose GO was
+  // sampled about ten edges before W's, so that its pull waits for stream order. W's GO is sampled on slot 0 at edge g
+  // and snoops to the k second lines are sampled one per edge from g - 1. Each snoop hits and makes a bogus answer,
+  // which must wait behind W, so W's data is due by g + 4.
+  task automatic test_bogus_after_go();
+    int counts[4] = '{2, 4, 6, 8};
+    int first;
+    int g;
+    int bogus0;
+    int replays0;
+
+    host_defaults();
+    power_up();
+    u_host.go_mode = GO_MANUAL;
+
+    foreach (counts[n]) begin
+      int k = counts[n];
+      first = u_ref.w.size();
+      push(0, new_line());
+      for (int j = 1; j <= k; j++) begin
+        push(j, new_line());
+        push(j, new_line());
+      end
+      wait_held(1 + 2 * k);
+      u_host.held_q.delete();
+      wait_cxl(10);
+      if (u_host.snoop_credits < k)
+        fail($sformatf("bench: %0d H2D Req credits held for %0d snoops", u_host.snoop_credits, k));
+
+      bogus0   = u_ref.bogus_total;
+      replays0 = u_ref.cnt_replays;
+      g = u_host.edge_count + 20;
+      for (int j = 1; j <= k; j++) begin
+        u_host.manual_go(u_ref.w[first + 2 * j].cqid, g - 12 + (j - 1) / 2);
+        u_host.manual_snoop(u_ref.w[first + 2 * j].line, g - 2 + j);
+      end
+      u_host.manual_go(u_ref.w[first].cqid, g);
+      wait_line(first, 2000, "lone stream head beside snooped GOs");
+      wait_cxl(k + 20);
+      $display("%0d held GOs snooped from GO - 1 on: D2H Data of the lone head at GO + %0d, %0d bogus answers so far",
+               k, u_ref.w[first].data_edge - g, u_ref.bogus_total - bogus0);
+      if (u_ref.w[first].data_edge > g + 4)
+        fail($sformatf("%0d held GOs snooped from GO - 1 on: D2H Data of the lone stream head at GO + %0d, due by GO + 4",
+                       k, u_ref.w[first].data_edge - g));
+
+      // heads, then the replays
+      g = u_host.edge_count + 3;
+      for (int j = 1; j <= k; j++)
+        u_host.manual_go(u_ref.w[first + 2 * j - 1].cqid, g + (j - 1) / 2);
+      serve_until_idle(6, 4000, "second writes replayed after their snoops");
+      if (u_ref.bogus_total - bogus0 != k || u_ref.cnt_replays - replays0 != k)
+        fail($sformatf("%0d held GOs snooped: %0d bogus answers and %0d replays", k, u_ref.bogus_total - bogus0,
+                       u_ref.cnt_replays - replays0));
+    end
+    u_host.go_mode = GO_FIXED;
+    check_counters();
+  endtask
+
+  // ================================================================
+  // TURNS OF SNOOPED TRACKERS
+  // ================================================================
+  // D2H Data as the host samples it, logged during a round
+  bit          data_log_on = 0;
+  logic [11:0] data_log_uqid[$];
+  bit          data_log_bogus[$];
+
+  always @(posedge p.clk_cxl)
+    if (data_log_on && p.d2h_data_valid) begin
+      data_log_uqid.push_back(p.d2h_data_uqid);
+      data_log_bogus.push_back(p.d2h_data_bogus);
+    end
+
+  // The trackers are filled by streams of 16 writes, the first one shortened by offset. Each stream head is held
+  // without a GO and every write behind it holds one, so no line can leave. With no D2H Data credit the tracker K nearest target is snooped and
+  // answered alone on a single credit. All other holders of a GO but the two gap trackers are then snooped. Once
+  // credits come every cycle, their bogus answers must leave in index order from K + 1, wrapping after 47.
+  task automatic bogus_turns_round(int target, int offset, int gap_a, int gap_b);
+    int     first;
+    int     k;
+    int     g;
+    int     n;
+    int     nearest;
+    int     below = 0;
+    int     above = 0;
+    int     bogus0;
+    int     replays0;
+    int     index[TRACKERS];
+    bit     head[TRACKERS];
+    bit     snooped[TRACKERS];
+    int     waiting[$];
+    int     expected[$];
+    int     answered[$];
+    int     tracker_of[int];
+    int     wrong;                  // first answer out of turn
+    string  what;
+    string  list_expected = "";
+    string  list_answered = "";
+
+    host_defaults();
+    u_host.credit_mode[CH_DATA] = CRD_NONE;
+    power_up();
+    u_host.go_mode = GO_MANUAL;
+
+    // trackers filled, every stream head without a GO
+    first = u_ref.w.size();
+    for (int i = 0; i < TRACKERS; i++) begin
+      head[i] = i == 0 || (i + offset) / 16 != (i - 1 + offset) / 16;
+      push((i + offset) / 16, new_line());
+    end
+    wait_held(TRACKERS);
+    u_host.held_q.delete();
+    for (int i = 0; i < TRACKERS; i++)
+      index[i] = u_ref.w[first + i].cqid;
+
+    // GOs behind the heads, out of index order
+    g = u_host.edge_count + 4;
+    n = 0;
+    for (int j = 0; j < TRACKERS; j++) begin
+      int i = (j * 29) % TRACKERS;
+      if (!head[i])
+        u_host.manual_go(index[i], g + n++ / 2);
+    end
+    wait_cxl(TRACKERS / 2 + 16);
+    for (int i = 0; i < TRACKERS; i++)
+      if (!head[i]) begin
+        if (u_ref.w[first + i].go_edge == 0)
+          fail($sformatf("bench: bogus turns: write %0d on tracker %0d took no GO", first + i, index[i]));
+        tracker_of[u_ref.w[first + i].uqid] = index[i];
+      end
+    if (u_ref.given[CH_DATA] != u_ref.used[CH_DATA])
+      fail($sformatf("bench: bogus turns: the block holds %0d D2H Data credits",
+                     u_ref.given[CH_DATA] - u_ref.used[CH_DATA]));
+
+    // tracker K, nearest the target
+    k = -1;
+    nearest = TRACKERS;
+    for (int i = 0; i < TRACKERS; i++)
+      if (!head[i] && (index[i] > target ? index[i] - target : target - index[i]) < nearest) begin
+        k = i;
+        nearest = index[i] > target ? index[i] - target : target - index[i];
+      end
+    what = $sformatf("bogus turns after tracker %0d", index[k]);
+
+    // K snooped and answered alone
+    bogus0   = u_ref.bogus_total;
+    replays0 = u_ref.cnt_replays;
+    data_log_uqid.delete();
+    data_log_bogus.delete();
+    data_log_on = 1;
+    u_host.manual_snoop(u_ref.w[first + k].line, u_host.edge_count + 2);
+    wait_cxl(12);
+    if (!u_ref.w[first + k].hit)
+      fail($sformatf("bench: %s: the snoop missed tracker %0d", what, index[k]));
+    @(negedge p.clk_cxl);
+    u_host.on_data_owed = 1;
+    u_host.credit_mode[CH_DATA] = CRD_ON_DATA;
+    for (int edges = 0; edges < 200 && data_log_uqid.size() == 0; edges++)
+      @(posedge p.clk_cxl);
+    u_host.credit_mode[CH_DATA] = CRD_NONE;
+    wait_cxl(10);
+    if (data_log_uqid.size() != 1 || !data_log_bogus[0] || data_log_uqid[0] != u_ref.w[first + k].uqid)
+      fail($sformatf("%s: one D2H Data credit gave %0d messages, the first UQID %0d bogus %0b, not the bogus answer (UQID %0d) of tracker %0d",
+                     what, data_log_uqid.size(), data_log_uqid.size() > 0 ? data_log_uqid[0] : 0,
+                     data_log_bogus.size() > 0 ? data_log_bogus[0] : 0, u_ref.w[first + k].uqid, index[k]));
+
+    // the others snooped, out of index order
+    g = u_host.edge_count + 2;
+    n = 0;
+    for (int j = 0; j < TRACKERS; j++) begin
+      int i = (j * 19 + 7) % TRACKERS;
+      snooped[i] = !head[i] && i != k && index[i] != gap_a && index[i] != gap_b;
+      if (snooped[i]) begin
+        u_host.manual_snoop(u_ref.w[first + i].line, g + n++);
+        waiting.push_back(index[i]);
+        if (index[i] < index[k])
+          below++;
+        else
+          above++;
+      end
+    end
+    for (int edges = 0; edges < 500 && u_host.snoop_q.size() > 0; edges++)
+      @(posedge p.clk_cxl);
+    wait_cxl(12);
+    for (int i = 0; i < TRACKERS; i++)
+      if (snooped[i] && !u_ref.w[first + i].hit)
+        fail($sformatf("bench: %s: the snoop missed tracker %0d", what, index[i]));
+    if (below < 3 || above < 3)
+      fail($sformatf("bench: %s: %0d waiting trackers below it and %0d above, too few to tell the turns", what, below,
+                     above));
+    if (data_log_uqid.size() != 1)
+      fail($sformatf("%s: %0d D2H Data messages with no credit", what, data_log_uqid.size() - 1));
+
+    // expected order of turns
+    for (int d = 1; d < TRACKERS; d++)
+      foreach (waiting[m])
+        if (waiting[m] == (index[k] + d) % TRACKERS)
+          expected.push_back(waiting[m]);
+
+    // a credit every cycle, no GO
+    @(negedge p.clk_cxl);
+    u_host.credit_mode[CH_DATA] = CRD_PLENTY;
+    for (int edges = 0; edges < 400 && data_log_uqid.size() < 1 + waiting.size(); edges++)
+      @(posedge p.clk_cxl);
+    wait_cxl(10);
+    data_log_on = 0;
+    for (int m = 1; m < data_log_uqid.size(); m++) begin
+      if (!data_log_bogus[m])
+        fail($sformatf("%s: real data with UQID %0d while no stream head held a GO", what, data_log_uqid[m]));
+      answered.push_back(tracker_of.exists(data_log_uqid[m]) ? tracker_of[data_log_uqid[m]] : -1);
+    end
+    foreach (expected[m])
+      list_expected = {list_expected, $sformatf(" %0d", expected[m])};
+    foreach (answered[m])
+      list_answered = {list_answered, $sformatf(" %0d", answered[m])};
+    $display("%s (%0d waiting below it, %0d above): answered%s", what, below, above, list_answered);
+    wrong = -1;
+    for (int m = 0; m < expected.size() && wrong < 0; m++)
+      if (m >= answered.size() || answered[m] != expected[m])
+        wrong = m;
+    if (wrong < 0 && answered.size() > expected.size())
+      wrong = expected.size();
+    if (wrong >= 0)
+      fail($sformatf("%s: bogus answer %0d went to %0s in the turn of %0s. Expected%s, answered%s", what, wrong + 1,
+                     wrong < answered.size() ? $sformatf("tracker %0d", answered[wrong]) : "no tracker",
+                     wrong < expected.size() ? $sformatf("tracker %0d", expected[wrong]) : "no tracker",
+                     list_expected, list_answered));
+
+    // heads released, then every replay served
+    g = u_host.edge_count + 20;
+    n = 0;
+    for (int i = 0; i < TRACKERS; i++)
+      if (head[i])
+        u_host.manual_go(index[i], g + n++);
+    serve_until_idle(6, 6000, what);
+    if (u_ref.bogus_total - bogus0 != 1 + waiting.size() || u_ref.cnt_replays - replays0 != 1 + waiting.size())
+      fail($sformatf("%s: %0d bogus answers and %0d replays for %0d snooped trackers", what, u_ref.bogus_total - bogus0,
+                     u_ref.cnt_replays - replays0, 1 + waiting.size()));
+  endtask
+
+  // The first round has K in the middle and leaves trackers 5 and 39 unsnooped. The second moves the stream heads and
+  // puts K near the top, so that the turns wrap early.
+  task automatic test_bogus_turns();
+    bogus_turns_round(20, 0, 5, 39);
+    bogus_turns_round(42, 8, 12, 45);
+    u_host.go_mode = GO_FIXED;
+    check_counters();
+  endtask
+
+  // ================================================================
   // LINK RESET
   // ================================================================
   task automatic test_reset_link();
@@ -1507,6 +1911,113 @@
     check_counters();
   endtask
 
+  // B responses per stream
+  int         b_count[STREAMS];
+  bit         b_slverr[STREAMS];
+  bit         b_watch = 0;
+
+  always @(posedge p.clk_fab)
+    if (b_watch && p.fab_reset_at_edge() && p.axi_bvalid && p.axi_bready) begin
+      b_count[p.axi_bid]++;
+      if (p.axi_bresp != RESP_OKAY)
+        b_slverr[p.axi_bid] = 1;
+    end
+
+  // Both beats of a two-beat burst are taken before its AW, which is taken at clk_fab edge E. The fabric reset falls 0
+  // to 0.95 ns after E, so the burst counts as accepted before the reset and its SLVERR must be dropped. Once AWREADY
+  // is high again, a legal write on the burst's stream and one on another stream must each be taken and answered once.
+  task automatic test_reset_fab_burst();
+    realtime    delays[4] = '{0.0, 0.3, 0.6, 0.95};
+    logic [1:0] bursts[2] = '{2'b01, 2'b10};
+    int         first;
+    int         burst;
+    int         stream;
+    int         other;
+    int         answers;
+    bit         stuck;
+    realtime    start;
+    string      what;
+
+    host_defaults();
+    u_host.go_latency = 20;
+    power_up();
+
+    for (int b = 0; b < 2; b++)
+      for (int j = 0; j < 4; j++) begin
+        stuck  = 0;
+        stream = 4 * b + j;
+        other  = stream + 8;
+        what   = $sformatf("fabric reset %0.2f ns after the AW of a %s burst on stream %0d", delays[j],
+                           b == 0 ? "INCR" : "WRAP", stream);
+
+        // beats first, the AW eight cycles later
+        burst = u_ref.w.size();
+        u_master.push_write(stream, new_line(), 0, 0, W_LEN1, 8, 0);
+        u_master.aw_q[u_master.aw_q.size() - 1].burst = bursts[b];
+        start = $realtime;
+        do begin
+          @(posedge p.clk_fab);
+          #0.1;
+        end while (!(p.axi_awvalid && p.axi_awready) && $realtime - start < 200.0);
+        if (!(p.axi_awvalid && p.axi_awready)) begin
+          fail($sformatf("bench: %s: the AW was never offered with AWREADY high", what));
+          recover_with_link_reset(what);
+          wait_idle(3000, what);
+          continue;
+        end
+        if (u_master.w_q.size() != 0 || p.axi_wvalid)
+          fail($sformatf("bench: %s: the beats were not all taken before the AW", what));
+
+        // reset 0 to 0.95 ns after E
+        for (int k = 0; k < STREAMS; k++) begin
+          b_count[k]  = 0;
+          b_slverr[k] = 0;
+        end
+        b_watch = 1;
+        // E is the next edge, 0.9 ns on.
+        #(0.9 + delays[j]) p.set_fab_reset(0);
+        #16.5 end_fab_reset();
+        if (u_ref.w.size() != burst + 1 || u_ref.w[burst].legal)
+          fail($sformatf("bench: %s: the burst was not accepted at the edge before the reset", what));
+
+        // two legal writes once AWREADY is back
+        start = $realtime;
+        while (!p.axi_awready && $realtime - start < 200.0)
+          @(posedge p.clk_fab);
+        if (!p.axi_awready)
+          fail($sformatf("%s: AWREADY still low 200 ns after the reset", what));
+        first = u_ref.w.size();
+        push(stream, new_line());
+        push(other, new_line());
+        start = $realtime;
+        while (!(u_ref.w.size() >= first + 2 && u_ref.w[first].bs.name() != "B_WAIT" &&
+                 u_ref.w[first + 1].bs.name() != "B_WAIT") && $realtime - start < 3000.0)
+          @(posedge p.clk_fab);
+        wait_fab(100);
+        b_watch = 0;
+
+        answers = 0;
+        foreach (b_count[k])
+          answers += b_count[k];
+        $display("%s: %0d writes taken after it, B %0d times on stream %0d and %0d times on stream %0d, %0d in all",
+                 what, u_ref.w.size() - first, b_count[stream], stream, b_count[other], other, answers);
+        if (u_ref.w.size() < first + 2) begin
+          fail($sformatf("%s: %0d of the 2 writes after it taken within 3 us", what, u_ref.w.size() - first));
+          stuck = 1;
+        end
+        if (b_slverr[stream])
+          fail($sformatf("%s: SLVERR on B with BID %0d after the reset, a response of the burst accepted before it",
+                         what, stream));
+        if (b_count[stream] != 1 || b_count[other] != 1 || answers != 2)
+          fail($sformatf("%s: B %0d times with BID %0d and %0d times with BID %0d (%0d in all), expected once each",
+                         what, b_count[stream], stream, b_count[other], other, answers));
+        if (stuck)
+          recover_with_link_reset(what);
+        wait_idle(3000, what);
+      end
+    check_counters();
+  endtask
+
   // ================================================================
   // REGISTER RING
   // ================================================================
@@ -2134,6 +2645,10 @@
           "host_snoop_credit":  host_snoop_credit();
           "host_ring_in_reset": host_ring_in_reset();
           "reset_link_status":  test_reset_link_status();
+          "error_at_snoop_release": test_error_at_snoop_release();
+          "bogus_after_go":     test_bogus_after_go();
+          "bogus_turns":        test_bogus_turns();
+          "reset_fab_burst":    test_reset_fab_burst();
           default:              fail($sformatf("unknown test %s", name));
         endcase
       end
--- a/design.json
+++ b/design.json
@@ -52,10 +52,10 @@
       "+test=axi",
       "+test=bresp",
       "+test=credits",
-      "+test=go",
-      "+test=snoop",
+      "+test=go,error_at_snoop_release",
+      "+test=snoop,bogus_after_go,bogus_turns",
       "+test=reset_link,reset_on_edge,reset_link_status,host_ring_in_reset",
-      "+test=reset_fab",
+      "+test=reset_fab,reset_fab_burst",
       "+test=ring",
       "+test=scan"
     ]
