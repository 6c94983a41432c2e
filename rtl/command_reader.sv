// Link side of the write queue, with the link handshake, command reads, legality and the free pointer.
module command_reader #(
  parameter  int STREAMS     = 16,
  parameter  int COPIES      = 4,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // CROSSING
  input  logic [7:0]             q_wr_ptr_gray,
  input  logic                   fab_ready,
  output logic                   link_up,
  output logic [7:0]             q_free_ptr_gray,

  // COMMAND BUFFER READ
  output logic                   cmd_rd_en,
  output logic [6:0]             cmd_rd_addr,
  input  logic [127:0]           cmd_rd_data,

  // SLOTS READ AT RELEASE
  input  logic                   done_valid,
  input  logic [6:0]             done_slot,

  // ALLOCATION
  input  logic                   alloc_ready,
  output logic                   cmd_valid,
  output logic [COPIES*46-1:0]   cmd_address,
  output logic [STREAM_BITS-1:0] cmd_stream,
  output logic                   cmd_opcode,
  output logic                   cmd_poison,
  output logic                   cmd_legal,
  output logic [6:0]             cmd_slot
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    WAIT_HIGH,
    SETTLE,
    UP
  } handshake_t;

  handshake_t   handshake;
  logic [7:0]   wr_ptr_sync;
  logic [7:0]   wr_ptr;
  logic         fab_ready_sync;
  logic         load;
  logic [7:0]   rd_ptr;
  logic [7:0]   free_ptr;
  logic [7:0]   free_ptr_next;
  logic [127:0] done;
  logic         walk;
  logic         ram_pending;   // read data waits at the buffer output
  logic [6:0]   ram_slot;
  logic         capture;
  logic         take;
  logic         read;
  logic         legal;

  // SYNCHRONISERS
  for (genvar b = 0; b < 8; b++) begin : g_wr_ptr_sync
    sync_bit u_sync (
      .clk (clk),
      .d   (q_wr_ptr_gray[b]),
      .q   (wr_ptr_sync[b])
    );
  end

  sync_bit u_fab_ready_sync (
    .clk (clk),
    .d   (fab_ready),
    .q   (fab_ready_sync)
  );

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      wr_ptr[b] <= ^(wr_ptr_sync >> b);
    end
  end

  // LINK HANDSHAKE
  // After a link reset the fabric must first drop and then raise its ready level. Every write still queued is then
  // skipped, because the host has forgotten the link's earlier requests.
  assign load = handshake == WAIT_HIGH && fab_ready_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake <= WAIT_LOW;
      link_up   <= 1'b0;
    end else begin
      case (handshake)
        WAIT_LOW: begin
          if (!fab_ready_sync) begin
            handshake <= WAIT_HIGH;
          end
        end
        WAIT_HIGH: begin
          if (fab_ready_sync) begin
            handshake <= SETTLE;
          end
        end
        SETTLE: begin
          handshake <= UP;
          link_up   <= 1'b1;
        end
        default: begin
          handshake <= UP;
        end
      endcase
    end
  end

  // COMMAND READ
  // The buffer output holds while no read is issued, so a command that cannot move on waits there.
  assign take    = cmd_valid && alloc_ready;
  assign capture = ram_pending && (!cmd_valid || take);
  assign read    = link_up && rd_ptr != wr_ptr && (!ram_pending || capture);

  assign cmd_rd_en   = read;
  assign cmd_rd_addr = rd_ptr[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr      <= '0;
      ram_pending <= 1'b0;
      cmd_valid   <= 1'b0;
    end else if (load) begin
      rd_ptr      <= wr_ptr;
      ram_pending <= 1'b0;
      cmd_valid   <= 1'b0;
    end else begin
      rd_ptr      <= rd_ptr + 8'(read);
      ram_pending <= read || (ram_pending && !capture);
      cmd_valid   <= capture || (cmd_valid && !take);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      ram_slot <= rd_ptr[6:0];
    end
  end

  // LEGALITY
  // A legal write is one 64-byte beat with every strobe set, INCR, size 6, aligned, WLAST on the beat, and its stream
  // enabled.
  assign legal = !cmd_rd_data[52] && (&cmd_rd_data[57:53]) && (&cmd_rd_data[127:64]);

  // The address is held in several copies, each driving one group of same-line compares.
  always_ff @(posedge clk) begin
    if (capture) begin
      cmd_address <= {COPIES{cmd_rd_data[45:0]}};
      cmd_stream  <= cmd_rd_data[49:46];
      cmd_opcode  <= cmd_rd_data[50];
      cmd_poison  <= cmd_rd_data[51];
      cmd_legal   <= legal;
      cmd_slot    <= ram_slot;
    end
  end

  // FREE POINTER
  // The pointer steps over one read slot per cycle, so its Gray code changes one bit at a time.
  assign walk          = link_up && done[free_ptr[6:0]];
  assign free_ptr_next = free_ptr + 8'(walk);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else if (load) begin
      done <= '0;
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (done_valid && done_slot == 7'(s)) begin
          done[s] <= 1'b1;
        end else if (walk && free_ptr[6:0] == 7'(s)) begin
          done[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ptr        <= '0;
      q_free_ptr_gray <= '0;
    end else if (load) begin
      free_ptr        <= wr_ptr;
      q_free_ptr_gray <= wr_ptr ^ (wr_ptr >> 1);
    end else begin
      free_ptr        <= free_ptr_next;
      q_free_ptr_gray <= free_ptr_next ^ (free_ptr_next >> 1);
    end
  end

endmodule
