// Command pick, PHY command register and refresh handshake of one channel. The pick takes the oldest
// entry that may issue a column command, else the oldest that may issue an activate or a precharge,
// from registered ready flags and the age matrix. During a refresh the queue's flags are held low and
// the pick precharges the lowest bank that is still open. The late blocked input only gates the
// issue, and the command register loads the issue in every cycle, so a blocked cycle leaves an empty
// slot.

module command_select #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                                    clk,
  input  logic                                    reset,

  // registered eligibility and age
  input  logic [QUEUE_DEPTH-1:0]                  entry_access_ready,
  input  logic [QUEUE_DEPTH-1:0]                  entry_other_ready,
  input  logic [QUEUE_DEPTH-1:0]                  entry_activate_ready,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older,

  // pick
  output logic [QUEUE_DEPTH-1:0]                  access_grant,
  output logic [QUEUE_DEPTH-1:0]                  other_grant,
  output logic                                    grant_access,
  output logic                                    issue,
  input  logic                                    grant_write,
  input  logic [3:0]                              grant_bank,
  input  logic [13:0]                             grant_row,
  input  logic [5:0]                              grant_column,
  input  logic                                    grant_last,
  input  logic                                    payload_valid,
  input  logic [9:0]                              payload_id,

  // PHY port
  input  logic                                    blocked,
  output logic                                    cmd_valid,
  output logic [1:0]                              cmd_type,
  output logic [3:0]                              cmd_bank,
  output logic [13:0]                             cmd_addr,
  output logic [9:0]                              cmd_id,
  output logic                                    cmd_last,

  // refresh
  input  logic                                    refresh_request,
  output logic                                    refresh_ack,
  output logic                                    refresh_hold,
  input  logic [15:0]                             refresh_ready,
  input  logic                                    all_precharged,
  output logic [15:0]                             refresh_select
);

  // Oldest ready entry of each class. Both winners leave the unit, so that the bank decode of each
  // class runs in parallel with the class choice.
  logic other_any;
  logic grant_activate;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : oldest
    assign access_grant[entry] = entry_access_ready[entry] & ~|(entry_access_ready & entry_older[entry]);
    assign other_grant[entry]  = entry_other_ready[entry] & ~|(entry_other_ready & entry_older[entry]);
  end

  // Column commands go first
  assign grant_access   = |entry_access_ready;
  assign other_any      = |entry_other_ready;
  assign grant_activate = |(other_grant & entry_activate_ready);

  // Refresh request, registered at the port because it arrives late in the cycle. The channel is in
  // refresh while the request was high two cycles back, and the first stage already holds the queue's
  // flags for the next cycle.
  logic refresh_seen;
  logic refresh_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_seen   <= 1'b0;
      refresh_active <= 1'b0;
    end else begin
      refresh_seen   <= refresh_request;
      refresh_active <= refresh_seen;
    end
  end

  assign refresh_hold = refresh_seen;

  // Refresh precharge to the lowest ready bank
  logic       refresh_any;
  logic [3:0] refresh_bank;

  assign refresh_any    = |refresh_ready;
  assign refresh_select = refresh_ready & ~(refresh_ready - 16'd1);

  always_comb begin
    refresh_bank = 4'd0;
    for (int bank = 0; bank < 16; bank++) begin
      refresh_bank = refresh_bank | (refresh_select[bank] ? 4'(bank) : 4'd0);
    end
  end

  // The acknowledge takes the raw request, so that it falls in the cycle after the request does
  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_ack <= 1'b0;
    end else begin
      refresh_ack <= refresh_request & refresh_active & all_precharged;
    end
  end

  // Issue
  assign issue = (grant_access | other_any | refresh_any) & ~blocked;

  // Command fields of the pick. A refresh precharge has no grant, so it falls through to PRE.
  logic [1:0]  pick_type;
  logic [13:0] pick_addr;

  always_comb begin
    if (grant_access) begin
      pick_type = grant_write ? kauri_pkg::CMD_WR : kauri_pkg::CMD_RD;
      pick_addr = {8'd0, grant_column};
    end else if (grant_activate) begin
      pick_type = kauri_pkg::CMD_ACT;
      pick_addr = grant_row;
    end else begin
      pick_type = kauri_pkg::CMD_PRE;
      pick_addr = 14'd0;
    end
  end

  // PHY command register
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      cmd_type  <= 2'd0;
      cmd_bank  <= 4'd0;
      cmd_addr  <= 14'd0;
      cmd_last  <= 1'b0;
      cmd_id    <= 10'd0;
    end else begin
      cmd_valid <= issue;
      cmd_type  <= issue ? pick_type : 2'd0;
      cmd_bank  <= issue ? grant_bank | refresh_bank : 4'd0;
      cmd_addr  <= issue ? pick_addr : 14'd0;
      cmd_last  <= issue & grant_access & grant_last;
      cmd_id    <= payload_valid ? payload_id : 10'd0;
    end
  end

endmodule
