// GO intake, release of stream heads in eligibility order, bogus answers and the completion buffer.
module go_unit #(
  parameter  int TRACKERS    = 64,
  parameter  int STREAMS     = 16,
  localparam int INDEX_BITS  = $clog2(TRACKERS),
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            keep_rst_n,

  // H2D RSP
  input  logic                            h2d_rsp0_valid,
  input  logic [3:0]                      h2d_rsp0_opcode,
  input  logic [11:0]                     h2d_rsp0_rsp_data,
  input  logic [11:0]                     h2d_rsp0_cqid,
  input  logic                            h2d_rsp1_valid,
  input  logic [3:0]                      h2d_rsp1_opcode,
  input  logic [11:0]                     h2d_rsp1_rsp_data,
  input  logic [11:0]                     h2d_rsp1_cqid,

  // TRACKER VIEWS
  input  logic [TRACKERS-1:0]             waiting_go,
  input  logic [TRACKERS-1:0]             snooped,
  input  logic [TRACKERS-1:0]             head,
  input  logic [TRACKERS-1:0]             second,
  input  logic [TRACKERS-1:0]             held,
  input  logic [TRACKERS-1:0]             error_entry,
  input  logic [TRACKERS-1:0]             slverr,
  input  logic [TRACKERS-1:0]             bogus,
  input  logic                            bogus_pending,
  input  logic [TRACKERS*7-1:0]           slot_array,
  input  logic [TRACKERS*STREAM_BITS-1:0] stream_array,
  input  logic                            hit_valid,
  input  logic [INDEX_BITS-1:0]           hit_index,
  input  logic [TRACKERS-1:0]             hit_mark,
  input  logic                            new_error_valid,
  input  logic [INDEX_BITS-1:0]           new_error_index,
  input  logic [6:0]                      new_error_slot,
  input  logic [STREAM_BITS-1:0]          new_error_stream,

  // TRACKER UPDATES
  output logic [TRACKERS-1:0]             go_take0,
  output logic [TRACKERS-1:0]             go_take1,
  output logic [11:0]                     go_uqid0,
  output logic [11:0]                     go_uqid1,
  output logic                            go_error0,
  output logic                            go_error1,
  output logic                            release_valid,
  output logic                            release_queued,
  output logic [INDEX_BITS-1:0]           release_index,
  output logic [STREAM_BITS-1:0]          release_stream,
  output logic [6:0]                      release_slot,
  output logic                            retire_valid,
  output logic [6:0]                      retire_slot,
  output logic [TRACKERS-1:0]             bogus_done,

  // D2H DATA
  output logic                            data_read,
  input  logic                            d2h_data_crd,
  output logic                            send_valid,
  output logic                            send_bogus,
  output logic                            send_unexpected,
  output logic [INDEX_BITS-1:0]           send_index,
  output logic [11:0]                     send_uqid,

  // COMPLETIONS
  output logic [7:0]                      cpl_wr_ptr_gray,
  output logic [639:0]                    cpl_entries,

  // EVENTS
  output logic                            ev_line_sent,
  output logic                            ev_error_write,
  output logic [1:0]                      ev_go_err,
  output logic [1:0]                      ev_unexpected
);

  localparam logic [3:0] GO_WRITEPULL     = 4'b0101;
  localparam logic [3:0] GO_ERR_WRITEPULL = 4'b1111;
  localparam int         DEPTH            = STREAMS;  // one eligible head per stream
  localparam int         SOURCES          = 4;        // GO slot 0, GO slot 1, successor, new error head

  // Release order entry
  typedef struct packed {
    logic [INDEX_BITS-1:0]  index;   // tracker
    logic [6:0]             slot;
    logic [STREAM_BITS-1:0] stream;
    logic                   error;   // error entry
    logic                   slverr;  // completes with SLVERR
    logic                   dead;    // tracker snooped
  } entry_t;

  logic                   rsp_valid   [2];
  logic [3:0]             rsp_opcode  [2];
  logic [11:0]            rsp_uqid    [2];
  logic [11:0]            rsp_cqid    [2];

  logic                   is_go       [2];
  logic                   is_err      [2];
  logic [TRACKERS-1:0]    named       [2];
  logic                   accepted    [2];
  logic                   unexpected  [2];
  logic                   other       [2];
  logic [TRACKERS-1:0]    take        [2];

  entry_t                 order        [DEPTH];
  logic [DEPTH-1:0]       order_valid;
  logic [DEPTH-1:0]       kill;
  logic [DEPTH-1:0]       kill_before;
  logic                   kill_any;
  logic                   remove_any;
  logic [DEPTH-1:0]       kept_valid;
  entry_t                 kept         [DEPTH];
  logic [DEPTH-1:0]       first_free;

  entry_t                 entrant      [3];
  logic [2:0]             enter;
  entry_t                 staged       [3];
  logic [2:0]             staged_valid;
  entry_t                 waiting      [SOURCES];
  logic [SOURCES-1:0]     waiting_valid;
  logic [DEPTH-1:0]       mark;
  logic [SOURCES-1:0]     mark_waiting;
  logic [SOURCES-1:0]     release_waiting;
  logic [SOURCES-1:0]     first_waiting;
  logic [SOURCES-1:0]     survive;
  logic [1:0]             rank         [SOURCES];
  entry_t                 ranked       [SOURCES];
  logic [SOURCES-1:0]     ranked_valid;

  entry_t                 candidate;
  logic                   candidate_valid;
  logic                   release_from_order;
  logic                   release_direct;
  entry_t                 direct;
  logic [6:0]             go_slot      [2];
  logic [STREAM_BITS-1:0] go_stream    [2];

  logic [TRACKERS-1:0]    succession;
  logic                   go_head      [2];
  logic                   go_second    [2];

  logic                   credit_in;
  logic [7:0]             credits;
  logic [7:0]             credits_kept;
  logic                   credit_ok;
  logic                   bogus_any;
  logic                   data_send;
  logic                   send_tracker_bogus;
  logic [TRACKERS-1:0]    bogus_below;
  logic [TRACKERS-1:0]    bogus_pick;
  logic [INDEX_BITS-1:0]  bogus_index;

  logic [11:0]            unexpected_queue [8];
  logic [2:0]             unexpected_write;
  logic [2:0]             unexpected_read;
  logic [3:0]             unexpected_count;
  logic [3:0]             unexpected_next;
  logic                   unexpected_any;
  logic                   unexpected_pop;
  logic [3:0]             unexpected_room;
  logic                   push0;
  logic                   push1;

  logic [STREAM_BITS-1:0] retire_stream;
  logic                   retire_slverr;
  logic [7:0]             cpl_wr_ptr;
  logic [7:0]             cpl_wr_ptr_next;

  // H2D RSP INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid[0] <= 1'b0;
      rsp_valid[1] <= 1'b0;
    end else begin
      rsp_valid[0] <= h2d_rsp0_valid;
      rsp_valid[1] <= h2d_rsp1_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_opcode[0] <= h2d_rsp0_opcode;
    rsp_uqid[0]   <= h2d_rsp0_rsp_data;
    rsp_cqid[0]   <= h2d_rsp0_cqid;
    rsp_opcode[1] <= h2d_rsp1_opcode;
    rsp_uqid[1]   <= h2d_rsp1_rsp_data;
    rsp_cqid[1]   <= h2d_rsp1_cqid;
  end

  // GO CLASSIFICATION
  // A GO is taken only by a tracker that waits for one. Slot 0 wins when both slots name the same tracker.
  for (genvar k = 0; k < 2; k++) begin : g_slot
    assign is_go[k]  = rsp_valid[k] && (rsp_opcode[k] == GO_WRITEPULL || rsp_opcode[k] == GO_ERR_WRITEPULL);
    assign is_err[k] = rsp_opcode[k] == GO_ERR_WRITEPULL;
    assign other[k]  = rsp_valid[k] && !is_go[k];

    always_comb begin
      for (int t = 0; t < TRACKERS; t++) begin
        named[k][t] = is_go[k] && rsp_cqid[k] == 12'(t);
      end
    end
  end

  assign take[0]     = named[0] & waiting_go;
  assign take[1]     = named[1] & waiting_go & ~take[0];
  assign accepted[0] = |take[0];
  assign accepted[1] = |take[1];
  assign unexpected[0] = is_go[0] && !accepted[0];
  assign unexpected[1] = is_go[1] && !accepted[1];

  assign go_take0  = take[0];
  assign go_take1  = take[1];
  assign go_uqid0  = rsp_uqid[0];
  assign go_uqid1  = rsp_uqid[1];
  assign go_error0 = is_err[0];
  assign go_error1 = is_err[1];

  assign ev_go_err     = 2'(accepted[0] && is_err[0]) + 2'(accepted[1] && is_err[1]);
  assign ev_unexpected = 2'(unexpected[0] || other[0]) + 2'(unexpected[1] || other[1]);

  // RELEASE
  // Entrants of the last cycle wait in their own registers and join the queue behind its kept entries. The release
  // candidate is the queue head, or the first waiting entrant when the queue is empty, or else the GO on slot 0. It
  // leaves when the data channel holds a credit and no bogus answer waits. An error entry sends no data and needs
  // neither.
  assign waiting[0]       = staged[0];
  assign waiting[1]       = staged[1];
  assign waiting[2]       = staged[2];
  assign waiting_valid[0] = staged_valid[0];
  assign waiting_valid[1] = staged_valid[1];
  assign waiting_valid[2] = staged_valid[2];

  assign waiting[3].index  = new_error_index;
  assign waiting[3].slot   = new_error_slot;
  assign waiting[3].stream = new_error_stream;
  assign waiting[3].error  = 1'b1;
  assign waiting[3].slverr = 1'b1;
  assign waiting[3].dead   = 1'b0;
  assign waiting_valid[3]  = new_error_valid;

  assign first_waiting = waiting_valid & ~(waiting_valid << 1) & ~(waiting_valid << 2) & ~(waiting_valid << 3);

  always_comb begin
    candidate = order[0];
    if (!order_valid[0]) begin
      candidate = '0;
      for (int k = 0; k < SOURCES; k++) begin
        if (first_waiting[k]) begin
          candidate = candidate | waiting[k];
        end
      end
      if (!(|waiting_valid)) begin
        candidate = direct;
      end
    end
  end

  assign bogus_any          = unexpected_any || bogus_pending;
  assign candidate_valid    = order_valid[0] || |waiting_valid;
  assign release_queued     = candidate_valid && !candidate.dead && (candidate.error || (credit_ok && !bogus_any));
  assign release_valid      = release_queued || release_direct;
  assign release_from_order = release_queued && order_valid[0];
  assign release_waiting    = first_waiting & {SOURCES{release_queued && !order_valid[0]}};

  // DIRECT RELEASE
  // With nothing eligible and no hit marked, a stream head's GO on slot 0 is released in the cycle that takes it.
  // The GO still moves its tracker to HELD, and the release is registered like a queued one, so later snoops and
  // repeated GOs meet the same states on both paths.
  assign release_direct = !candidate_valid && !hit_valid && credit_ok && !bogus_any
                          && |(take[0] & ~snooped & head);

  assign direct.index  = rsp_cqid[0][INDEX_BITS-1:0];
  assign direct.slot   = go_slot[0];
  assign direct.stream = go_stream[0];
  assign direct.error  = 1'b0;
  assign direct.slverr = is_err[0];
  assign direct.dead   = 1'b0;

  // SNOOPED ENTRIES
  // An entry whose tracker a snoop hits is marked dead, unless it is released in this cycle. Its data then reaches
  // the host by edge s+4, so the snoop is ordered after it. Dead entries leave the order one cycle later, when the
  // tracker's bogus answer holds back every data release anyway.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      mark[j] = hit_valid && order[j].index == hit_index;
      kill[j] = order_valid[j] && order[j].dead;
    end
    for (int k = 0; k < SOURCES; k++) begin
      mark_waiting[k] = hit_valid && waiting[k].index == hit_index;
    end
  end

  assign release_index      = candidate.index;
  assign release_stream     = candidate.stream;
  assign release_slot       = candidate.slot;
  assign data_read          = release_valid && !candidate.error;

  assign ev_line_sent   = data_read;
  assign ev_error_write = release_valid && candidate.error;

  // ENTRANTS
  // A tracker becomes eligible when it is its stream head and holds a GO, through a GO on either slot or through its
  // predecessor leaving. Within one cycle that is also the age order, and a new error head comes last.
  // The fields are selected by the CQID alone, without the tracker states, because a direct release sends them
  // on to the read address and the successor compare in the same cycle.
  for (genvar k = 0; k < 2; k++) begin : g_go_entrant
    logic [TRACKERS-1:0]    fresh;
    logic [TRACKERS-1:0]    addressed;

    assign fresh = take[k] & ~snooped & ~hit_mark;

    always_comb begin
      go_slot[k]   = '0;
      go_stream[k] = '0;
      for (int t = 0; t < TRACKERS; t++) begin
        addressed[t] = rsp_cqid[k] == 12'(t);
        go_slot[k]   = go_slot[k] | (addressed[t] ? slot_array[7*t +: 7] : '0);
        go_stream[k] = go_stream[k] | (addressed[t] ? stream_array[STREAM_BITS*t +: STREAM_BITS] : '0);
      end
    end

    assign go_head[k]   = |(fresh & head);
    assign go_second[k] = |(fresh & second) && go_stream[k] == candidate.stream;
    assign enter[k]     = (go_head[k] && !(k == 0 && release_direct)) || (go_second[k] && release_valid);

    assign entrant[k].index  = rsp_cqid[k][INDEX_BITS-1:0];
    assign entrant[k].slot   = go_slot[k];
    assign entrant[k].stream = go_stream[k];
    assign entrant[k].error  = 1'b0;
    assign entrant[k].slverr = is_err[k];
    assign entrant[k].dead   = 1'b0;
  end

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      succession[t] = second[t] && held[t] && !hit_mark[t]
                      && stream_array[STREAM_BITS*t +: STREAM_BITS] == candidate.stream;
    end
  end

  always_comb begin
    entrant[2] = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      entrant[2].index  = entrant[2].index | (succession[t] ? INDEX_BITS'(t) : '0);
      entrant[2].slot   = entrant[2].slot | (succession[t] ? slot_array[7*t +: 7] : '0);
      entrant[2].error  = entrant[2].error | (succession[t] && error_entry[t]);
      entrant[2].slverr = entrant[2].slverr | (succession[t] && slverr[t]);
    end
    entrant[2].stream = candidate.stream;
  end

  assign enter[2] = |succession && release_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= enter;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      staged[k] <= entrant[k];
    end
  end

  // ORDER QUEUE
  // Entries close up over the released head and over a dead entry, and the surviving waiting entrants are packed
  // in behind them.
  always_comb begin
    kill_before = kill << 1;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      kill_before = kill_before | (kill_before << step);
    end
  end

  assign kill_any   = |kill;
  assign remove_any = release_from_order || kill_any;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic stay;
      logic from_next;
      logic from_after;
      stay       = !kill[i] && !release_from_order && !kill_before[i];
      from_next  = 1'b0;
      from_after = 1'b0;
      if (i + 1 < DEPTH) begin
        from_next = !kill[i+1] && (release_from_order != kill_before[i+1]);
      end
      if (i + 2 < DEPTH) begin
        from_after = !kill[i+2] && release_from_order && kill_before[i+2];
      end
      kept[i] = '0;
      if (stay) begin
        kept[i]      = order[i];
        kept[i].dead = mark[i];
      end else if (from_next) begin
        kept[i]      = order[(i+1) % DEPTH];
        kept[i].dead = mark[(i+1) % DEPTH];
      end else if (from_after) begin
        kept[i]      = order[(i+2) % DEPTH];
        kept[i].dead = mark[(i+2) % DEPTH];
      end
      if (!remove_any) begin
        kept_valid[i] = order_valid[i];
      end else if (!(release_from_order && kill_any)) begin
        kept_valid[i] = i + 1 < DEPTH && order_valid[(i+1) % DEPTH];
      end else begin
        kept_valid[i] = i + 2 < DEPTH && order_valid[(i+2) % DEPTH];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = !kept_valid[i] && (i == 0 || kept_valid[(i+DEPTH-1) % DEPTH]);
    end
  end

  // Waiting entrants keep their order. Rank r lands r places after the last kept entry.
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      survive[k] = waiting_valid[k] && !release_waiting[k];
    end
    for (int k = 0; k < SOURCES; k++) begin
      rank[k] = '0;
      for (int m = 0; m < k; m++) begin
        rank[k] = rank[k] + 2'(survive[m]);
      end
    end
    for (int r = 0; r < SOURCES; r++) begin
      ranked[r]       = '0;
      ranked_valid[r] = 1'b0;
      for (int k = r; k < SOURCES; k++) begin
        if (survive[k] && rank[k] == 2'(r)) begin
          ranked[r]       = ranked[r] | waiting[k];
          ranked[r].dead  = mark_waiting[k];
          ranked_valid[r] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        logic filled;
        filled = kept_valid[i];
        for (int r = 0; r < SOURCES; r++) begin
          if (i >= r && first_free[(i+DEPTH-r) % DEPTH] && ranked_valid[r]) begin
            filled = 1'b1;
          end
        end
        order_valid[i] <= filled;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_t next;
      next = kept[i];
      for (int r = 0; r < SOURCES; r++) begin
        if (i >= r && first_free[(i+DEPTH-r) % DEPTH] && ranked_valid[r]) begin
          next = ranked[r];
        end
      end
      order[i] <= next;
    end
  end

  // D2H DATA CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= d2h_data_crd;
    end
  end

  assign data_send = (bogus_any && credit_ok) || data_read;

  // The counter and its nonzero flag are both registers, so the release decision starts from flops. Both results
  // are formed ahead of the send, which only selects one.
  assign credits_kept = credits + 8'(credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= '0;
      credit_ok <= 1'b0;
    end else if (data_send) begin
      credits   <= credits_kept - 1'b1;
      credit_ok <= credits_kept > 8'd1;
    end else begin
      credits   <= credits_kept;
      credit_ok <= credits_kept != '0;
    end
  end

  // BOGUS ANSWERS
  // Unexpected GOs go first, then snooped trackers by index.
  always_comb begin
    bogus_below = bogus << 1;
    for (int step = 1; step < TRACKERS; step = step * 2) begin
      bogus_below = bogus_below | (bogus_below << step);
    end
    bogus_pick  = bogus & ~bogus_below;
    bogus_index = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      bogus_index = bogus_index | (bogus_pick[t] ? INDEX_BITS'(t) : '0);
    end
  end

  assign unexpected_pop     = credit_ok && unexpected_any;
  assign send_tracker_bogus = credit_ok && !unexpected_any && bogus_pending;
  assign bogus_done         = send_tracker_bogus ? bogus_pick : '0;

  // UNEXPECTED GO QUEUE
  // Eight answers can wait. A GO that finds the queue full is counted and dropped.
  assign unexpected_room = 4'd8 - unexpected_count + 4'(unexpected_pop);
  assign push0           = unexpected[0] && unexpected_room != '0;
  assign push1           = unexpected[1] && unexpected_room > 4'(push0);

  always_ff @(posedge clk) begin
    if (push0) begin
      unexpected_queue[unexpected_write] <= rsp_uqid[0];
    end
    if (push1) begin
      unexpected_queue[unexpected_write + 3'(push0)] <= rsp_uqid[1];
    end
  end

  assign unexpected_next = unexpected_count + 4'(push0) + 4'(push1) - 4'(unexpected_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_write <= '0;
      unexpected_read  <= '0;
      unexpected_count <= '0;
      unexpected_any   <= 1'b0;
    end else begin
      unexpected_write <= unexpected_write + 3'(push0) + 3'(push1);
      unexpected_read  <= unexpected_read + 3'(unexpected_pop);
      unexpected_count <= unexpected_next;
      unexpected_any   <= unexpected_next != '0;
    end
  end

  // SEND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= data_send;
    end
  end

  always_ff @(posedge clk) begin
    if (data_send) begin
      send_bogus      <= !data_read;
      send_unexpected <= unexpected_pop;
      send_index      <= data_read ? candidate.index : bogus_index;
      send_uqid       <= unexpected_queue[unexpected_read];
    end
  end

  // COMPLETION BUFFER
  // A release is pushed one cycle after it happens, which keeps the release decision off the buffer's write
  // enables. The write pointer survives a link reset alone, so the fabric side can discard what it has not read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot   <= candidate.slot;
    retire_stream <= candidate.stream;
    retire_slverr <= candidate.slverr;
  end

  assign cpl_wr_ptr_next = cpl_wr_ptr + 8'(retire_valid);

  always_ff @(posedge clk) begin
    if (!keep_rst_n) begin
      cpl_wr_ptr      <= '0;
      cpl_wr_ptr_gray <= '0;
    end else begin
      cpl_wr_ptr      <= cpl_wr_ptr_next;
      cpl_wr_ptr_gray <= cpl_wr_ptr_next ^ (cpl_wr_ptr_next >> 1);
    end
  end

  // One write enable per entry keeps every part-select constant.
  for (genvar e = 0; e < 128; e++) begin : g_cpl_entry
    always_ff @(posedge clk) begin
      if (retire_valid && cpl_wr_ptr[6:0] == 7'(e)) begin
        cpl_entries[5*e +: 5] <= {retire_slverr, retire_stream};
      end
    end
  end

endmodule
