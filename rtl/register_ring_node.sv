// Register ring node with stream enables, status and link-side counters.
module register_ring_node #(
  parameter int TRACKERS = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [3:0]   ring_in_hop,
  input  logic [5:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [3:0]   ring_out_hop,
  output logic [5:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  output logic [15:0]  stream_en,
  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [223:0] snap_data
);

  localparam logic [31:0] BLOCK_ID = {16'hDC01, 8'h00, 8'(TRACKERS)};

  localparam logic [5:0] ADDR_ID             = 6'h00;
  localparam logic [5:0] ADDR_STREAM_EN      = 6'h01;
  localparam logic [5:0] ADDR_STATUS         = 6'h02;
  localparam logic [5:0] ADDR_LINES_SENT     = 6'h03;
  localparam logic [5:0] ADDR_ERROR_WRITES   = 6'h04;
  localparam logic [5:0] ADDR_GO_ERR         = 6'h05;
  localparam logic [5:0] ADDR_SNOOPS         = 6'h06;
  localparam logic [5:0] ADDR_SNOOP_REPLAYS  = 6'h07;
  localparam logic [5:0] ADDR_UNEXPECTED_RSP = 6'h08;

  logic         in_valid;
  logic         in_write;
  logic [3:0]   in_hop;
  logic [5:0]   in_addr;
  logic [31:0]  in_data;

  logic         here;
  logic [31:0]  read_value;

  logic         snap_ack_sync;
  logic [223:0] snapshot;                  // STATUS and the six counters, low word first

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_write <= ring_in_write;
    in_hop   <= ring_in_hop;
    in_addr  <= ring_in_addr;
    in_data  <= ring_in_data;
  end

  assign here = in_valid && in_hop == 4'd0;

  // STREAM ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_en <= 16'hFFFF;
    end else if (here && in_write && in_addr == ADDR_STREAM_EN) begin
      stream_en <= in_data[15:0];
    end
  end

  // READ MUX
  always_comb begin
    case (in_addr)
      ADDR_ID:             read_value = BLOCK_ID;
      ADDR_STREAM_EN:      read_value = {16'd0, stream_en};
      ADDR_STATUS:         read_value = snapshot[31:0];
      ADDR_LINES_SENT:     read_value = snapshot[63:32];
      ADDR_ERROR_WRITES:   read_value = snapshot[95:64];
      ADDR_GO_ERR:         read_value = snapshot[127:96];
      ADDR_SNOOPS:         read_value = snapshot[159:128];
      ADDR_SNOOP_REPLAYS:  read_value = snapshot[191:160];
      ADDR_UNEXPECTED_RSP: read_value = snapshot[223:192];
      default:             read_value = 32'd0;
    endcase
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_write <= in_write;
    ring_out_hop   <= in_hop - 4'd1;
    ring_out_addr  <= in_addr;
    if (here && !in_write) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= in_data;
    end
  end

  // COUNTER SNAPSHOT
  sync_bit u_snap_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  // snap_data is held on the link side from the edge that flips snap_ack until snap_req flips again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
      snapshot <= 224'd0;
    end else if (snap_ack_sync == snap_req) begin
      snap_req <= !snap_req;
      snapshot <= snap_data;
    end
  end

endmodule
