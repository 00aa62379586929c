// Reset synchronizer, asserted at once and released on the second edge

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  // Asynchronous clear on purpose. These two stages and the port gates that
  // follow the core synchronizer are the only flops that see the raw reset,
  // and they stay out of the scan chains.
  logic [1:0] sync_stage;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // The tester drives the resets directly in test mode
  assign reset_n_out = test_mode ? reset_n_in : sync_stage[1];

endmodule
