// Write trackers with allocation, same-line order, stream position and the snoop address compare.
module request_tracker #(
  parameter  int TRACKERS    = 64,
  parameter  int STREAMS     = 16,
  parameter  int COPIES      = 4,
  localparam int INDEX_BITS  = $clog2(TRACKERS),
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // ALLOCATION
  input  logic                            cmd_valid,
  input  logic [COPIES*46-1:0]            cmd_address,
  input  logic [STREAM_BITS-1:0]          cmd_stream,
  input  logic                            cmd_opcode,
  input  logic                            cmd_poison,
  input  logic                            cmd_legal,
  input  logic [6:0]                      cmd_slot,
  output logic                            alloc_ready,
  output logic                            new_error_valid,
  output logic [INDEX_BITS-1:0]           new_error_index,
  output logic [6:0]                      new_error_slot,
  output logic [STREAM_BITS-1:0]          new_error_stream,

  // ISSUE
  input  logic [TRACKERS-1:0]             issue_select,
  output logic [TRACKERS-1:0]             ready,
  output logic                            new_valid,
  output logic [TRACKERS-1:0]             new_select,
  output logic [TRACKERS-1:0]             head,
  output logic [TRACKERS-1:0]             settled_head,
  output logic [TRACKERS*46-1:0]          address_array,
  output logic [TRACKERS-1:0]             opcode_array,

  // GO
  input  logic [TRACKERS-1:0]             go_take0,
  input  logic [TRACKERS-1:0]             go_take1,
  input  logic [11:0]                     go_uqid0,
  input  logic [11:0]                     go_uqid1,
  input  logic                            go_error0,
  input  logic                            go_error1,
  output logic [TRACKERS-1:0]             waiting_go,
  output logic [TRACKERS-1:0]             snooped,
  output logic [TRACKERS-1:0]             second,
  output logic [TRACKERS-1:0]             held,
  output logic [TRACKERS-1:0]             error_entry,
  output logic [TRACKERS-1:0]             slverr,
  output logic [TRACKERS*7-1:0]           slot_array,
  output logic [TRACKERS*STREAM_BITS-1:0] stream_array,
  output logic [TRACKERS*12-1:0]          uqid_array,
  output logic [TRACKERS-1:0]             poison_array,

  // RELEASE AND BOGUS ANSWERS
  input  logic                            release_valid,
  input  logic                            release_queued,
  input  logic [INDEX_BITS-1:0]           release_index,
  input  logic [STREAM_BITS-1:0]          release_stream,
  output logic [TRACKERS-1:0]             bogus,
  output logic                            bogus_pending,
  input  logic [TRACKERS-1:0]             bogus_done,

  // SNOOP
  input  logic                            snoop_valid,
  input  logic [COPIES*46-1:0]            snoop_address,
  output logic                            hit_valid,
  output logic [INDEX_BITS-1:0]           hit_index,
  output logic [TRACKERS-1:0]             hit_mark,
  output logic                            replay_event,

  output logic [7:0]                      trackers_in_use
);

  // Tracker states. ISSUED and HELD are the states a snoop can hit.
  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] WAIT    = 3'd1;  // behind an older write to its line
  localparam logic [2:0] READY   = 3'd2;
  localparam logic [2:0] ISSUED  = 3'd3;
  localparam logic [2:0] SNOOPED = 3'd4;  // hit while its GO is still to come
  localparam logic [2:0] HELD    = 3'd5;
  localparam logic [2:0] BOGUS   = 3'd6;  // GO to be answered with bogus data
  localparam logic [2:0] ERROR   = 3'd7;  // illegal or disabled write

  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int GROUP      = (TRACKERS + COPIES - 1) / COPIES;  // trackers on one address copy

  logic [2:0]             state     [TRACKERS];
  logic [45:0]            address   [TRACKERS];
  logic [STREAM_BITS-1:0] stream    [TRACKERS];
  logic [6:0]             slot      [TRACKERS];
  logic [INDEX_BITS-1:0]  wait_on   [TRACKERS];
  logic [INDEX_BITS-1:0]  distance  [TRACKERS];  // older live trackers in its stream
  logic [11:0]            uqid      [TRACKERS];
  logic [TRACKERS-1:0]    opcode;
  logic [TRACKERS-1:0]    poison;
  logic [TRACKERS-1:0]    last;                  // newest legal write to its line
  logic [TRACKERS-1:0]    go_error;

  logic [COUNT_BITS-1:0]  stream_count [STREAMS];

  logic [TRACKERS-1:0]    free;
  logic [TRACKERS-1:0]    free_other;
  logic [TRACKERS-1:0]    releasing;
  logic [TRACKERS-1:0]    free_below;
  logic [TRACKERS-1:0]    alloc_select;
  logic                   alloc_take;
  logic [TRACKERS-1:0]    match;
  logic [TRACKERS-1:0]    match_q;
  logic                   matched;        // the tracker allocated last cycle matched a flagged one
  logic [TRACKERS-1:0]    same_line;
  logic [INDEX_BITS-1:0]  allocated_index;
  logic [INDEX_BITS-1:0]  match_index;
  logic                   match_wake;
  logic                   release_same_stream;
  logic                   released_same_stream;
  logic [STREAMS-1:0]     released_same_stream_of;
  logic [STREAM_BITS-1:0] released_stream;
  logic                   hit_retiring;
  logic                   hit_released;
  logic [TRACKERS-1:0]    hit_now;
  logic [COUNT_BITS-1:0]  alloc_count;
  logic [INDEX_BITS-1:0]  alloc_distance;
  logic [INDEX_BITS-1:0]  alloc_index;

  logic [TRACKERS-1:0]    bogus_next;
  logic [TRACKERS-1:0]    retire;         // released at the last edge, freed at the next
  logic                   released_valid;
  logic [INDEX_BITS-1:0]  released_index;

  logic [TRACKERS-1:0]    hit_raw;
  logic [INDEX_BITS-1:0]  hit_raw_index;
  logic                   mark_valid;
  logic [INDEX_BITS-1:0]  mark_index;

  // ALLOCATION
  // The next tracker to allocate is chosen a cycle ahead, so the write enables of all trackers hang off registers.
  // When no tracker is free, the one released in this cycle is chosen, and it is allocated while it retires.
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      free[t]      = state[t] == FREE;
      releasing[t] = release_index == INDEX_BITS'(t);
    end
    free_other = free & ~alloc_select;
    free_below = free_other << 1;
    for (int step = 1; step < TRACKERS; step = step * 2) begin
      free_below = free_below | (free_below << step);
    end
  end

  assign alloc_take = cmd_valid && alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_select <= '0;
      alloc_ready  <= 1'b0;
    end else if (alloc_take || !alloc_ready) begin
      alloc_select <= |free_other ? free_other & ~free_below : releasing & {TRACKERS{release_valid}};
      alloc_ready  <= |free_other || release_valid;
    end
  end

  always_comb begin
    alloc_index = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      alloc_index = alloc_index | (alloc_select[t] ? INDEX_BITS'(t) : '0);
    end
  end

  // SAME-LINE COMPARE
  // Only the flagged tracker of a line can match, so at most one bit is set. The match is registered and settled
  // in the next cycle. Meanwhile a new tracker that matched is kept from issue, and it then waits unless its
  // predecessor was released at the edge that allocated it.
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      same_line[t] = address[t] == cmd_address[46*(t/GROUP) +: 46];
      match[t]     = last[t] && !retire[t] && same_line[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matched <= 1'b0;
    end else begin
      matched <= alloc_take && cmd_legal && |match;
    end
  end

  always_ff @(posedge clk) begin
    match_q         <= match;
    allocated_index <= alloc_index;
  end

  // A legal command that matches no flagged tracker may be issued in the cycle that allocates it. The retiring
  // trackers still count here, which keeps the release register off the issue path.
  assign new_valid  = alloc_take && cmd_legal && !(|(last & same_line));
  assign new_select = alloc_select;

  always_comb begin
    match_index = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      match_index = match_index | (match_q[t] ? INDEX_BITS'(t) : '0);
    end
  end

  assign match_wake = released_valid && released_index == match_index;

  // STREAM POSITION
  // Trackers learn of a release from its registered copy, one cycle late. While the release is pending, every other
  // tracker of that stream counts one place closer to its head, and so does a tracker allocated meanwhile.
  assign released_same_stream = released_valid && released_stream == cmd_stream;
  assign alloc_count          = stream_count[cmd_stream];
  assign alloc_distance       = released_same_stream ? INDEX_BITS'(alloc_count - 1'b1) : INDEX_BITS'(alloc_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (alloc_take && cmd_stream == STREAM_BITS'(s) && !released_same_stream) begin
          stream_count[s] <= stream_count[s] + 1'b1;
        end else if (released_same_stream_of[s] && !(alloc_take && cmd_stream == STREAM_BITS'(s))) begin
          stream_count[s] <= stream_count[s] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      released_same_stream_of[s] = released_valid && released_stream == STREAM_BITS'(s);
    end
  end

  // The count follows the registered release, a cycle late, since it only feeds the status register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trackers_in_use <= '0;
    end else if (alloc_take && !released_valid) begin
      trackers_in_use <= trackers_in_use + 1'b1;
    end else if (released_valid && !alloc_take) begin
      trackers_in_use <= trackers_in_use - 1'b1;
    end
  end

  // An error entry that is its stream head once allocated joins the release order one cycle later. That includes
  // the case where the only tracker ahead of it is released in the allocating cycle.
  assign release_same_stream = release_valid && release_stream == cmd_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_error_valid <= 1'b0;
    end else begin
      new_error_valid <= alloc_take && !cmd_legal
                         && (alloc_distance == '0 || (alloc_distance == INDEX_BITS'(1) && release_same_stream));
    end
  end

  assign new_error_index = allocated_index;

  always_ff @(posedge clk) begin
    new_error_slot   <= cmd_slot;
    new_error_stream <= cmd_stream;
  end

  // RELEASE, REGISTERED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_valid <= 1'b0;
    end else begin
      released_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    released_index  <= release_index;
    released_stream <= release_stream;
  end

  // The registered release covers both paths. A direct release never happens while a hit is marked, so the
  // same-cycle compare takes only queued releases.
  assign hit_retiring = released_valid && released_index == mark_index;
  assign hit_released = release_queued && release_index == mark_index;

  // SNOOP COMPARE
  // The hit is taken against the state before the compare cycle, so a request issued in that cycle is not hit.
  always_comb begin
    hit_raw_index = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      hit_raw[t]    = snoop_valid && (state[t] == ISSUED || state[t] == HELD)
                      && address[t] == snoop_address[46*(t/GROUP) +: 46];
      hit_raw_index = hit_raw_index | (hit_raw[t] ? INDEX_BITS'(t) : '0);
    end
  end

  // The hit is registered twice. One copy marks the trackers and the other goes to the release order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid  <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      hit_valid  <= |hit_raw;
      mark_valid <= |hit_raw;
    end
  end

  always_ff @(posedge clk) begin
    hit_index  <= hit_raw_index;
    mark_index <= hit_raw_index;
  end

  // A tracker released in the compare cycle or in this one has its data at the host by edge s+4 and is not hit.
  // The release order sees the hit without the second case, which it settles itself.
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      hit_mark[t] = mark_valid && mark_index == INDEX_BITS'(t) && (state[t] == ISSUED || state[t] == HELD)
                    && !hit_retiring;
      hit_now[t]  = hit_mark[t] && !hit_released;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_event <= 1'b0;
    end else begin
      replay_event <= |hit_now;
    end
  end

  // Any bogus answer waiting, registered so that the release decision starts from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bogus_pending <= 1'b0;
    end else begin
      bogus_pending <= |bogus_next;
    end
  end

  // TRACKERS
  for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
    logic alloc_here;
    logic wake;
    logic go_here;
    logic step_forward;
    logic hold_new;

    assign alloc_here   = alloc_take && alloc_select[t];
    assign retire[t]    = released_valid && released_index == INDEX_BITS'(t);
    assign wake         = released_valid && released_index == wait_on[t];
    assign go_here      = go_take0[t] || go_take1[t];
    assign hold_new     = matched && allocated_index == INDEX_BITS'(t);
    assign step_forward = released_valid && released_stream == stream[t] && !retire[t];

    // STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[t] <= FREE;
      end else begin
        case (state[t])
          FREE: begin
            if (alloc_here) begin
              state[t] <= cmd_legal ? READY : ERROR;
            end
          end
          WAIT: begin
            if (wake) begin
              state[t] <= READY;
            end
          end
          READY: begin
            if (hold_new && !match_wake) begin
              state[t] <= WAIT;
            end else if (issue_select[t]) begin
              state[t] <= ISSUED;
            end
          end
          ISSUED: begin
            if (hit_now[t]) begin
              state[t] <= go_here ? BOGUS : SNOOPED;
            end else if (go_here) begin
              state[t] <= HELD;
            end
          end
          SNOOPED: begin
            if (go_here) begin
              state[t] <= BOGUS;
            end
          end
          HELD: begin
            if (retire[t]) begin
              state[t] <= alloc_here ? (cmd_legal ? READY : ERROR) : FREE;
            end else if (hit_now[t]) begin
              state[t] <= BOGUS;
            end
          end
          BOGUS: begin
            if (bogus_done[t]) begin
              state[t] <= READY;
            end
          end
          default: begin
            if (retire[t]) begin
              state[t] <= alloc_here ? (cmd_legal ? READY : ERROR) : FREE;
            end
          end
        endcase
      end
    end

    assign bogus_next[t] = (state[t] == BOGUS && !bogus_done[t])
                        || (state[t] == ISSUED && hit_now[t] && go_here)
                        || (state[t] == SNOOPED && go_here)
                        || (state[t] == HELD && hit_now[t]);

    // SAME-LINE FLAG
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last[t] <= 1'b0;
      end else if (alloc_here) begin
        last[t] <= cmd_legal;
      end else if (retire[t] || (alloc_take && cmd_legal && match[t])) begin
        last[t] <= 1'b0;
      end
    end

    // COMMAND FIELDS
    always_ff @(posedge clk) begin
      if (alloc_here) begin
        address[t] <= cmd_address[46*(t/GROUP) +: 46];
        stream[t]  <= cmd_stream;
        slot[t]    <= cmd_slot;
        opcode[t]  <= cmd_opcode;
        poison[t]  <= cmd_poison;
      end
    end

    always_ff @(posedge clk) begin
      if (hold_new) begin
        wait_on[t] <= match_index;
      end
    end

    // POSITION IN STREAM
    always_ff @(posedge clk) begin
      if (alloc_here) begin
        distance[t] <= alloc_distance;
      end else if (step_forward) begin
        distance[t] <= distance[t] - 1'b1;
      end
    end

    // GO
    always_ff @(posedge clk) begin
      if (go_take0[t]) begin
        uqid[t]     <= go_uqid0;
        go_error[t] <= go_error0;
      end else if (go_take1[t]) begin
        uqid[t]     <= go_uqid1;
        go_error[t] <= go_error1;
      end
    end

    // VIEWS
    assign ready[t]        = state[t] == READY && !hold_new;
    assign head[t]         = step_forward ? distance[t] == INDEX_BITS'(1) : distance[t] == '0;
    assign second[t]       = step_forward ? distance[t] == INDEX_BITS'(2) : distance[t] == INDEX_BITS'(1);
    assign settled_head[t] = distance[t] == '0;
    assign waiting_go[t]   = state[t] == ISSUED || state[t] == SNOOPED;
    assign snooped[t]      = state[t] == SNOOPED;
    assign held[t]         = state[t] == HELD || state[t] == ERROR;
    assign error_entry[t]  = state[t] == ERROR;
    assign slverr[t]       = state[t] == ERROR || go_error[t];
    assign bogus[t]        = state[t] == BOGUS;

    assign address_array[46*t +: 46]                  = address[t];
    assign opcode_array[t]                            = opcode[t];
    assign slot_array[7*t +: 7]                       = slot[t];
    assign stream_array[STREAM_BITS*t +: STREAM_BITS] = stream[t];
    assign uqid_array[12*t +: 12]                     = uqid[t];
    assign poison_array[t]                            = poison[t];
  end

endmodule
