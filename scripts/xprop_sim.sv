// Four-state run of the kauri_sched RTL: no control output may be X or Z after reset

`timescale 1ns / 1ps

module xprop_sim;

  // Ports, input ties and the output checks, written by xprop_sim.py from the RTL's port list
  `include "xprop_ports.svh"

  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 300;
  localparam int WAIT_LIMIT = 1000;
  localparam logic [63:0] FILL_WORD = 64'h2222_2222_2222_2222;

  bit core_checked = 0;
  bit apb_checked = 0;
  int unknown_count = 0;
  int stall_count = 0;
  int command_count = 0;
  int completion_count = 0;
  string reset_x = "";

  // Clocks
  // pclk starts off the core's grid, because the two domains are asynchronous.
  always #0.625 clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  // Output checks
  task automatic unknown(input string name, input string value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("XPROP unknown %s = %s at %0.3f ns", name, value, $realtime);
  endtask

  always @(negedge clk)
    if (core_checked)
      check_core_outputs();

  always @(negedge pclk)
    if (apb_checked)
      check_apb_outputs();

  // Activity seen at the ports
  always @(negedge clk) begin
    if (phy0_cmd_valid === 1'b1)
      command_count++;
    if (phy1_cmd_valid === 1'b1)
      command_count++;
    if (l2_cpl0_valid === 1'b1)
      completion_count++;
    if (l2_cpl1_valid === 1'b1)
      completion_count++;
  end

  // Fill agent
  // Every fill request is answered in order with FILL_WORD. A response seen
  // with fill_rsp_ready at one falling edge has been taken by the next.
  logic [2:0] fill_tags [0:15];
  int fill_head = 0;
  int fill_tail = 0;
  bit fill_taken = 0;

  always @(negedge clk) begin
    if (fill_taken) begin
      fill_rsp_valid = 1'b0;
      fill_rsp_tag = '0;
      fill_rsp_data = '0;
      fill_head++;
    end

    if (fill_req_valid === 1'b1 && fill_req_ready === 1'b1 && fill_req_write === 1'b0) begin
      fill_tags[fill_tail % 16] = fill_req_tag;
      fill_tail++;
    end

    if (!fill_rsp_valid && fill_head != fill_tail) begin
      fill_rsp_valid = 1'b1;
      fill_rsp_tag = fill_tags[fill_head % 16];
      fill_rsp_data = FILL_WORD;
    end
    fill_taken = fill_rsp_valid && fill_rsp_ready === 1'b1;
  end

  // APB transfer
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;

    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      $display("XPROP stall apb_pready at %0.3f ns", $realtime);
      stall_count++;
    end

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // L2 request
  // ready is registered, so a request offered at a falling edge with ready
  // high is taken at the next rising edge.
  task automatic l2_request(input int channel, input logic write, input logic [33:0] address,
                            input logic [9:0] id, input logic [2:0] bursts);
    int waited = 0;
    @(negedge clk);
    if (channel == 0) begin
      l2_req0_valid = 1'b1;
      l2_req0_write = write;
      l2_req0_addr = address;
      l2_req0_id = id;
      l2_req0_bursts = bursts;
    end else begin
      l2_req1_valid = 1'b1;
      l2_req1_write = write;
      l2_req1_addr = address;
      l2_req1_id = id;
      l2_req1_bursts = bursts;
    end

    while ((channel == 0 ? l2_req0_ready : l2_req1_ready) !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      $display("XPROP stall l2_req%0d_ready at %0.3f ns", channel, $realtime);
      stall_count++;
    end

    @(negedge clk);
    if (channel == 0) begin
      l2_req0_valid = 1'b0;
      l2_req0_write = 1'b0;
      l2_req0_addr = '0;
      l2_req0_id = '0;
      l2_req0_bursts = '0;
    end else begin
      l2_req1_valid = 1'b0;
      l2_req1_write = 1'b0;
      l2_req1_addr = '0;
      l2_req1_id = '0;
      l2_req1_bursts = '0;
    end
  endtask

  // A write, a cleared write and reads of both lines, then a read that misses
  task automatic l2_traffic(input int channel);
    logic [33:0] base;
    base = 34'h0_1234_0000 + channel * 34'h0_0010_0000;
    l2_request(channel, 1'b1, base, 10'd1, 3'd2);
    l2_request(channel, 1'b1, base + 34'h80, 10'd2, 3'd0);
    l2_request(channel, 1'b0, base, 10'd3, 3'd0);
    l2_request(channel, 1'b0, base + 34'h80, 10'd4, 3'd0);
    l2_request(channel, 1'b0, base + 34'h2_0000, 10'd5, 3'd0);
    l2_request(channel, 1'b0, base + 34'h2_0080, 10'd6, 3'd0);
  endtask

  // Sequence
  // With +reset_x=rst_n or +reset_x=presetn that reset input is left X.
  initial begin
    tie_inputs();
    clk = 1'b0;
    pclk = 1'b0;
    fill_req_ready = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    void'($value$plusargs("reset_x=%s", reset_x));
    if (reset_x == "rst_n")
      rst_n = 1'bx;
    if (reset_x == "presetn")
      presetn = 1'bx;
    if (reset_x != "")
      $display("XPROP %s is left X", reset_x);

    fork
      begin
        repeat (40) @(negedge clk);
        if (reset_x != "rst_n")
          rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk);
        core_checked = 1;
      end
      begin
        repeat (6) @(negedge pclk);
        if (reset_x != "presetn")
          presetn = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge pclk);
        apb_checked = 1;
      end
    join
    $display("XPROP both resets released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(negedge clk);

    fork
      begin
        apb_access(1'b0, 12'h004, '0);
        apb_access(1'b1, 12'h000, 32'h0000_0003);
        apb_access(1'b0, 12'h000, '0);
        apb_access(1'b0, 12'h0F0, '0);
      end
      l2_traffic(0);
      l2_traffic(1);
    join

    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("XPROP %0d PHY commands and %0d completions seen", command_count, completion_count);
    if (unknown_count == 0 && stall_count == 0)
      $display("XPROP PASS no unknown control output after reset");
    else
      $display("XPROP FAIL %0d unknown control output samples, %0d stalled handshakes",
               unknown_count, stall_count);
    $finish;
  end

endmodule
