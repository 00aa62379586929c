// Handshake, reset and idle-field rules at the block's ports

module port_rule_checker
  import kauri_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cold_reset,
  input  logic        pclk,
  input  logic        presetn,
  input  params_t     params,
  input  logic [1:0]  enable_settling,

  input  logic [1:0]  req_valid,
  input  logic [1:0]  req_ready,
  input  logic [33:0] req_addr [2],
  input  logic [1:0]  cpl_valid,
  input  logic [9:0]  cpl_id [2],
  input  logic [2:0]  cpl_bursts [2],

  input  logic        fill_req_valid,
  input  logic        fill_req_write,
  input  logic        fill_req_channel,
  input  logic [22:0] fill_req_addr,
  input  logic [2:0]  fill_req_tag,
  input  logic [63:0] fill_req_data,
  input  logic        fill_rsp_ready,

  input  logic [1:0]  cmd_valid,
  input  logic [1:0]  cmd_type [2],
  input  logic [3:0]  cmd_bank [2],
  input  logic [13:0] cmd_addr [2],
  input  logic [1:0]  cmd_last,
  input  logic [9:0]  cmd_id [2],
  input  logic [1:0]  blocked,
  input  logic [1:0]  refresh_ack,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Ready must rise this many cycles after the later release of the two
  // resets. Only a cold reset walks the tag rows.
  localparam int READY_LIMIT = 64;
  localparam int COLD_READY_LIMIT = 300;

  longint cycle = 0;
  longint core_release = -1;
  logic   cold = 1'b0;
  logic   [1:0] ready_seen = 2'b00;
  logic   [1:0] command_history [2];
  logic   [1:0] blocked_before = 2'b00;
  int     apb_edges_in_reset = 0;
  int     core_edges_in_reset = 0;

  task automatic fail(string message);
    $display("BENCH FAIL port rules, cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // Every handshake output of the core domain, as a word of flags. The fill
  // request port follows the core logic's reset, which comes a few edges
  // after the synchronizer's, so it is checked apart.
  function automatic logic [5:0] core_handshakes();
    return {req_ready, cpl_valid, fill_rsp_ready, |cmd_valid};
  endfunction

  task automatic check_core_quiet(string when);
    if (core_handshakes() !== 6'd0) begin
      fail($sformatf("%s: l2 ready %b, l2_cpl valid %b, fill_rsp_ready %b, cmd_valid %b",
                     when, req_ready, cpl_valid, fill_rsp_ready, cmd_valid));
    end
  endtask

  initial begin
    command_history[0] = 2'b00;
    command_history[1] = 2'b00;
  end

  // Handshakes drop as the reset input falls, before any clock edge
  always @(negedge rst_n) begin
    #1ps;
    if (!rst_n) begin
      check_core_quiet("just after rst_n fell");
    end
  end

  always @(negedge presetn) begin
    #1ps;
    if (!presetn && pready !== 1'b0) begin
      fail("apb_pready is still high just after presetn fell");
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (cycle > 4) begin
        check_core_quiet("while rst_n is low");
      end
      core_edges_in_reset++;
      if (core_edges_in_reset > 3 && refresh_ack !== 2'b00) begin
        fail($sformatf("refresh_ack %b while rst_n has been low for %0d edges", refresh_ack, core_edges_in_reset));
      end
      if (cycle > 4 && core_edges_in_reset > 3 && fill_req_valid !== 1'b0) begin
        fail($sformatf("fill_req_valid is high while rst_n has been low for %0d edges", core_edges_in_reset));
      end
      core_release = -1;
      cold = cold || cold_reset;
      ready_seen = 2'b00;
      command_history[0] = 2'b00;
      command_history[1] = 2'b00;
      blocked_before = 2'b00;
    end else begin
      cold = cold || cold_reset;
      if (core_release < 0 && presetn) begin
        core_release = cycle;
      end
      core_edges_in_reset = 0;

      // The crossbar sends channel-local addresses, so bits 33:29 are zero
      for (int channel = 0; channel < 2; channel++) begin
        if (req_valid[channel] === 1'b1 && req_ready[channel] === 1'b1 && req_addr[channel][33:29] !== 5'd0) begin
          fail($sformatf("l2_req%0d took address %h, whose bits 33:29 are %b and must be zero", channel,
                         req_addr[channel], req_addr[channel][33:29]));
        end
      end

      // Ready within its limit after the reset ends
      for (int channel = 0; channel < 2; channel++) begin
        if (req_ready[channel] === 1'b1) begin
          ready_seen[channel] = 1'b1;
        end
        if (!ready_seen[channel] && params.enable[channel] && !enable_settling[channel] && core_release >= 0
            && cycle - core_release >= (cold ? COLD_READY_LIMIT : READY_LIMIT)) begin
          fail($sformatf("l2_req%0d_ready has not risen %0d cycles after the %s reset ended", channel,
                         cold ? COLD_READY_LIMIT : READY_LIMIT, cold ? "cold" : "core"));
        end
        if (ready_seen != 2'b00) begin
          cold = 1'b0;
        end
        if (!params.enable[channel] && !enable_settling[channel] && req_ready[channel] !== 1'b0) begin
          fail($sformatf("l2_req%0d_ready is high while channel %0d is disabled", channel, channel));
        end
      end

      // Fields of a port are zero while its valid is low
      for (int channel = 0; channel < 2; channel++) begin
        if (cpl_valid[channel] !== 1'b1 && {cpl_id[channel], cpl_bursts[channel]} !== '0) begin
          fail($sformatf("l2_cpl%0d fields are not zero while valid is low", channel));
        end
        if (cpl_valid[channel] === 1'b1 && cpl_bursts[channel] > 3'd4) begin
          fail($sformatf("l2_cpl%0d_bursts is %0d", channel, cpl_bursts[channel]));
        end
        if (cmd_valid[channel] !== 1'b1
            && {cmd_type[channel], cmd_bank[channel], cmd_addr[channel], cmd_last[channel]} !== '0) begin
          fail($sformatf("phy%0d command fields are not zero while cmd_valid is low", channel));
        end
        if (cmd_valid[channel] === 1'b1) begin
          case (cmd_type[channel])
            CMD_ACT: begin
              if (cmd_last[channel] !== 1'b0) begin
                fail($sformatf("phy%0d ACT with cmd_last", channel));
              end
            end
            CMD_PRE: begin
              if (cmd_addr[channel] !== '0 || cmd_last[channel] !== 1'b0) begin
                fail($sformatf("phy%0d PRE with address %h or cmd_last", channel, cmd_addr[channel]));
              end
            end
            default: begin
              if (cmd_addr[channel][13:6] !== '0) begin
                fail($sformatf("phy%0d column command with address %h", channel, cmd_addr[channel]));
              end
            end
          endcase
        end
        if (command_history[channel][1] !== 1'b1 && cmd_id[channel] !== '0) begin
          fail($sformatf("phy%0d_cmd_id is %0d with no command two cycles earlier", channel, cmd_id[channel]));
        end
        command_history[channel] = {command_history[channel][0], cmd_valid[channel] === 1'b1};

        // A blocked cycle issues nothing
        if (blocked_before[channel] && cmd_valid[channel] !== 1'b0) begin
          fail($sformatf("phy%0d command after a cycle with phy%0d_blocked high", channel, channel));
        end
      end
      blocked_before = blocked;

      if (fill_req_valid !== 1'b1
          && {fill_req_write, fill_req_channel, fill_req_addr, fill_req_tag, fill_req_data} !== '0) begin
        fail("fill_req fields are not zero while valid is low");
      end
      if (fill_req_valid === 1'b1 && fill_req_write === 1'b1 && fill_req_tag !== '0) begin
        fail($sformatf("write-back with tag %0d", fill_req_tag));
      end
      if (fill_req_valid === 1'b1 && fill_req_write === 1'b0 && fill_req_data !== '0) begin
        fail("fill request with nonzero data");
      end
    end
  end

  // APB side
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_edges_in_reset++;
      if (apb_edges_in_reset > 1 && pready !== 1'b0) begin
        fail("apb_pready is high while presetn is low");
      end
    end else begin
      apb_edges_in_reset = 0;
    end
    if (presetn && !(psel && !pwrite) && prdata !== '0) begin
      fail($sformatf("apb_prdata is %h outside a read", prdata));
    end
    if (presetn && !(psel && penable) && pslverr !== 1'b0) begin
      fail("apb_pslverr is high outside an access phase");
    end
  end

endmodule
