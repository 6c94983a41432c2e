// Link-side event counters and the held snapshot that the register ring reads.
module event_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ev_line_sent,
  input  logic         ev_error_write,
  input  logic [1:0]   ev_go_err,
  input  logic         ev_snoop,
  input  logic         ev_replay,
  input  logic [1:0]   ev_unexpected,
  input  logic         link_up,
  input  logic [7:0]   trackers_in_use,
  input  logic         snap_req,
  output logic         snap_ack,
  output logic [223:0] snap_data
);

  logic        line_sent_q;
  logic        error_write_q;
  logic [1:0]  go_err_q;
  logic        snoop_q;
  logic        replay_q;
  logic [1:0]  unexpected_q;
  logic        link_up_q;
  logic [7:0]  trackers_in_use_q;

  logic [31:0] lines_sent;
  logic [31:0] error_writes;
  logic [31:0] go_errors;
  logic [31:0] snoops;
  logic [31:0] snoop_replays;
  logic [31:0] unexpected_rsp;
  logic [31:0] status;

  logic        snap_req_sync;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_sent_q       <= 1'b0;
      error_write_q     <= 1'b0;
      go_err_q          <= 2'd0;
      snoop_q           <= 1'b0;
      replay_q          <= 1'b0;
      unexpected_q      <= 2'd0;
      link_up_q         <= 1'b0;
      trackers_in_use_q <= 8'd0;
    end else begin
      line_sent_q       <= ev_line_sent;
      error_write_q     <= ev_error_write;
      go_err_q          <= ev_go_err;
      snoop_q           <= ev_snoop;
      replay_q          <= ev_replay;
      unexpected_q      <= ev_unexpected;
      link_up_q         <= link_up;
      trackers_in_use_q <= trackers_in_use;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_sent     <= 32'd0;
      error_writes   <= 32'd0;
      go_errors      <= 32'd0;
      snoops         <= 32'd0;
      snoop_replays  <= 32'd0;
      unexpected_rsp <= 32'd0;
    end else begin
      lines_sent     <= lines_sent + {31'd0, line_sent_q};
      error_writes   <= error_writes + {31'd0, error_write_q};
      go_errors      <= go_errors + {30'd0, go_err_q};
      snoops         <= snoops + {31'd0, snoop_q};
      snoop_replays  <= snoop_replays + {31'd0, replay_q};
      unexpected_rsp <= unexpected_rsp + {30'd0, unexpected_q};
    end
  end

  assign status = {16'd0, trackers_in_use_q, 7'd0, link_up_q};

  // SNAPSHOT HANDSHAKE
  sync_bit u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // The data is held from the edge that flips snap_ack until the ring asks again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack  <= 1'b0;
      snap_data <= 224'd0;
    end else if (snap_req_sync != snap_ack) begin
      snap_ack  <= snap_req_sync;
      snap_data <= {unexpected_rsp, snoop_replays, snoops, go_errors, error_writes, lines_sent, status};
    end
  end

endmodule
