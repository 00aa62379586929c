// Reset gate of one group of core ports: asserted as soon as the reset input
// falls, released three edges after the core reset synchronizer releases

module port_gate (
  input  logic clk,
  input  logic reset_n_in,
  input  logic released,
  input  logic test_mode,
  output logic open_out
);

  // Asynchronous clear on purpose, like the reset synchronizer whose output
  // this chain delays. The stages stay out of the scan chains, and the flow
  // finds them by the name sync_stage. The third stage rises at the same edge
  // as the core logic's reset falls, so the group opens for the logic's first
  // normal edge and never for an edge at which the logic takes its reset.
  logic [2:0] sync_stage;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      sync_stage <= 3'b000;
    end else begin
      sync_stage <= {sync_stage[1:0], released};
    end
  end

  // The tester drives the resets directly in test mode
  assign open_out = test_mode ? reset_n_in : sync_stage[2];

endmodule
