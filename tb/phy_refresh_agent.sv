// PHY side of the refresh handshake for one channel

module phy_refresh_agent
  import kauri_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ack,
  output logic request
);

  typedef enum int {REFRESH_IDLE, REFRESH_WAITING, REFRESH_HELD, REFRESH_RELEASED} refresh_state_t;

  // Limit on the wait for ack, to catch a handshake that never completes
  localparam int WAIT_LIMIT = 4000;

  refresh_state_t state = REFRESH_IDLE;
  longint         cycle = 0;
  longint         raised = -1;
  longint         lowered = -1;
  int unsigned    hold_left = 0;
  int unsigned    idle_left = 0;
  logic [31:0]    random_state = 32'h7f4a_7c15;
  logic           request_before = 1'b0;
  logic           in_reset = 1'b1;

  // Test knobs
  logic           periodic = 1'b0;
  logic           after_reset = 1'b0;
  int unsigned    ordered = 0;
  int unsigned    interval_low = 150;
  int unsigned    interval_spread = 300;
  int unsigned    hold_low = 4;
  int unsigned    hold_spread = 30;

  // Results
  int unsigned    refreshes = 0;
  longint         shortest_wait = -1;
  longint         longest_wait = -1;
  longint         last_wait = -1;

  task automatic fail(string message);
    $display("BENCH FAIL refresh agent, channel %0d, cycle %0d: %s", CHANNEL, cycle, message);
    $finish;
  endtask

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic void seed(logic [31:0] value);
    random_state = next_random(value ^ 32'h2f6b_c0e1 ^ 32'(CHANNEL));
  endfunction

  // The request has fallen and ack is low again
  function automatic logic quiet();
    return state == REFRESH_IDLE && !request;
  endfunction

  task automatic raise();
    request <= 1'b1;
    raised = cycle + 1;
    state  = REFRESH_WAITING;
  endtask

  initial begin
    request = 1'b0;
  end

  always @(posedge clk) begin
    logic [31:0] choice;
    cycle <= cycle + 1;
    if (!rst_n) begin
      request <= 1'b0;
      state = REFRESH_IDLE;
      in_reset = 1'b1;
      request_before = 1'b0;
      idle_left = interval_low;
    end else begin

      // Handshake rules that the block must keep
      if (ack && !request_before) begin
        fail("refresh_ack is high although refresh_request was low in the cycle before");
      end
      if (state == REFRESH_WAITING && ack && cycle - raised < 3) begin
        fail($sformatf("refresh_ack rose %0d cycles after the request, before the channel was in refresh",
                       cycle - raised));
      end
      if (state == REFRESH_HELD && !ack) begin
        fail("refresh_ack fell while refresh_request was still high");
      end
      if (state == REFRESH_RELEASED && cycle > lowered && ack) begin
        fail("refresh_ack is still high two cycles after refresh_request fell");
      end
      request_before = request;

      case (state)
        REFRESH_IDLE: begin
          if (in_reset && after_reset) begin
            raise();
          end else if (ordered != 0) begin
            ordered--;
            raise();
          end else if (periodic) begin
            if (idle_left == 0) begin
              raise();
            end else begin
              idle_left--;
            end
          end
        end

        // The request stays high until ack is seen
        REFRESH_WAITING: begin
          if (ack) begin
            last_wait = cycle - raised;
            if (shortest_wait < 0 || last_wait < shortest_wait) begin
              shortest_wait = last_wait;
            end
            if (last_wait > longest_wait) begin
              longest_wait = last_wait;
            end
            refreshes++;
            choice = draw();
            hold_left = hold_low + choice % (hold_spread + 1);
            state = REFRESH_HELD;
          end else if (cycle - raised > WAIT_LIMIT) begin
            fail($sformatf("no refresh_ack %0d cycles after refresh_request rose in cycle %0d", WAIT_LIMIT, raised));
          end
        end

        REFRESH_HELD: begin
          if (hold_left == 0) begin
            request <= 1'b0;
            lowered = cycle + 1;
            state = REFRESH_RELEASED;
          end else begin
            hold_left--;
          end
        end

        // A new request only after ack has fallen
        default: begin
          if (cycle > lowered && !ack) begin
            choice = draw();
            idle_left = interval_low + choice % (interval_spread + 1);
            state = REFRESH_IDLE;
          end
        end
      endcase
      in_reset = 1'b0;
    end
  end

endmodule
