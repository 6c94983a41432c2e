// AXI4 write slave of the fabric side, with the write queue, the link handshake and the B responses.
module axi_write_slave (
  input  logic         clk,
  input  logic         rst_n,                // fabric reset, registered
  input  logic         link_rst_n,           // link reset seen on the fabric clock, registered

  // AXI4 WRITE ADDRESS
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [51:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awuser,

  // AXI4 WRITE DATA
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [511:0] axi_wdata,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wuser,

  // AXI4 WRITE RESPONSE
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,

  // STREAM ENABLES FROM THE RING, UNSYNCHRONISED
  input  logic [15:0]  stream_en,

  // QUEUE WRITE SIDE
  output logic         q_wr_en,
  output logic [6:0]   q_wr_addr,
  output logic [511:0] q_wr_data,
  output logic [127:0] q_wr_cmd,
  output logic [7:0]   q_wr_ptr_gray,
  input  logic [7:0]   q_free_ptr_gray,

  // COMPLETIONS AND LINK HANDSHAKE
  input  logic [7:0]   cpl_wr_ptr_gray,
  input  logic [639:0] cpl_entries,
  input  logic         link_up,
  output logic         fab_ready
);

  localparam int STREAMS = 16;

  localparam logic [1:0] FLUSH = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Kept state survives a reset of one domain alone and clears only when both are in reset.
  logic         keep_rst_n;

  logic [15:0]  stream_en_sync;
  logic         link_up_sync;
  logic [7:0]   free_gray_sync;
  logic [7:0]   cpl_gray_sync;
  logic [7:0]   free_ptr;
  logic [7:0]   cpl_wr_ptr;

  logic [1:0]   wake;

  // AW channel, entry bits in command word order
  logic         aw_valid_in;
  logic         aw_ready_seen;
  logic [3:0]   aw_id_in;
  logic [51:0]  aw_addr_in;
  logic [7:0]   aw_len_in;
  logic [2:0]   aw_size_in;
  logic [1:0]   aw_burst_in;
  logic         aw_user_in;
  logic         aw_taken;
  logic [54:0]  aw_in_entry;
  logic [54:0]  aw_store [2];
  logic [1:0]   aw_count;
  logic [1:0]   aw_count_next;
  logic         aw_read;
  logic         aw_write;
  logic         aw_store_push;
  logic         aw_store_pop;
  logic         aw_head_valid;
  logic [54:0]  aw_head;
  logic         aw_room;

  // W channel
  logic         w_valid_in;
  logic         w_ready_seen;
  logic [577:0] w_in_entry;
  logic         w_taken;
  logic [577:0] w_store [2];
  logic [1:0]   w_count;
  logic [1:0]   w_count_next;
  logic         w_read;
  logic         w_write;
  logic         w_store_push;
  logic         w_store_pop;
  logic         w_head_valid;
  logic [577:0] w_head;
  logic         w_room;

  logic         in_burst;
  logic         first_beat;
  logic         next_beat;
  logic         last_beat;
  logic [3:0]   burst_stream;           // stream of the burst in progress
  logic [3:0]   done_stream;
  logic         to_store;
  logic         to_queue;
  logic         to_flush;

  logic [1:0]   state;
  logic [1:0]   state_next;
  logic         running;
  logic [2:0]   flush_wait;
  logic         flush_done;
  logic         drained;

  logic [7:0]   wr_ptr;
  logic [7:0]   slots_used;
  logic [8:0]   slot_demand;
  logic [8:0]   unanswered;

  logic         queue_event;
  logic         flush_event;
  logic [3:0]   event_stream;

  logic [7:0]   outstanding [STREAMS];
  logic [7:0]   live [STREAMS];
  logic [7:0]   outstanding_total;
  logic [STREAMS-1:0] live_nonzero;

  logic [4:0]   cpl_word [128];
  logic [7:0]   cpl_rd_ptr;
  logic         cpl_pending;
  logic         cpl_pop;
  logic         cpl_valid;
  logic [3:0]   cpl_stream;
  logic         cpl_slverr;
  logic         deliver;

  logic         answer_phase;
  logic         answer;
  logic [3:0]   answer_stream;

  logic [4:0]   b_store [4];
  logic [2:0]   b_write;
  logic [2:0]   b_read;
  logic [2:0]   b_count;
  logic         b_push;
  logic [4:0]   b_entry;
  logic         b_available;

  assign keep_rst_n = rst_n || link_rst_n;

  // SYNCHRONISERS
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_en_sync
    sync_bit u_sync (
      .clk (clk),
      .d   (stream_en[s]),
      .q   (stream_en_sync[s])
    );
  end

  sync_bit u_link_up_sync (
    .clk (clk),
    .d   (link_up),
    .q   (link_up_sync)
  );

  for (genvar i = 0; i < 8; i++) begin : g_pointer_sync
    sync_bit u_free_sync (
      .clk (clk),
      .d   (q_free_ptr_gray[i]),
      .q   (free_gray_sync[i])
    );

    sync_bit u_cpl_sync (
      .clk (clk),
      .d   (cpl_wr_ptr_gray[i]),
      .q   (cpl_gray_sync[i])
    );
  end

  always_ff @(posedge clk) begin
    free_ptr   <= gray_to_binary(free_gray_sync);
    cpl_wr_ptr <= gray_to_binary(cpl_gray_sync);
  end

  // WAKE-UP DELAY
  // Ready rises three cycles after the reset ends, once the enable synchronisers have settled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 2'b00;
    end else begin
      wake <= {wake[0], 1'b1};
    end
  end

  // INPUT REGISTERS
  // A transfer is a registered valid together with the ready that the master saw at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_seen <= 1'b0;
      w_ready_seen  <= 1'b0;
    end else begin
      aw_ready_seen <= axi_awready;
      w_ready_seen  <= axi_wready;
    end
  end

  always_ff @(posedge clk) begin
    aw_valid_in <= axi_awvalid;
    w_valid_in  <= axi_wvalid;
    aw_id_in    <= axi_awid;
    aw_addr_in  <= axi_awaddr;
    aw_len_in   <= axi_awlen;
    aw_size_in  <= axi_awsize;
    aw_burst_in <= axi_awburst;
    aw_user_in  <= axi_awuser;
    w_in_entry  <= {axi_wuser, axi_wlast, axi_wstrb, axi_wdata};
  end

  assign aw_taken = aw_valid_in && aw_ready_seen;
  assign w_taken  = w_valid_in && w_ready_seen;

  assign aw_in_entry = {aw_addr_in[5:0] == 6'd0,
                        aw_burst_in == 2'b01,
                        aw_size_in == 3'd6,
                        aw_len_in == 8'd0,
                        aw_user_in,
                        aw_id_in,
                        aw_addr_in[51:6]};

  // AW SKID BUFFER
  // Two entries behind the input register cover the two cycles between ready and the transfer reaching logic.
  assign aw_head_valid = aw_count != 2'd0 || aw_taken;
  assign aw_head       = (aw_count != 2'd0) ? aw_store[aw_read] : aw_in_entry;
  assign aw_store_push = aw_taken && !(aw_count == 2'd0 && first_beat);
  assign aw_store_pop  = first_beat && aw_count != 2'd0;
  assign aw_count_next = aw_count + {1'b0, aw_store_push} - {1'b0, aw_store_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_count <= 2'd0;
      aw_read  <= 1'b0;
      aw_write <= 1'b0;
    end else begin
      aw_count <= aw_count_next;
      if (aw_store_push) begin
        aw_write <= !aw_write;
      end
      if (aw_store_pop) begin
        aw_read <= !aw_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_store_push) begin
      aw_store[aw_write] <= aw_in_entry;
    end
  end

  // W SKID BUFFER
  assign w_head_valid = w_count != 2'd0 || w_taken;
  assign w_head       = (w_count != 2'd0) ? w_store[w_read] : w_in_entry;
  assign w_store_push = w_taken && !(w_count == 2'd0 && (first_beat || next_beat));
  assign w_store_pop  = (first_beat || next_beat) && w_count != 2'd0;
  assign w_count_next = w_count + {1'b0, w_store_push} - {1'b0, w_store_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_count <= 2'd0;
      w_read  <= 1'b0;
      w_write <= 1'b0;
    end else begin
      w_count <= w_count_next;
      if (w_store_push) begin
        w_write <= !w_write;
      end
      if (w_store_pop) begin
        w_read <= !w_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_store_push) begin
      w_store[w_write] <= w_in_entry;
    end
  end

  // WRITE ASSEMBLY
  // Each AW takes the beats up to and including WLAST, and only the first beat is stored. The slot is
  // written with the first beat, but the write enters the queue with its last beat, so a burst cannot
  // be answered before WLAST.
  assign first_beat = rst_n && !in_burst && aw_head_valid && w_head_valid;
  assign next_beat  = in_burst && w_head_valid;
  assign last_beat  = (first_beat || next_beat) && w_head[576];
  assign to_store   = first_beat && running;
  assign to_queue   = last_beat && running;
  assign to_flush   = last_beat && !running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
    end else if (first_beat) begin
      in_burst <= !w_head[576];
    end else if (next_beat && w_head[576]) begin
      in_burst <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      burst_stream <= aw_head[49:46];
    end
  end

  assign done_stream = in_burst ? burst_stream : aw_head[49:46];

  // QUEUE WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_wr_en <= 1'b0;
    end else begin
      q_wr_en <= to_store;
    end
  end

  always_ff @(posedge clk) begin
    q_wr_addr         <= wr_ptr[6:0];
    q_wr_data         <= w_head[511:0];
    q_wr_cmd[127:64]  <= w_head[575:512];
    q_wr_cmd[57]      <= w_head[576];
    q_wr_cmd[56:53]   <= aw_head[54:51];
    q_wr_cmd[52]      <= !stream_en_sync[aw_head[49:46]];
    q_wr_cmd[51]      <= w_head[577];
    q_wr_cmd[50:0]    <= aw_head[50:0];
  end

  assign q_wr_cmd[63:58] = 6'd0;

  // The Gray pointer follows the binary one by a cycle, so it moves in the edge that writes the slot.
  always_ff @(posedge clk) begin
    if (!keep_rst_n) begin
      wr_ptr        <= 8'd0;
      q_wr_ptr_gray <= 8'd0;
    end else begin
      if (to_queue) begin
        wr_ptr <= wr_ptr + 8'd1;
      end
      q_wr_ptr_gray <= wr_ptr ^ (wr_ptr >> 1);
    end
  end

  // Writes completed while the link is down are answered with SLVERR and never queued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_event <= 1'b0;
      flush_event <= 1'b0;
    end else begin
      queue_event <= to_queue;
      flush_event <= to_flush;
    end
  end

  always_ff @(posedge clk) begin
    event_stream <= done_stream;
  end

  // PER-STREAM COUNTS
  // outstanding counts queued writes whose completion has not been read, live those since the last fabric reset.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic queued;
    logic flushed;
    logic completed;
    logic delivered;
    logic answered;

    assign queued    = queue_event && event_stream == 4'(s);
    assign flushed   = flush_event && event_stream == 4'(s);
    assign completed = cpl_valid && cpl_stream == 4'(s);
    assign delivered = deliver && cpl_stream == 4'(s);
    assign answered  = answer && answer_stream == 4'(s);

    always_ff @(posedge clk) begin
      if (!keep_rst_n || flush_done) begin
        outstanding[s] <= 8'd0;
      end else begin
        outstanding[s] <= outstanding[s] + {7'd0, queued} - {7'd0, completed};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[s] <= 8'd0;
      end else begin
        live[s] <= live[s] + {7'd0, queued || flushed} - {7'd0, delivered || answered};
      end
    end

    assign live_nonzero[s] = live[s] != 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!keep_rst_n || flush_done) begin
      outstanding_total <= 8'd0;
    end else begin
      outstanding_total <= outstanding_total + {7'd0, queue_event} - {7'd0, cpl_valid};
    end
  end

  // COMPLETION READ
  // The entry at the read pointer was written before the synchronised write pointer passed it.
  for (genvar i = 0; i < 128; i++) begin : g_cpl_word
    assign cpl_word[i] = cpl_entries[5*i +: 5];
  end

  assign b_count     = b_write - b_read;
  assign cpl_pending = cpl_wr_ptr != cpl_rd_ptr;
  assign cpl_pop     = rst_n && running && cpl_pending && ({1'b0, b_count} + {3'd0, cpl_valid}) <= 4'd3;

  always_ff @(posedge clk) begin
    if (!keep_rst_n) begin
      cpl_rd_ptr <= 8'd0;
      cpl_valid  <= 1'b0;
      cpl_stream <= 4'd0;
      cpl_slverr <= 1'b0;
    end else if (flush_done) begin
      cpl_rd_ptr <= cpl_wr_ptr;
      cpl_valid  <= 1'b0;
    end else begin
      cpl_valid <= cpl_pop;
      if (cpl_pop) begin
        cpl_rd_ptr <= cpl_rd_ptr + 8'd1;
        {cpl_slverr, cpl_stream} <= cpl_word[cpl_rd_ptr[6:0]];
      end
    end
  end

  // A completion of a write queued before the last fabric reset is dropped.
  assign deliver = cpl_valid && outstanding[cpl_stream] == live[cpl_stream];

  // FLUSH ANSWERS
  assign answer_phase = state == FLUSH && flush_wait == 3'd7 && !cpl_valid;
  assign answer       = answer_phase && live_nonzero[answer_stream] && b_count != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_stream <= 4'd0;
    end else if (answer_phase && !live_nonzero[answer_stream]) begin
      answer_stream <= answer_stream + 4'd1;
    end
  end

  // RESPONSE BUFFER
  assign b_push  = deliver || answer;
  assign b_entry = deliver ? {cpl_slverr, cpl_stream} : {1'b1, answer_stream};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_write <= 3'd0;
    end else if (b_push) begin
      b_write <= b_write + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_store[b_write[1:0]] <= b_entry;
    end
  end

  // B OUTPUT REGISTER
  // BREADY drives only the load enable of this register, which also advances b_read.
  assign b_available = b_write != b_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bid    <= 4'd0;
      axi_bresp  <= 2'b00;
      b_read     <= 3'd0;
    end else if (!axi_bvalid || axi_bready) begin
      axi_bvalid <= b_available;
      if (b_available) begin
        axi_bid   <= b_store[b_read[1:0]][3:0];
        axi_bresp <= {b_store[b_read[1:0]][4], 1'b0};
        b_read    <= b_read + 3'd1;
      end
    end
  end

  // LINK HANDSHAKE
  assign running = state == RUN;
  assign drained = aw_count == 2'd0 && !aw_taken && !in_burst;

  assign flush_done = state == FLUSH && flush_wait == 3'd7 && link_rst_n && drained && !cpl_valid
                      && !flush_event && !queue_event && live_nonzero == '0;

  always_comb begin
    if (!link_rst_n) begin
      state_next = FLUSH;
    end else if (flush_done) begin
      state_next = READY;
    end else if (state == READY && link_up_sync) begin
      state_next = RUN;
    end else if (running && !link_up_sync) begin
      state_next = FLUSH;
    end else begin
      state_next = state;
    end
  end

  always_ff @(posedge clk) begin
    if (!keep_rst_n) begin
      state      <= FLUSH;
      flush_wait <= 3'd0;
      fab_ready  <= 1'b0;
    end else begin
      state     <= state_next;
      fab_ready <= state_next != FLUSH;
      if (state != FLUSH) begin
        flush_wait <= 3'd0;
      end else if (flush_wait != 3'd7) begin
        flush_wait <= flush_wait + 3'd1;
      end
    end
  end

  // CHANNEL READY
  // Both limits count the transfer that the current ready may still take and the burst still taking beats.
  assign slots_used  = wr_ptr - free_ptr;
  assign slot_demand = {1'b0, slots_used} + {8'd0, aw_taken} + {7'd0, aw_count} + {8'd0, in_burst}
                       + {8'd0, axi_awready};
  assign unanswered  = {1'b0, outstanding_total} + {8'd0, aw_taken} + {7'd0, aw_count} + {8'd0, in_burst}
                       + {8'd0, queue_event} + {6'd0, b_count} + {8'd0, axi_bvalid} + {8'd0, axi_awready};

  assign aw_room = aw_count_next == 2'd0 || (aw_count_next == 2'd1 && !axi_awready);
  assign w_room  = w_count_next == 2'd0 || (w_count_next == 2'd1 && !axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin
      axi_awready <= wake[1] && running && aw_room && slot_demand < 9'd128 && unanswered < 9'd128;
      axi_wready  <= wake[1] && w_room;
    end
  end

endmodule
