// H2D snoop intake, RspIHitI responses in snoop order and H2D Req credit return.
module snoop_unit #(
  parameter int COPIES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 h2d_req_valid,
  input  logic [45:0]          h2d_req_address,
  input  logic [11:0]          h2d_req_uqid,
  output logic                 h2d_req_crd,

  output logic                 snoop_valid,
  output logic [COPIES*46-1:0] snoop_address,
  output logic                 snoop_event,

  output logic                 d2h_rsp_valid,
  output logic [4:0]           d2h_rsp_opcode,
  output logic [11:0]          d2h_rsp_uqid,
  input  logic                 d2h_rsp_crd
);

  localparam logic [4:0] RSPIHITI = 5'b00100;

  logic [11:0] snoop_uqid;
  logic [11:0] queue [8];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  queued;
  logic        send;
  logic        credit_in;
  logic [7:0]  credits;
  logic [3:0]  owed;        // H2D Req credits still to return

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= h2d_req_valid;
    end
  end

  // The address is registered in several copies, each driving one group of tracker compares.
  always_ff @(posedge clk) begin
    snoop_address <= {COPIES{h2d_req_address}};
    snoop_uqid    <= h2d_req_uqid;
  end

  assign snoop_event = snoop_valid;

  // RESPONSE QUEUE
  // The host holds at most eight credits, so eight entries never overflow.
  always_ff @(posedge clk) begin
    if (snoop_valid) begin
      queue[write_ptr] <= snoop_uqid;
    end
  end

  assign send = queued != '0 && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      queued    <= '0;
    end else begin
      write_ptr <= write_ptr + 3'(snoop_valid);
      read_ptr  <= read_ptr + 3'(send);
      queued    <= queued + 4'(snoop_valid) - 4'(send);
    end
  end

  // D2H RSP CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= d2h_rsp_crd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(credit_in) - 8'(send);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2h_rsp_valid  <= 1'b0;
      d2h_rsp_opcode <= '0;
    end else begin
      d2h_rsp_valid  <= send;
      d2h_rsp_opcode <= send ? RSPIHITI : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      d2h_rsp_uqid <= queue[read_ptr];
    end
  end

  // H2D REQ CREDIT RETURN
  // Eight credits go back after reset, one per cycle, then one for every response sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= 4'd8;
      h2d_req_crd <= 1'b0;
    end else begin
      owed        <= owed - 4'(owed != '0) + 4'(send);
      h2d_req_crd <= owed != '0;
    end
  end

endmodule
