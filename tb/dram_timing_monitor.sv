// GDDR6 device rules on one channel's PHY command port

module dram_timing_monitor
  import kauri_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  params_t     params,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_type,
  input  logic [3:0]  cmd_bank,
  input  logic        blocked,
  input  logic        refresh_request,
  input  logic        refresh_ack
);

  typedef enum int {
    RULE_RCD, RULE_RP, RULE_RAS, RULE_RTP, RULE_WR, RULE_RRD_S, RULE_RRD_L,
    RULE_FAW, RULE_CCD_S, RULE_CCD_L, RULE_RTW, RULE_WTR, RULE_COUNT
  } rule_t;

  typedef enum logic [1:0] {BANK_UNKNOWN, BANK_CLOSED, BANK_OPEN} bank_state_t;

  localparam string RULE_NAME[RULE_COUNT] = '{
    "t_rcd", "t_rp", "t_ras", "t_rtp", "t_wr", "t_rrd_s", "t_rrd_l",
    "t_faw", "t_ccd_s", "t_ccd_l", "t_rtw", "t_wtr"
  };

  // Earliest cycle allowed by each timer, and the command that set it
  typedef struct {
    longint earliest;
    longint source;
  } bound_t;

  longint      cycle = 0;
  bank_state_t bank_state [16];
  bound_t      activate [16];
  bound_t      column [16];
  bound_t      precharge_ras [16];
  bound_t      precharge_rtp [16];
  bound_t      precharge_wr [16];
  bound_t      column_long [4];
  bound_t      activate_long [4];
  bound_t      column_short;
  bound_t      activate_short;
  bound_t      read_to_write;
  bound_t      write_to_read;
  bound_t      window [4];

  // Commands issued exactly at a rule's bound, to show the rule was reached
  int unsigned at_bound [RULE_COUNT];
  int unsigned commands [4];

  // Refresh: the request in the last three cycles, newest in bit 0, and the
  // banks whose first command after a refresh is still to come
  logic [2:0]  request_history = 3'b000;
  logic        blocked_before = 1'b0;
  logic        expected_ack = 1'b0;
  logic [15:0] refreshed = '0;
  int unsigned refresh_precharges = 0;

  task automatic fail(string message);
    $display("BENCH FAIL timing monitor, channel %0d, cycle %0d: %s", CHANNEL, cycle, message);
    $finish;
  endtask

  task automatic check(rule_t rule, bound_t bound, string command);
    if (cycle < bound.earliest) begin
      fail($sformatf("%s %0d cycles after the command of cycle %0d, %s allows it from cycle %0d",
                     command, cycle - bound.source, bound.source, RULE_NAME[rule], bound.earliest));
    end
    if (cycle == bound.earliest && bound.source >= 0) begin
      at_bound[rule]++;
    end
  endtask

  function automatic bound_t raised(bound_t bound, logic [5:0] value);
    bound_t result;
    result = bound;
    if (cycle + longint'(value) > bound.earliest) begin
      result.earliest = cycle + longint'(value);
      result.source   = cycle;
    end
    return result;
  endfunction

  function automatic void restart();
    bound_t held;
    held.earliest = cycle + 63;
    held.source   = -1;
    for (int bank = 0; bank < 16; bank++) begin
      bank_state[bank]    = BANK_UNKNOWN;
      activate[bank]      = held;
      column[bank]        = held;
      precharge_ras[bank] = held;
      precharge_rtp[bank] = held;
      precharge_wr[bank]  = held;
    end
    for (int group = 0; group < 4; group++) begin
      column_long[group]   = held;
      activate_long[group] = held;
      window[group]        = held;
    end
    column_short   = held;
    activate_short = held;
    read_to_write  = held;
    write_to_read  = held;
  endfunction

  // Earliest cycle at which a PRE to the bank may be on the port
  function automatic longint precharge_allowed(int bank);
    longint earliest;
    earliest = precharge_ras[bank].earliest;
    if (precharge_rtp[bank].earliest > earliest) earliest = precharge_rtp[bank].earliest;
    if (precharge_wr[bank].earliest > earliest) earliest = precharge_wr[bank].earliest;
    return earliest;
  endfunction

  // Every bank closed, with t_rp over by the next cycle
  function automatic logic banks_settled_next();
    for (int bank = 0; bank < 16; bank++) begin
      if (bank_state[bank] != BANK_CLOSED || cycle + 1 < activate[bank].earliest) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A command on the port in this cycle was picked in the cycle before. The
  // channel was in refresh then when the request was high two cycles earlier.
  task automatic check_refresh();
    logic  in_refresh;
    string name;
    in_refresh = request_history[2];
    if (refresh_ack !== expected_ack) begin
      fail($sformatf("refresh_ack is %b, the refresh handshake gives %b", refresh_ack, expected_ack));
    end
    if (refresh_ack && cmd_valid) begin
      fail($sformatf("%s to bank %0d while refresh_ack is high", cmd_type == CMD_ACT ? "ACT" :
                     cmd_type == CMD_PRE ? "PRE" : cmd_type == CMD_RD ? "RD" : "WR", cmd_bank));
    end
    if (in_refresh && cmd_valid && cmd_type != CMD_PRE) begin
      fail($sformatf("command type %0d to bank %0d picked while the channel was in refresh", cmd_type, cmd_bank));
    end

    // Refresh PREs go to the lowest bank that may take one, one a cycle
    if (in_refresh && cmd_valid && cmd_type == CMD_PRE) begin
      refresh_precharges++;
      for (int bank = 0; bank < int'(cmd_bank); bank++) begin
        if (bank_state[bank] != BANK_CLOSED && cycle >= precharge_allowed(bank)) begin
          fail($sformatf("refresh PRE to bank %0d while bank %0d could also be precharged", cmd_bank, bank));
        end
      end
    end

    // Banks left unknown by a reset are given 7 more cycles here, because
    // their timers start when the core logic leaves reset, five edges after
    // rst_n rises and so a few cycles after this monitor's
    if (in_refresh && !cmd_valid && !blocked_before) begin
      for (int bank = 0; bank < 16; bank++) begin
        if ((bank_state[bank] == BANK_OPEN && cycle >= precharge_allowed(bank))
            || (bank_state[bank] == BANK_UNKNOWN && cycle >= precharge_allowed(bank) + 7)) begin
          fail($sformatf("no refresh PRE although bank %0d is %s and its precharge timer is clear", bank,
                         bank_state[bank] == BANK_OPEN ? "open" : "unknown"));
        end
      end
    end

    // After a refresh every bank starts closed
    if (cmd_valid && refreshed[cmd_bank] && cmd_type != CMD_ACT) begin
      fail($sformatf("command type %0d to bank %0d as its first command after a refresh", cmd_type, cmd_bank));
    end
    if (refresh_ack) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (bank_state[bank] != BANK_CLOSED || cycle < activate[bank].earliest) begin
          fail($sformatf("refresh_ack while bank %0d is %s", bank, bank_state[bank] != BANK_CLOSED ? "not closed"
                         : $sformatf("precharged only %0d cycles ago", cycle - activate[bank].source)));
        end
      end
      refreshed = '1;
    end
    if (cmd_valid && cmd_type == CMD_ACT) begin
      refreshed[cmd_bank] = 1'b0;
    end
  endtask

  function automatic void report();
    string line;
    line = $sformatf("channel %0d commands ACT %0d PRE %0d RD %0d WR %0d, at bound:",
                     CHANNEL, commands[0], commands[1], commands[2], commands[3]);
    for (int rule = 0; rule < RULE_COUNT; rule++) begin
      line = {line, $sformatf(" %s %0d", RULE_NAME[rule], at_bound[rule])};
    end
    $display("%s", line);
  endfunction

  initial begin
    restart();
    for (int rule = 0; rule < RULE_COUNT; rule++) begin
      at_bound[rule] = 0;
    end
    for (int kind = 0; kind < 4; kind++) begin
      commands[kind] = 0;
    end
  end

  always @(posedge clk) begin
    int bank;
    int group;
    int slot;
    cycle <= cycle + 1;
    bank  = int'(cmd_bank);
    group = int'(cmd_bank[3:2]);
    if (!rst_n) begin
      restart();
      request_history = 3'b000;
      blocked_before = 1'b0;
      expected_ack = 1'b0;
      refreshed = '0;
    end else begin
      check_refresh();
    end
    if (rst_n && cmd_valid) begin
      commands[cmd_type]++;
      case (cmd_type)

        // Activate
        CMD_ACT: begin
          if (bank_state[bank] != BANK_CLOSED) begin
            fail($sformatf("ACT to bank %0d, which is %s", bank,
                           bank_state[bank] == BANK_OPEN ? "open" : "not precharged since reset"));
          end
          check(RULE_RP, activate[bank], $sformatf("ACT to bank %0d", bank));
          check(RULE_RRD_L, activate_long[group], $sformatf("ACT to bank %0d", bank));
          check(RULE_RRD_S, activate_short, $sformatf("ACT to bank %0d", bank));
          slot = 0;
          for (int index = 1; index < 4; index++) begin
            if (window[index].earliest < window[slot].earliest) begin
              slot = index;
            end
          end
          check(RULE_FAW, window[slot], $sformatf("fifth ACT (bank %0d) in the four-activate window", bank));
          window[slot].earliest = cycle + longint'(params.t_faw);
          window[slot].source   = cycle;
          bank_state[bank] = BANK_OPEN;
          column[bank] = raised(column[bank], params.t_rcd);
          precharge_ras[bank] = raised(precharge_ras[bank], params.t_ras);
          activate_long[group] = raised(activate_long[group], params.t_rrd_l);
          activate_short = raised(activate_short, params.t_rrd_s);
        end

        // Precharge
        CMD_PRE: begin
          if (bank_state[bank] == BANK_CLOSED) begin
            fail($sformatf("PRE to bank %0d, which is already closed", bank));
          end
          check(RULE_RAS, precharge_ras[bank], $sformatf("PRE to bank %0d", bank));
          check(RULE_RTP, precharge_rtp[bank], $sformatf("PRE to bank %0d", bank));
          check(RULE_WR, precharge_wr[bank], $sformatf("PRE to bank %0d", bank));
          bank_state[bank] = BANK_CLOSED;
          activate[bank] = raised(activate[bank], params.t_rp);
        end

        // Column commands
        default: begin
          string name;
          name = $sformatf("%s to bank %0d", cmd_type == CMD_RD ? "RD" : "WR", bank);
          if (bank_state[bank] != BANK_OPEN) begin
            fail($sformatf("%s, which is not open", name));
          end
          check(RULE_RCD, column[bank], name);
          check(RULE_CCD_L, column_long[group], name);
          check(RULE_CCD_S, column_short, name);
          if (cmd_type == CMD_RD) begin
            check(RULE_WTR, write_to_read, name);
            read_to_write = raised(read_to_write, params.t_rtw);
            precharge_rtp[bank] = raised(precharge_rtp[bank], params.t_rtp);
          end else begin
            check(RULE_RTW, read_to_write, name);
            write_to_read = raised(write_to_read, params.t_wtr);
            precharge_wr[bank] = raised(precharge_wr[bank], params.t_wr);
          end
          column_long[group] = raised(column_long[group], params.t_ccd_l);
          column_short = raised(column_short, params.t_ccd_s);
        end
      endcase
    end

    // The ack of the next cycle, from the request and the banks as this
    // cycle's command leaves them
    if (rst_n) begin
      expected_ack = refresh_request && request_history[1] && banks_settled_next();
      request_history = {request_history[1:0], refresh_request};
      blocked_before = blocked;
    end
  end

endmodule
