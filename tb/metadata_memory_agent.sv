// Metadata memory behind the fill port

module metadata_memory_agent
  import kauri_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fill_req_valid,
  output logic        fill_req_ready,
  input  logic        fill_req_write,
  input  logic        fill_req_channel,
  input  logic [22:0] fill_req_addr,
  input  logic [2:0]  fill_req_tag,
  input  logic [63:0] fill_req_data,
  output logic        fill_rsp_valid,
  input  logic        fill_rsp_ready,
  output logic [2:0]  fill_rsp_tag,
  output logic [63:0] fill_rsp_data
);

  typedef struct {
    logic [2:0]  tag;
    logic [63:0] data;
    logic [23:0] line;
    longint      due;
  } response_t;

  logic [31:0] seed = 32'd1;
  logic [63:0] written [logic [23:0]];
  response_t   responses[$];
  logic [7:0]  tags_open = 8'd0;
  longint      cycle = 0;
  logic [31:0] random_state = 32'h2545_f491;

  // Test knobs
  int unsigned latency = 8;
  int unsigned latency_spread = 0;
  int unsigned ready_permille = 1000;
  logic        ready_low = 1'b0;

  // Set for an agent whose flops clear as rst_n falls, which a pulse that no
  // clock edge sees also resets. Clear, the agent resets at edges and can
  // still take a write-back at the first edge of a reset.
  logic        reset_at_fall = 1'b0;

  // A fill of this channel and line is held back, and every later response with it
  logic        hold_valid = 1'b0;
  logic [23:0] hold_line = '0;

  int unsigned fills = 0;
  int unsigned write_backs = 0;
  int unsigned answered = 0;

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic logic [63:0] word(logic channel, logic [22:0] line);
    if (written.exists({channel, line})) begin
      return written[{channel, line}];
    end
    return initial_word(seed, channel, line);
  endfunction

  function automatic int pending();
    return responses.size();
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL fill agent, cycle %0d: %s", cycle, message);
    $finish;
  endtask

  task automatic drive_idle();
    logic [31:0] noise;
    noise = draw();
    fill_rsp_valid <= 1'b0;
    fill_rsp_tag   <= noise[2:0];
    fill_rsp_data  <= {noise, draw()};
  endtask

  initial begin
    fill_req_ready = 1'b0;
    fill_rsp_valid = 1'b0;
    fill_rsp_tag   = '0;
    fill_rsp_data  = '0;
  end

  always @(negedge rst_n) begin
    if (reset_at_fall) begin
      responses.delete();
      tags_open = 8'd0;
      fill_req_ready <= 1'b0;
      fill_rsp_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    logic     request_taken;
    logic     response_taken;
    response_t response;
    cycle <= cycle + 1;
    request_taken  = fill_req_valid && fill_req_ready;
    response_taken = fill_rsp_valid && fill_rsp_ready;

    // The block's fill request port drops a few cycles after rst_n, so a
    // write-back can still be taken in reset, and it must not be lost
    if (!rst_n && request_taken && fill_req_write) begin
      written[{fill_req_channel, fill_req_addr}] = fill_req_data;
      write_backs++;
    end

    if (!rst_n) begin
      responses.delete();
      tags_open = 8'd0;
      fill_req_ready <= 1'b0;
      drive_idle();
    end else begin

      // Requests in port order
      if (request_taken) begin
        if (fill_req_write) begin
          written[{fill_req_channel, fill_req_addr}] = fill_req_data;
          write_backs++;
        end else begin
          if (tags_open[fill_req_tag]) begin
            fail($sformatf("fill request with tag %0d, which has a fill still unanswered", fill_req_tag));
          end
          tags_open[fill_req_tag] = 1'b1;
          response.tag  = fill_req_tag;
          response.data = word(fill_req_channel, fill_req_addr);
          response.line = {fill_req_channel, fill_req_addr};
          response.due  = cycle + longint'(latency);
          if (latency_spread != 0) begin
            response.due += longint'(draw() % (latency_spread + 1));
          end
          responses.push_back(response);
          fills++;
        end
      end

      // Responses in request order, each held until taken
      if (response_taken) begin
        answered++;
        tags_open[responses[0].tag] = 1'b0;
        void'(responses.pop_front());
      end
      if (fill_rsp_valid && !response_taken) begin
        fill_rsp_valid <= 1'b1;
      end else if (responses.size() != 0 && responses[0].due <= cycle
                   && !(hold_valid && responses[0].line == hold_line)) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_tag   <= responses[0].tag;
        fill_rsp_data  <= responses[0].data;
      end else begin
        drive_idle();
      end

      fill_req_ready <= !ready_low && ((draw() % 1000) < ready_permille);
    end
  end

endmodule
