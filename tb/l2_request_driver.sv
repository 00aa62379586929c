// L2 request port driver for one channel

module l2_request_driver
  import kauri_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  output logic        valid,
  output logic        write,
  output logic [33:0] addr,
  output logic [9:0]  id,
  output logic [2:0]  bursts
);

  request_t    pending[$];
  logic [9:0]  next_id = 10'd0;
  logic [31:0] random_state = 32'h1234_5678;
  int unsigned gap_permille = 0;
  int unsigned accepted = 0;

  // Set to make the next request carry address bits 33:29, which the port
  // rules forbid
  logic [4:0]  stray_high_bits = 5'd0;

  task automatic push(request_t request);
    pending.push_back(request);
  endtask

  function automatic int depth();
    return pending.size();
  endfunction

  function automatic void seed(logic [31:0] value);
    random_state = next_random(value ^ 32'h0bad_cafe);
  endfunction

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // Idle fields carry noise, because the block must ignore them
  task automatic drive_idle();
    logic [31:0] noise;
    noise = draw();
    valid  <= 1'b0;
    write  <= noise[0];
    bursts <= noise[3:1];
    id     <= noise[13:4];
    addr   <= {noise[31:14], noise[15:0] ^ noise[31:16]};
  endtask

  initial begin
    valid  = 1'b0;
    write  = 1'b0;
    addr   = '0;
    id     = '0;
    bursts = '0;
  end

  // L2 drops its requests as rst_n falls, also for a pulse that no clock edge sees
  always @(negedge rst_n) begin
    pending.delete();
    valid <= 1'b0;
  end

  always @(posedge clk) begin
    logic taken;
    taken = valid && ready;
    if (!rst_n) begin
      pending.delete();
      drive_idle();
    end else begin
      if (taken) begin
        void'(pending.pop_front());
        accepted++;
        next_id <= next_id + 10'd1;
      end

      // A request, once offered, stays until it is taken
      if (valid && !taken) begin
        valid <= 1'b1;
      end else if (pending.size() != 0 && (draw() % 1000) >= gap_permille) begin
        valid  <= 1'b1;
        write  <= pending[0].write;
        addr   <= pending[0].addr | {stray_high_bits, 29'd0};
        stray_high_bits = 5'd0;
        bursts <= pending[0].write ? pending[0].bursts : 3'(draw());
        id     <= taken ? next_id + 10'd1 : next_id;
      end else begin
        drive_idle();
      end
    end
  end

endmodule
