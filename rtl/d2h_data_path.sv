// Line read from the data buffer and the D2H Data output register.
module d2h_data_path #(
  parameter  int TRACKERS   = 64,
  localparam int INDEX_BITS = $clog2(TRACKERS),
  localparam int ENTRIES    = 2**INDEX_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // BUFFER READ
  input  logic                   data_read,
  input  logic [6:0]             read_slot,
  output logic                   ram_rd_en,
  output logic [6:0]             ram_rd_addr,
  input  logic [511:0]           ram_rd_data,

  // MESSAGE
  input  logic                   send_valid,
  input  logic                   send_bogus,
  input  logic                   send_unexpected,
  input  logic [INDEX_BITS-1:0]  send_index,
  input  logic [11:0]            send_uqid,
  input  logic [TRACKERS*12-1:0] uqid_array,
  input  logic [TRACKERS-1:0]    poison_array,

  output logic                   d2h_data_valid,
  output logic [11:0]            d2h_data_uqid,
  output logic                   d2h_data_bogus,
  output logic                   d2h_data_poison,
  output logic [511:0]           d2h_data_data
);

  logic [ENTRIES*12-1:0] uqid_entries;
  logic [ENTRIES-1:0]    poison_entries;
  logic [11:0]           tracker_uqid;
  logic                  tracker_poison;

  // The slot comes from the release candidate's entry registers through a small mux. Only the enable waits for the
  // release decision.
  assign ram_rd_en   = data_read;
  assign ram_rd_addr = read_slot;

  // The index reaches past the last tracker, where the widened arrays read 0.
  assign uqid_entries   = (ENTRIES*12)'(uqid_array);
  assign poison_entries = ENTRIES'(poison_array);
  assign tracker_uqid   = uqid_entries[12*send_index +: 12];
  assign tracker_poison = poison_entries[send_index];

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2h_data_valid  <= 1'b0;
      d2h_data_bogus  <= 1'b0;
      d2h_data_poison <= 1'b0;
    end else begin
      d2h_data_valid <= send_valid;
      if (send_valid) begin
        d2h_data_bogus  <= send_bogus;
        d2h_data_poison <= !send_bogus && tracker_poison;
      end
    end
  end

  // The buffer output holds between reads, so the line register needs no enable.
  always_ff @(posedge clk) begin
    d2h_data_uqid <= send_unexpected ? send_uqid : tracker_uqid;
    d2h_data_data <= ram_rd_data;
  end

endmodule
