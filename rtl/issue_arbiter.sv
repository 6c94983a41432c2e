// Round-robin pick of one ready tracker per cycle for D2H Req, with the last credit kept for stream heads.
module issue_arbiter #(
  parameter  int TRACKERS   = 64,
  localparam int INDEX_BITS = $clog2(TRACKERS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [TRACKERS-1:0]    ready,
  input  logic                   new_valid,
  input  logic [TRACKERS-1:0]    new_select,
  input  logic [TRACKERS-1:0]    head,
  input  logic [TRACKERS*46-1:0] address_array,
  input  logic [TRACKERS-1:0]    opcode_array,
  output logic [TRACKERS-1:0]    issue_select,

  output logic                   d2h_req_valid,
  output logic [4:0]             d2h_req_opcode,
  output logic [11:0]            d2h_req_cqid,
  output logic [45:0]            d2h_req_address,
  input  logic                   d2h_req_crd
);

  localparam logic [4:0] ITOMWR = 5'b00110;
  localparam logic [4:0] WRCUR  = 5'b00111;

  logic                  credit_in;
  logic [7:0]            credits;        // returned less sent, before this cycle's request
  logic                  credits_many;   // two or more
  logic                  credits_some;   // one or more
  logic [TRACKERS-1:0]   candidates;
  logic [TRACKERS-1:0]   above_last;     // round-robin mask
  logic [TRACKERS-1:0]   masked;
  logic [TRACKERS-1:0]   pool;
  logic [TRACKERS-1:0]   pool_below;
  logic [TRACKERS-1:0]   pick;
  logic                  issue_valid;
  logic                  new_pick;
  logic [TRACKERS-1:0]   field_select;
  logic [TRACKERS-1:0]   select_below;
  logic [45:0]           address_mux;
  logic                  opcode_mux;
  logic [INDEX_BITS-1:0] select_index;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= d2h_req_crd;
    end
  end

  // The counter takes the registered pick, and a pick still in flight is held back from what may be spent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(credit_in) - 8'(issue_valid);
    end
  end

  assign credits_some = issue_valid ? |credits[7:1] : |credits;
  assign credits_many = issue_valid ? |credits[7:2] || &credits[1:0] : |credits[7:1];

  // PICK
  // With a single credit left only a stream head may go, so a head is never starved by younger requests of its stream.
  // The head flags ignore a release still pending in the trackers, which can hold a new head back by one cycle.
  assign candidates = ready & ~issue_select & (credits_many ? {TRACKERS{1'b1}} : head) & {TRACKERS{credits_some}};
  assign masked     = candidates & above_last;
  assign pool       = |masked ? masked : candidates;

  always_comb begin
    pool_below = pool << 1;
    for (int step = 1; step < TRACKERS; step = step * 2) begin
      pool_below = pool_below | (pool_below << step);
    end
    pick = pool & ~pool_below;
  end

  // A tracker in its allocation cycle is picked only when no older one is ready, and only while two credits are
  // left, since it has no head flag yet.
  assign new_pick = new_valid && credits_many && !(|candidates);

  // A second copy of the pick drives only the field mux, which has a load on every address bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_select <= '0;
      field_select <= '0;
      issue_valid  <= 1'b0;
    end else begin
      issue_select <= new_pick ? new_select : pick;
      field_select <= new_pick ? new_select : pick;
      issue_valid  <= |candidates || new_pick;
    end
  end

  // The mask follows the registered pick, one cycle late, which keeps the prefix off the pick path.
  always_comb begin
    select_below = issue_select << 1;
    for (int step = 1; step < TRACKERS; step = step * 2) begin
      select_below = select_below | (select_below << step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (issue_valid) begin
      above_last <= select_below;
    end
  end

  // REQUEST FIELDS
  always_comb begin
    address_mux  = '0;
    opcode_mux   = 1'b0;
    select_index = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      address_mux  = address_mux | (field_select[t] ? address_array[46*t +: 46] : '0);
      opcode_mux   = opcode_mux | (field_select[t] && opcode_array[t]);
      select_index = select_index | (field_select[t] ? INDEX_BITS'(t) : '0);
    end
  end

  // OUTPUT REGISTER
  // The fields load in every cycle, and the one-hot mux gives zeros when nothing was picked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2h_req_valid  <= 1'b0;
      d2h_req_opcode <= '0;
    end else begin
      d2h_req_valid  <= issue_valid;
      d2h_req_opcode <= !issue_valid ? 5'd0 : opcode_mux ? WRCUR : ITOMWR;
    end
  end

  always_ff @(posedge clk) begin
    d2h_req_cqid    <= 12'(select_index);
    d2h_req_address <= address_mux;
  end

endmodule
