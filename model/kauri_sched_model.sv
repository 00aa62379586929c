// Cycle-exact reference model of kauri_sched for the testbench to compare against.
// Each clock edge runs a whole cycle: pick and issue, completions, the metadata
// pipeline from M3 back to M1, then the fill port and the intake. Decisions read
// the state as the cycle began, and updates go into next copies committed at the end.

module kauri_sched_model #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               cold_reset,
  input  logic               port_reset,
  input  logic               start,
  input  kauri_pkg::params_t params,

  input  logic               l2_req0_valid,
  output logic               l2_req0_ready,
  input  logic               l2_req0_write,
  input  logic [33:0]        l2_req0_addr,
  input  logic [9:0]         l2_req0_id,
  input  logic [2:0]         l2_req0_bursts,

  input  logic               l2_req1_valid,
  output logic               l2_req1_ready,
  input  logic               l2_req1_write,
  input  logic [33:0]        l2_req1_addr,
  input  logic [9:0]         l2_req1_id,
  input  logic [2:0]         l2_req1_bursts,

  output logic               l2_cpl0_valid,
  output logic [9:0]         l2_cpl0_id,
  output logic [2:0]         l2_cpl0_bursts,

  output logic               l2_cpl1_valid,
  output logic [9:0]         l2_cpl1_id,
  output logic [2:0]         l2_cpl1_bursts,

  output logic               fill_req_valid,
  input  logic               fill_req_ready,
  output logic               fill_req_write,
  output logic               fill_req_channel,
  output logic [22:0]        fill_req_addr,
  output logic [2:0]         fill_req_tag,
  output logic [63:0]        fill_req_data,

  input  logic               fill_rsp_valid,
  output logic               fill_rsp_ready,
  input  logic [2:0]         fill_rsp_tag,
  input  logic [63:0]        fill_rsp_data,

  output logic               phy0_cmd_valid,
  output logic [1:0]         phy0_cmd_type,
  output logic [3:0]         phy0_cmd_bank,
  output logic [13:0]        phy0_cmd_addr,
  output logic [9:0]         phy0_cmd_id,
  output logic               phy0_cmd_last,
  input  logic               phy0_blocked,
  input  logic               phy0_refresh_request,
  output logic               phy0_refresh_ack,

  output logic               phy1_cmd_valid,
  output logic [1:0]         phy1_cmd_type,
  output logic [3:0]         phy1_cmd_bank,
  output logic [13:0]        phy1_cmd_addr,
  output logic [9:0]         phy1_cmd_id,
  output logic               phy1_cmd_last,
  input  logic               phy1_blocked,
  input  logic               phy1_refresh_request,
  output logic               phy1_refresh_ack
);

  import kauri_pkg::*;

  localparam logic [1:0] BANK_UNKNOWN = 2'd0;
  localparam logic [1:0] BANK_CLOSED  = 2'd1;
  localparam logic [1:0] BANK_OPEN    = 2'd2;

  localparam logic [1:0] MISS_FILL   = 2'd0;
  localparam logic [1:0] MISS_JOIN   = 2'd1;
  localparam logic [1:0] MISS_REPLAY = 2'd2;

  localparam logic [5:0] TIMER_MAX = 6'd63;

  localparam int MISS_ENTRIES    = 8;
  localparam int CLEARED_ENTRIES = 4;

  // Types

  typedef struct packed {
    logic        write;
    logic [33:0] addr;
    logic [9:0]  id;
    logic [2:0]  bursts;
  } request_t;

  typedef struct packed {
    logic       valid;
    logic       replay;
    logic [2:0] entry;
    request_t   request;
  } lookup_t;

  typedef struct packed {
    lookup_t          lookup;
    logic             install;
    logic [3:0][15:0] tags;
    logic [3:0][63:0] words;
  } read_stage_t;

  typedef struct packed {
    lookup_t     lookup;
    logic        hit;
    logic [1:0]  way;
    logic [63:0] word;
  } compare_stage_t;

  typedef struct packed {
    logic        valid;
    logic        dirty;
    logic [7:0]  set;
    logic [1:0]  way;
    logic [63:0] word;
  } combine_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [3:0]  bank;
    logic [13:0] row;
    logic [3:0]  column;
    logic [1:0]  next_burst;
    logic [1:0]  last_burst;
    logic        row_hit;
    logic [7:0]  predecessor;
    logic        predecessor_valid;
    logic [63:0] age;
    logic [9:0]  id;
    logic [2:0]  bursts;
  } queue_entry_t;

  typedef struct packed {
    logic [1:0]  state;
    logic [13:0] row;
    logic [5:0]  activate;
    logic [5:0]  column;
    logic [5:0]  precharge;
    logic [7:0]  starve;
  } bank_t;

  typedef struct packed {
    logic [5:0]      ccd_short;
    logic [5:0]      rrd_short;
    logic [5:0]      read_to_write;
    logic [5:0]      write_to_read;
    logic [3:0][5:0] ccd_long;
    logic [3:0][5:0] rrd_long;
    logic [3:0][5:0] faw;
  } channel_timers_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  bank;
    logic [13:0] row;
  } activate_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [3:0]  bank;
    logic [13:0] addr;
    logic        last;
  } command_t;

  typedef struct packed {
    logic       valid;
    logic       complete;
    logic [9:0] id;
    logic [2:0] bursts;
  } issued_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] id;
    logic [2:0] bursts;
  } completion_t;

  typedef struct packed {
    logic        valid;
    logic        channel;
    logic [1:0]  state;
    logic        sent;
    logic        in_flight;
    logic [63:0] age;
    request_t    request;
  } miss_entry_t;

  typedef struct packed {
    logic        valid;
    logic [63:0] data;
    logic        channel;
    logic [22:0] line;
    logic [1:0]  phase;
    logic [1:0]  victim;
  } install_t;

  typedef struct packed {
    logic        valid;
    logic        channel;
    logic [22:0] line;
    logic [63:0] word;
  } writeback_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        channel;
    logic [22:0] addr;
    logic [2:0]  tag;
    logic [63:0] data;
  } fill_request_t;

  typedef struct packed {
    logic        valid;
    logic        tag;
    logic [7:0]  set;
    logic [1:0]  way;
    logic [15:0] tag_value;
    logic [63:0] data;
  } macro_write_t;

  // State as the cycle began

  request_t        intake          [2][2];
  int              intake_count    [2];
  read_stage_t     read_stage      [2];
  compare_stage_t  compare_stage   [2];
  combine_t        combine         [2];
  queue_entry_t    queue           [2][QUEUE_DEPTH];
  logic [63:0]     queue_age       [2];
  bank_t           banks           [2][16];
  channel_timers_t timers          [2];
  activate_t       last_activate   [2];
  logic [9:0]      cleared_ids     [2][CLEARED_ENTRIES];
  int              cleared_count   [2];
  issued_t         issued_first    [2];
  issued_t         issued_second   [2];
  command_t        command         [2];
  logic [9:0]      command_id      [2];
  completion_t     completion      [2];
  logic [2:0]      plru            [2][256];
  logic [3:0]      dirty           [2][256];
  miss_entry_t     miss            [MISS_ENTRIES];
  install_t        install;
  writeback_t      writeback;
  fill_request_t   fill_out;
  logic [62:0]     cycle;
  logic [7:0]      oldest_count    [2];
  logic            overdue         [2];
  int              overdue_entry   [2];
  logic [1:0]      refresh_history [2];
  logic            refresh_ack     [2];

  // Next state

  request_t        intake_next        [2][2];
  int              intake_count_next  [2];
  read_stage_t     read_stage_next    [2];
  compare_stage_t  compare_stage_next [2];
  combine_t        combine_next       [2];
  queue_entry_t    queue_next         [2][QUEUE_DEPTH];
  logic [63:0]     queue_age_next     [2];
  bank_t           banks_next         [2][16];
  channel_timers_t timers_next        [2];
  activate_t       last_activate_next [2];
  logic [9:0]      cleared_ids_next   [2][CLEARED_ENTRIES];
  int              cleared_count_next [2];
  issued_t         issued_first_next  [2];
  issued_t         issued_second_next [2];
  command_t        command_next       [2];
  logic [9:0]      command_id_next    [2];
  completion_t     completion_next    [2];
  logic [2:0]      plru_next          [2][256];
  logic [3:0]      dirty_next         [2][256];
  miss_entry_t     miss_next          [MISS_ENTRIES];
  install_t        install_next;
  writeback_t      writeback_next;
  fill_request_t   fill_out_next;
  logic [7:0]      oldest_count_next  [2];
  logic            overdue_next       [2];
  int              overdue_entry_next [2];
  logic            refresh_ack_next   [2];

  // Metadata macros, written after all reads of the cycle
  logic [15:0]     tag_macro  [2][256][4];
  logic [63:0]     data_macro [2][256][4];
  macro_write_t    macro_write[2];

  // Decisions passed between the steps of one cycle
  logic            pick_valid      [2];
  logic            pick_refresh    [2];
  logic [3:0]      refresh_bank    [2];
  int              pick_index      [2];
  logic [1:0]      pick_kind       [2];
  logic [15:0]     bank_waiting    [2];
  logic            forced_write    [2];
  logic            combine_written [2];

  // Inputs by channel
  logic            request_valid [2];
  request_t        request_in    [2];
  logic            blocked       [2];
  logic            refresh_request [2];

  // The ports are closed from the fall of rst_n until the edge at which the
  // logic leaves its reset, and the logic sees no valid on them meanwhile
  logic            quiet;

  assign quiet = reset || port_reset;

  assign request_valid[0] = l2_req0_valid;
  assign request_valid[1] = l2_req1_valid;
  assign request_in[0]    = '{write: l2_req0_write, addr: l2_req0_addr, id: l2_req0_id, bursts: l2_req0_bursts};
  assign request_in[1]    = '{write: l2_req1_write, addr: l2_req1_addr, id: l2_req1_id, bursts: l2_req1_bursts};
  assign blocked[0]       = phy0_blocked;
  assign blocked[1]       = phy1_blocked;
  assign refresh_request[0] = phy0_refresh_request;
  assign refresh_request[1] = phy1_refresh_request;

  // Helpers

  function automatic logic [5:0] count_down(logic [5:0] value);
    return (value == 6'd0) ? 6'd0 : value - 6'd1;
  endfunction

  function automatic logic [5:0] load_value(logic [5:0] cycles);
    return (cycles == 6'd0) ? 6'd0 : cycles - 6'd1;
  endfunction

  function automatic logic [5:0] larger(logic [5:0] first, logic [5:0] second);
    return (first > second) ? first : second;
  endfunction

  function automatic logic [3:0] entry_of(logic [63:0] word, logic [3:0] index);
    return word[4 * index +: 4];
  endfunction

  function automatic logic [63:0] with_entry(logic [63:0] word, logic [3:0] index, logic [3:0] value);
    logic [63:0] result;
    result = word;
    result[4 * index +: 4] = value;
    return result;
  endfunction

  // Entry values 5 to 15 read as four bursts
  function automatic logic [2:0] burst_count(logic [3:0] value);
    return (value > 4'd4) ? 3'd4 : value[2:0];
  endfunction

  function automatic logic [7:0] set_of(logic [33:0] addr);
    return addr[18:11];
  endfunction

  function automatic logic [22:0] line_of(logic [33:0] addr);
    return addr[33:11];
  endfunction

  // Tree bit 0 picks the pair, bit 1 the way in 0-1, bit 2 the way in 2-3
  function automatic logic [1:0] plru_victim(logic [2:0] tree);
    if (!tree[0])
      return tree[1] ? 2'd1 : 2'd0;
    return tree[2] ? 2'd3 : 2'd2;
  endfunction

  function automatic logic [2:0] plru_touch(logic [2:0] tree, logic [1:0] way);
    logic [2:0] result;
    result = tree;
    result[0] = ~way[1];
    if (way[1])
      result[2] = ~way[0];
    else
      result[1] = ~way[0];
    return result;
  endfunction

  function automatic int lookups_in_flight(int channel);
    return int'(read_stage[channel].lookup.valid) + int'(compare_stage[channel].lookup.valid);
  endfunction

  function automatic logic credits_free(int channel, logic new_request);
    int queue_used;
    int miss_used;
    queue_used = 0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue_used += int'(queue[channel][i].valid);
    if (queue_used + lookups_in_flight(channel) >= QUEUE_DEPTH)
      return 1'b0;
    if (cleared_count[channel] + lookups_in_flight(channel) >= CLEARED_ENTRIES)
      return 1'b0;
    if (!new_request)
      return 1'b1;
    miss_used = 0;
    for (int i = 0; i < MISS_ENTRIES; i++)
      miss_used += int'(miss[i].valid);
    for (int c = 0; c < 2; c++) begin
      miss_used += int'(read_stage[c].lookup.valid && !read_stage[c].lookup.replay);
      miss_used += int'(compare_stage[c].lookup.valid && !compare_stage[c].lookup.replay);
    end
    return miss_used <= MISS_ENTRIES - 1 - channel;
  endfunction

  function automatic logic set_interlocked(int channel, logic [7:0] set);
    return install.valid && install.channel == 1'(channel) && install.line[7:0] == set;
  endfunction

  // Pick

  task automatic pick_command(int channel);
    logic [15:0] row_hit_in_bank;
    logic [15:0] row_miss_in_bank;
    logic [15:0] starving;
    logic        faw_free;
    logic        column_found;
    logic        other_found;
    int          column_index;
    int          other_index;
    logic [1:0]  other_kind;
    logic [1:0]  group;
    bank_t       bank;

    row_hit_in_bank  = '0;
    row_miss_in_bank = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue[channel][i].valid) begin
        if (queue[channel][i].row_hit)
          row_hit_in_bank[queue[channel][i].bank] = 1'b1;
        else
          row_miss_in_bank[queue[channel][i].bank] = 1'b1;
      end
    end

    for (int b = 0; b < 16; b++) begin
      bank_waiting[channel][b] = banks[channel][b].state == BANK_OPEN && row_miss_in_bank[b];
      starving[b] = bank_waiting[channel][b] && banks[channel][b].starve >= params.age_limit;
    end

    // A refresh PRE takes the place of every queue command
    pick_refresh[channel] = 1'b0;
    refresh_bank[channel] = 4'd0;
    if (refresh_history[channel][1]) begin
      pick_valid[channel] = 1'b0;
      pick_index[channel] = 0;
      pick_kind[channel]  = CMD_PRE;
      for (int b = 15; b >= 0; b--) begin
        if (banks[channel][b].state != BANK_CLOSED && banks[channel][b].precharge == 6'd0) begin
          pick_valid[channel]   = 1'b1;
          pick_refresh[channel] = 1'b1;
          refresh_bank[channel] = 4'(b);
        end
      end
      return;
    end

    faw_free = 1'b0;
    for (int s = 0; s < 4; s++)
      if (timers[channel].faw[s] == 6'd0)
        faw_free = 1'b1;

    column_found = 1'b0;
    other_found  = 1'b0;
    column_index = 0;
    other_index  = 0;
    other_kind   = CMD_ACT;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_entry_t entry;
      entry = queue[channel][i];
      if (!entry.valid || entry.predecessor_valid)
        continue;
      if (overdue[channel] && i != overdue_entry[channel])
        continue;
      bank  = banks[channel][entry.bank];
      group = entry.bank[3:2];

      if (entry.row_hit) begin
        if (bank.column == 6'd0
            && timers[channel].ccd_long[group] == 6'd0
            && timers[channel].ccd_short == 6'd0
            && (entry.write ? timers[channel].read_to_write == 6'd0 : timers[channel].write_to_read == 6'd0)
            && (overdue[channel] || !starving[entry.bank])) begin
          if (!column_found || entry.age < queue[channel][column_index].age) begin
            column_found = 1'b1;
            column_index = i;
          end
        end
      end else if (bank.state == BANK_CLOSED) begin
        if (bank.activate == 6'd0
            && timers[channel].rrd_long[group] == 6'd0
            && timers[channel].rrd_short == 6'd0
            && faw_free) begin
          if (!other_found || entry.age < queue[channel][other_index].age) begin
            other_found = 1'b1;
            other_index = i;
            other_kind  = CMD_ACT;
          end
        end
      end else if (bank.state == BANK_UNKNOWN || bank.row != entry.row) begin
        if (bank.precharge == 6'd0 && (!row_hit_in_bank[entry.bank] || starving[entry.bank])) begin
          if (!other_found || entry.age < queue[channel][other_index].age) begin
            other_found = 1'b1;
            other_index = i;
            other_kind  = CMD_PRE;
          end
        end
      end
    end

    pick_valid[channel] = column_found || other_found;
    if (column_found) begin
      pick_index[channel] = column_index;
      pick_kind[channel]  = queue[channel][column_index].write ? CMD_WR : CMD_RD;
    end else begin
      pick_index[channel] = other_index;
      pick_kind[channel]  = other_kind;
    end
  endtask

  // Issue and bank state

  task automatic issue_command(int channel);
    logic         issue;
    queue_entry_t entry;
    logic [3:0]   bank;
    logic [1:0]   group;
    logic         last;
    logic         precharged;
    int           oldest;
    logic         oldest_done;

    issue = pick_valid[channel] && !blocked[channel];
    entry = queue[channel][pick_index[channel]];
    if (pick_refresh[channel]) begin
      entry      = '0;
      entry.bank = refresh_bank[channel];
    end
    bank  = entry.bank;
    group = bank[3:2];
    last  = entry.next_burst == entry.last_burst;
    precharged = 1'b0;

    command_next[channel]       = '0;
    issued_first_next[channel]  = '0;
    last_activate_next[channel] = '0;

    // Row-hit bits after the activate of the previous cycle
    if (last_activate[channel].valid) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_next[channel][i].valid
            && queue_next[channel][i].bank == last_activate[channel].bank
            && queue_next[channel][i].row == last_activate[channel].row)
          queue_next[channel][i].row_hit = 1'b1;
      end
    end

    if (issue) begin
      case (pick_kind[channel])
        CMD_ACT: begin
          banks_next[channel][bank].state     = BANK_OPEN;
          banks_next[channel][bank].row       = entry.row;
          banks_next[channel][bank].column    = load_value(params.t_rcd);
          banks_next[channel][bank].precharge = larger(banks_next[channel][bank].precharge, load_value(params.t_ras));
          timers_next[channel].rrd_long[group] = load_value(params.t_rrd_l);
          timers_next[channel].rrd_short       = load_value(params.t_rrd_s);
          for (int s = 0; s < 4; s++) begin
            if (timers[channel].faw[s] == 6'd0) begin
              timers_next[channel].faw[s] = load_value(params.t_faw);
              break;
            end
          end
          last_activate_next[channel] = '{valid: 1'b1, bank: bank, row: entry.row};
          command_next[channel] = '{valid: 1'b1, kind: CMD_ACT, bank: bank, addr: entry.row, last: 1'b0};
        end

        CMD_PRE: begin
          banks_next[channel][bank].state    = BANK_CLOSED;
          banks_next[channel][bank].activate = load_value(params.t_rp);
          for (int i = 0; i < QUEUE_DEPTH; i++)
            if (queue_next[channel][i].bank == bank)
              queue_next[channel][i].row_hit = 1'b0;
          precharged = 1'b1;
          command_next[channel] = '{valid: 1'b1, kind: CMD_PRE, bank: bank, addr: 14'd0, last: 1'b0};
        end

        default: begin
          if (pick_kind[channel] == CMD_RD) begin
            banks_next[channel][bank].precharge = larger(banks_next[channel][bank].precharge, load_value(params.t_rtp));
            timers_next[channel].read_to_write = load_value(params.t_rtw);
          end else begin
            banks_next[channel][bank].precharge = larger(banks_next[channel][bank].precharge, load_value(params.t_wr));
            timers_next[channel].write_to_read = load_value(params.t_wtr);
          end
          timers_next[channel].ccd_long[group] = load_value(params.t_ccd_l);
          timers_next[channel].ccd_short       = load_value(params.t_ccd_s);
          command_next[channel] = '{valid: 1'b1, kind: pick_kind[channel], bank: bank,
                                    addr: {8'd0, entry.column, entry.next_burst}, last: last};

          if (last) begin
            queue_next[channel][pick_index[channel]].valid = 1'b0;
            for (int i = 0; i < QUEUE_DEPTH; i++)
              if (queue_next[channel][i].predecessor == 8'(pick_index[channel]))
                queue_next[channel][i].predecessor_valid = 1'b0;
          end else begin
            queue_next[channel][pick_index[channel]].next_burst = entry.next_burst + 2'd1;
          end
        end
      endcase

      issued_first_next[channel] = '{valid: 1'b1,
                                     complete: pick_kind[channel] inside {CMD_RD, CMD_WR} && last,
                                     id: entry.id, bursts: entry.bursts};
    end

    // Oldest-entry count and the overdue flags for the next cycle
    oldest = -1;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (queue[channel][i].valid && (oldest < 0 || queue[channel][i].age < queue[channel][oldest].age))
        oldest = i;
    oldest_done = issue && !pick_refresh[channel] && pick_index[channel] == oldest
               && pick_kind[channel] inside {CMD_RD, CMD_WR} && last;
    if (oldest < 0 || oldest_done)
      oldest_count_next[channel] = 8'd0;
    else if (oldest_count[channel] != 8'd255)
      oldest_count_next[channel] = oldest_count[channel] + 8'd1;
    else
      oldest_count_next[channel] = oldest_count[channel];
    overdue_next[channel]       = oldest_count[channel] >= params.age_limit;
    overdue_entry_next[channel] = oldest;

    // Starvation counters
    for (int b = 0; b < 16; b++) begin
      if (!bank_waiting[channel][b] || (precharged && bank == 4'(b)))
        banks_next[channel][b].starve = 8'd0;
      else if (banks[channel][b].starve != 8'd255)
        banks_next[channel][b].starve = banks[channel][b].starve + 8'd1;
    end
  endtask

  // Completion register and command ID

  task automatic complete_requests(int channel);
    issued_t done;
    done = issued_second[channel];

    command_id_next[channel] = done.valid ? done.id : 10'd0;
    completion_next[channel] = '0;

    if (done.valid && done.complete) begin
      completion_next[channel] = '{valid: 1'b1, id: done.id, bursts: done.bursts};
    end else if (cleared_count[channel] > 0) begin
      completion_next[channel] = '{valid: 1'b1, id: cleared_ids[channel][0], bursts: 3'd0};
      for (int i = 0; i < CLEARED_ENTRIES - 1; i++)
        cleared_ids_next[channel][i] = cleared_ids[channel][i + 1];
      cleared_ids_next[channel][CLEARED_ENTRIES - 1] = '0;
      cleared_count_next[channel] = cleared_count[channel] - 1;
    end

    issued_second_next[channel] = issued_first[channel];
  endtask

  // Queue insertion at M3

  task automatic insert_request(int channel, request_t request, logic [2:0] count);
    int           slot;
    int           predecessor;
    logic [3:0]   bank;
    logic [13:0]  row;
    logic [3:0]   column;
    queue_entry_t entry;

    slot = -1;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--)
      if (!queue[channel][i].valid)
        slot = i;
    assert (slot >= 0) else $error("model: request queue %0d overflow", channel);

    bank   = {request.addr[12:11], request.addr[14:13]};
    row    = request.addr[28:15];
    column = request.addr[10:7];

    predecessor = -1;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_next[channel][i].valid
          && queue_next[channel][i].bank == bank
          && queue_next[channel][i].row == row
          && queue_next[channel][i].column == column) begin
        if (predecessor < 0 || queue_next[channel][i].age > queue_next[channel][predecessor].age)
          predecessor = i;
      end
    end

    entry                   = '0;
    entry.valid             = 1'b1;
    entry.write             = request.write;
    entry.bank              = bank;
    entry.row               = row;
    entry.column            = column;
    entry.next_burst        = 2'd0;
    entry.last_burst        = 2'(count - 3'd1);
    entry.row_hit           = banks_next[channel][bank].state == BANK_OPEN && banks_next[channel][bank].row == row;
    entry.predecessor       = (predecessor < 0) ? 8'd0 : 8'(predecessor);
    entry.predecessor_valid = predecessor >= 0;
    entry.age               = queue_age[channel];
    entry.id                = request.id;
    entry.bursts            = count;

    queue_next[channel][slot] = entry;
    queue_age_next[channel]   = queue_age[channel] + 64'd1;
  endtask

  task automatic push_cleared(int channel, logic [9:0] id);
    assert (cleared_count_next[channel] < CLEARED_ENTRIES) else $error("model: cleared FIFO %0d overflow", channel);
    cleared_ids_next[channel][cleared_count_next[channel]] = id;
    cleared_count_next[channel] = cleared_count_next[channel] + 1;
  endtask

  // M3

  task automatic finish_lookup(int channel, inout logic [MISS_ENTRIES-1:0] claimed);
    compare_stage_t stage;
    request_t       request;
    logic [22:0]    line;
    logic [7:0]     set;
    logic [3:0]     index;
    logic [63:0]    own_age;
    logic           older_waiting;
    logic           older_replay;
    logic           to_miss;
    logic [1:0]     target;
    logic           holds;
    logic [2:0]     count;
    int             slot;

    stage = compare_stage[channel];
    forced_write[channel]    = 1'b0;
    combine_written[channel] = 1'b0;
    if (!stage.lookup.valid)
      return;

    request = stage.lookup.request;
    line    = line_of(request.addr);
    set     = set_of(request.addr);
    index   = request.addr[10:7];
    own_age = stage.lookup.replay ? miss[stage.lookup.entry].age : '1;

    // Older misses of the same metadata line
    older_waiting = 1'b0;
    older_replay  = 1'b0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (!miss[i].valid || miss[i].channel != 1'(channel) || line_of(miss[i].request.addr) != line)
        continue;
      if (stage.lookup.replay && (3'(i) == stage.lookup.entry || miss[i].age >= own_age))
        continue;
      if (miss[i].state == MISS_REPLAY)
        older_replay = 1'b1;
      else
        older_waiting = 1'b1;
    end

    // A tag hit is marked recently used even when it waits behind a miss
    if (stage.hit)
      plru_next[channel][set] = plru_touch(plru_next[channel][set], stage.way);

    to_miss = older_waiting || older_replay || !stage.hit;
    target  = older_waiting ? MISS_JOIN : (older_replay ? MISS_REPLAY : MISS_FILL);

    // A replay keeps its entry and its age. A new request takes the lowest entry
    // that was free as the cycle began, channel 0 first.
    if (to_miss) begin
      if (stage.lookup.replay) begin
        miss_next[stage.lookup.entry].state     = target;
        miss_next[stage.lookup.entry].in_flight = 1'b0;
        if (target == MISS_FILL)
          miss_next[stage.lookup.entry].sent = 1'b0;
      end else begin
        slot = -1;
        for (int i = MISS_ENTRIES - 1; i >= 0; i--)
          if (!miss[i].valid && !claimed[i])
            slot = i;
        assert (slot >= 0) else $error("model: miss buffer overflow");
        claimed[slot] = 1'b1;
        miss_next[slot] = '{valid: 1'b1, channel: 1'(channel), state: target, sent: 1'b0, in_flight: 1'b0,
                            age: {cycle, 1'(channel)}, request: request};
      end
      return;
    end

    // Hit
    if (stage.lookup.replay)
      miss_next[stage.lookup.entry] = '0;

    holds = combine[channel].valid && combine[channel].set == set && combine[channel].way == stage.way;
    if (request.write) begin
      if (holds) begin
        combine_next[channel].word  = with_entry(combine[channel].word, index, {1'b0, request.bursts});
        combine_next[channel].dirty = 1'b1;
      end else begin
        forced_write[channel] = combine[channel].valid && combine[channel].dirty;
        combine_next[channel] = '{valid: 1'b1, dirty: 1'b1, set: set, way: stage.way,
                                  word: with_entry(stage.word, index, {1'b0, request.bursts})};
      end
      combine_written[channel] = 1'b1;
      dirty_next[channel][set][stage.way] = 1'b1;
      count = burst_count({1'b0, request.bursts});
    end else begin
      count = burst_count(entry_of(holds ? combine[channel].word : stage.word, index));
    end

    if (count == 3'd0)
      push_cleared(channel, request.id);
    else
      insert_request(channel, request, count);
  endtask

  // M2

  task automatic compare_tags(int channel);
    read_stage_t      stage;
    logic [7:0]       set;
    logic [3:0][63:0] words;
    logic             hit;
    logic [1:0]       way;
    logic             found;
    logic [1:0]       victim;

    stage = read_stage[channel];
    compare_stage_next[channel] = '0;

    if (stage.lookup.valid) begin
      set = set_of(stage.lookup.request.addr);
      hit = 1'b0;
      way = 2'd0;
      for (int w = 0; w < 4; w++) begin
        words[w] = stage.words[w];
        if (combine[channel].valid && combine[channel].set == set && combine[channel].way == 2'(w))
          words[w] = combine[channel].word;
        if (stage.tags[w][15] && stage.tags[w][14:0] == stage.lookup.request.addr[33:19]) begin
          hit = 1'b1;
          way = 2'(w);
        end
      end
      compare_stage_next[channel] = '{lookup: stage.lookup, hit: hit, way: way, word: words[way]};
    end

    // Install slot 1 chooses its victim here
    if (stage.install) begin
      set    = install.line[7:0];
      found  = 1'b0;
      victim = plru_victim(plru[channel][set]);
      for (int w = 0; w < 4; w++) begin
        if (!found && !stage.tags[w][15]) begin
          found  = 1'b1;
          victim = 2'(w);
        end
      end
      words[victim] = stage.words[victim];
      if (combine[channel].valid && combine[channel].set == set && combine[channel].way == victim)
        words[victim] = combine[channel].word;
      if (stage.tags[victim][15] && dirty[channel][set][victim])
        writeback_next = '{valid: 1'b1, channel: 1'(channel), line: {stage.tags[victim][14:0], set},
                           word: words[victim]};
      install_next.phase  = 2'd2;
      install_next.victim = victim;
    end
  endtask

  // M1 users

  task automatic read_macros(int channel, logic [7:0] set);
    for (int w = 0; w < 4; w++) begin
      read_stage_next[channel].tags[w]  = tag_macro[channel][set][w];
      read_stage_next[channel].words[w] = data_macro[channel][set][w];
    end
  endtask

  task automatic write_slot(int channel);
    macro_write[channel] = '{valid: 1'b1, tag: 1'b0, set: combine[channel].set, way: combine[channel].way,
                             tag_value: 16'd0, data: combine[channel].word};
    if (!combine_written[channel])
      combine_next[channel].dirty = 1'b0;
  endtask

  task automatic install_line(int channel);
    logic [7:0] set;
    logic [1:0] victim;

    set    = install.line[7:0];
    victim = install.victim;
    macro_write[channel] = '{valid: 1'b1, tag: 1'b1, set: set, way: victim,
                             tag_value: {1'b1, install.line[22:8]}, data: install.data};
    plru_next[channel][set]          = plru_touch(plru_next[channel][set], victim);
    dirty_next[channel][set][victim] = 1'b0;

    if (!combine_written[channel] && combine[channel].valid && combine[channel].set == set
        && combine[channel].way == victim)
      combine_next[channel] = '0;

    for (int i = 0; i < MISS_ENTRIES; i++)
      if (miss_next[i].valid && miss_next[i].channel == 1'(channel) && line_of(miss_next[i].request.addr) == install.line)
        miss_next[i].state = MISS_REPLAY;

    install_next = '0;
  endtask

  // M1 arbiter

  task automatic arbitrate(int channel);
    logic        install_here;
    logic [7:0]  install_set;
    logic        set_in_flight;
    logic        combine_dirty_in_set;
    logic        slot_one_ready;
    int          replay_entry;
    request_t    request;

    read_stage_next[channel] = '0;
    macro_write[channel]     = '0;

    install_here  = install.valid && install.channel == 1'(channel);
    install_set   = install.line[7:0];
    set_in_flight = (read_stage[channel].lookup.valid && set_of(read_stage[channel].lookup.request.addr) == install_set)
                 || (compare_stage[channel].lookup.valid && set_of(compare_stage[channel].lookup.request.addr) == install_set);
    combine_dirty_in_set = combine[channel].valid && combine[channel].dirty && combine[channel].set == install_set;
    slot_one_ready = install_here && install.phase == 2'd0 && !writeback.valid && !set_in_flight;

    // Only the oldest waiting replay may go, so one held by the set interlock
    // also holds back the younger ones.
    replay_entry = -1;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (miss[i].valid && miss[i].channel == 1'(channel) && miss[i].state == MISS_REPLAY && !miss[i].in_flight) begin
        if (replay_entry < 0 || miss[i].age < miss[replay_entry].age)
          replay_entry = i;
      end
    end

    if (forced_write[channel] || (slot_one_ready && combine_dirty_in_set)) begin
      write_slot(channel);
    end else if (slot_one_ready) begin
      read_stage_next[channel].install = 1'b1;
      read_macros(channel, install_set);
      install_next.phase = 2'd1;
    end else if (install_here && install.phase == 2'd2) begin
      install_line(channel);
    end else if (replay_entry >= 0 && credits_free(channel, 1'b0)
                 && !set_interlocked(channel, set_of(miss[replay_entry].request.addr))) begin
      request = miss[replay_entry].request;
      read_stage_next[channel].lookup = '{valid: 1'b1, replay: 1'b1, entry: 3'(replay_entry), request: request};
      read_macros(channel, set_of(request.addr));
      miss_next[replay_entry].in_flight = 1'b1;
    end else if (intake_count[channel] > 0 && credits_free(channel, 1'b1)
                 && !set_interlocked(channel, set_of(intake[channel][0].addr))) begin
      request = intake[channel][0];
      read_stage_next[channel].lookup = '{valid: 1'b1, replay: 1'b0, entry: 3'd0, request: request};
      read_macros(channel, set_of(request.addr));
      intake_next[channel][0] = intake[channel][1];
      intake_next[channel][1] = '0;
      intake_count_next[channel] = intake_count[channel] - 1;
    end else if (combine[channel].valid && combine[channel].dirty) begin
      write_slot(channel);
    end
  endtask

  // Fill port output register

  task automatic drive_fill_port();
    int oldest;

    if (fill_out.valid && !(fill_req_ready && (fill_out.write || !quiet)))
      return;

    fill_out_next = '0;
    if (writeback.valid) begin
      fill_out_next  = '{valid: 1'b1, write: 1'b1, channel: writeback.channel, addr: writeback.line,
                         tag: 3'd0, data: writeback.word};
      writeback_next = '0;
      return;
    end

    oldest = -1;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (miss[i].valid && miss[i].state == MISS_FILL && !miss[i].sent) begin
        if (oldest < 0 || miss[i].age < miss[oldest].age)
          oldest = i;
      end
    end
    if (oldest >= 0) begin
      fill_out_next = '{valid: 1'b1, write: 1'b0, channel: miss[oldest].channel,
                        addr: line_of(miss[oldest].request.addr), tag: 3'(oldest), data: 64'd0};
      miss_next[oldest].sent = 1'b1;
    end
  endtask

  task automatic take_fill_response();
    if (fill_rsp_valid && !quiet && !install.valid)
      install_next = '{valid: 1'b1, data: fill_rsp_data,
                       channel: miss[fill_rsp_tag].channel, line: line_of(miss[fill_rsp_tag].request.addr),
                       phase: 2'd0, victim: 2'd0};
  endtask

  task automatic take_request(int channel);
    if (request_valid[channel] && !quiet && start && params.enable[channel] && intake_count[channel] < 2) begin
      intake_next[channel][intake_count_next[channel]] = request_in[channel];
      intake_count_next[channel] = intake_count_next[channel] + 1;
    end
  endtask

  // Refresh acknowledge, from the banks as the cycle began
  task automatic acknowledge_refresh(int channel);
    logic settled;
    settled = 1'b1;
    for (int b = 0; b < 16; b++)
      if (banks[channel][b].state != BANK_CLOSED || banks[channel][b].activate != 6'd0)
        settled = 1'b0;
    refresh_ack_next[channel] = refresh_request[channel] && refresh_history[channel][1] && settled;
  endtask

  // Reset
  // A core reset alone keeps the metadata cache, and with it a write-back in
  // the fill port register. A fill read there names a miss-buffer entry that
  // the reset drops, so it goes too.

  task automatic reset_state();
    for (int c = 0; c < 2; c++) begin
      intake[c][0]      <= '0;
      intake[c][1]      <= '0;
      intake_count[c]   <= 0;
      read_stage[c]     <= '0;
      compare_stage[c]  <= '0;
      queue_age[c]      <= '0;
      last_activate[c]  <= '0;
      cleared_count[c]  <= 0;
      issued_first[c]   <= '0;
      issued_second[c]  <= '0;
      command[c]        <= '0;
      command_id[c]     <= '0;
      completion[c]     <= '0;
      oldest_count[c]   <= '0;
      overdue[c]        <= 1'b0;
      overdue_entry[c]  <= 0;
      refresh_history[c] <= '0;
      refresh_ack[c]    <= 1'b0;
      timers[c]         <= '{ccd_short: TIMER_MAX, rrd_short: TIMER_MAX, read_to_write: TIMER_MAX,
                             write_to_read: TIMER_MAX, ccd_long: {4{TIMER_MAX}}, rrd_long: {4{TIMER_MAX}},
                             faw: {4{TIMER_MAX}}};
      for (int i = 0; i < CLEARED_ENTRIES; i++)
        cleared_ids[c][i] <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        queue[c][i] <= '0;
      for (int b = 0; b < 16; b++)
        banks[c][b] <= '{state: BANK_UNKNOWN, row: 14'd0, activate: TIMER_MAX, column: TIMER_MAX,
                         precharge: TIMER_MAX, starve: 8'd0};
    end
    for (int i = 0; i < MISS_ENTRIES; i++)
      miss[i] <= '0;
    install <= '0;
    cycle   <= '0;

    if (cold_reset) begin
      for (int c = 0; c < 2; c++) begin
        combine[c] <= '0;
        for (int s = 0; s < 256; s++) begin
          plru[c][s]  <= '0;
          dirty[c][s] <= '0;
          for (int w = 0; w < 4; w++)
            tag_macro[c][s][w] = '0;
        end
      end
      writeback <= '0;
      fill_out  <= '0;
    end else if (!fill_out.write) begin
      fill_out <= '0;
    end
  endtask

  // One cycle

  always @(posedge clk) begin
    logic [MISS_ENTRIES-1:0] claimed;

    if (reset) begin
      reset_state();
    end else begin
      intake_next        = intake;
      intake_count_next  = intake_count;
      combine_next       = combine;
      queue_next         = queue;
      queue_age_next     = queue_age;
      banks_next         = banks;
      timers_next        = timers;
      cleared_ids_next   = cleared_ids;
      cleared_count_next = cleared_count;
      plru_next          = plru;
      dirty_next         = dirty;
      miss_next          = miss;
      install_next       = install;
      writeback_next     = writeback;
      fill_out_next      = fill_out;

      // Timers count down
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 16; b++) begin
          banks_next[c][b].activate  = count_down(banks[c][b].activate);
          banks_next[c][b].column    = count_down(banks[c][b].column);
          banks_next[c][b].precharge = count_down(banks[c][b].precharge);
        end
        timers_next[c].ccd_short     = count_down(timers[c].ccd_short);
        timers_next[c].rrd_short     = count_down(timers[c].rrd_short);
        timers_next[c].read_to_write = count_down(timers[c].read_to_write);
        timers_next[c].write_to_read = count_down(timers[c].write_to_read);
        for (int g = 0; g < 4; g++) begin
          timers_next[c].ccd_long[g] = count_down(timers[c].ccd_long[g]);
          timers_next[c].rrd_long[g] = count_down(timers[c].rrd_long[g]);
          timers_next[c].faw[g]      = count_down(timers[c].faw[g]);
        end
      end

      // Pick, issue and completions
      for (int c = 0; c < 2; c++) begin
        pick_command(c);
        issue_command(c);
        complete_requests(c);
        acknowledge_refresh(c);
      end

      // Metadata pipeline, M3 first so that M1 sees the forced write slot
      claimed = '0;
      for (int c = 0; c < 2; c++)
        finish_lookup(c, claimed);

      drive_fill_port();

      for (int c = 0; c < 2; c++)
        compare_tags(c);

      for (int c = 0; c < 2; c++)
        arbitrate(c);

      take_fill_response();

      for (int c = 0; c < 2; c++)
        take_request(c);

      // Macro writes
      for (int c = 0; c < 2; c++) begin
        if (macro_write[c].valid) begin
          data_macro[c][macro_write[c].set][macro_write[c].way] = macro_write[c].data;
          if (macro_write[c].tag)
            tag_macro[c][macro_write[c].set][macro_write[c].way] = macro_write[c].tag_value;
        end
      end

      // Commit
      intake        <= intake_next;
      intake_count  <= intake_count_next;
      read_stage    <= read_stage_next;
      compare_stage <= compare_stage_next;
      combine       <= combine_next;
      queue         <= queue_next;
      queue_age     <= queue_age_next;
      banks         <= banks_next;
      timers        <= timers_next;
      last_activate <= last_activate_next;
      cleared_ids   <= cleared_ids_next;
      cleared_count <= cleared_count_next;
      issued_first  <= issued_first_next;
      issued_second <= issued_second_next;
      command       <= command_next;
      command_id    <= command_id_next;
      completion    <= completion_next;
      plru          <= plru_next;
      dirty         <= dirty_next;
      miss          <= miss_next;
      install       <= install_next;
      writeback     <= writeback_next;
      fill_out      <= fill_out_next;
      oldest_count  <= oldest_count_next;
      overdue       <= overdue_next;
      overdue_entry <= overdue_entry_next;
      refresh_ack   <= refresh_ack_next;
      for (int c = 0; c < 2; c++)
        refresh_history[c] <= {refresh_history[c][0], refresh_request[c]};
      cycle         <= cycle + 63'd1;
    end
  end

  // Ports
  // A write-back is held back only while the logic is in reset, so that the
  // port's transfers and the fill port register always agree. A fill read,
  // which the reset drops, is held back while the ports are closed.
  logic fill_offer;

  assign fill_offer = !reset && fill_out.valid && (fill_out.write || !quiet);

  assign l2_req0_ready = !quiet && start && params.enable[0] && intake_count[0] < 2;
  assign l2_req1_ready = !quiet && start && params.enable[1] && intake_count[1] < 2;

  assign l2_cpl0_valid  = !quiet && completion[0].valid;
  assign l2_cpl0_id     = quiet ? 10'd0 : completion[0].id;
  assign l2_cpl0_bursts = quiet ? 3'd0 : completion[0].bursts;
  assign l2_cpl1_valid  = !quiet && completion[1].valid;
  assign l2_cpl1_id     = quiet ? 10'd0 : completion[1].id;
  assign l2_cpl1_bursts = quiet ? 3'd0 : completion[1].bursts;

  assign fill_req_valid   = fill_offer;
  assign fill_req_write   = fill_offer && fill_out.write;
  assign fill_req_channel = fill_offer && fill_out.channel;
  assign fill_req_addr    = fill_offer ? fill_out.addr : 23'd0;
  assign fill_req_tag     = fill_offer ? fill_out.tag : 3'd0;
  assign fill_req_data    = fill_offer ? fill_out.data : 64'd0;
  assign fill_rsp_ready   = !quiet && !install.valid;

  assign phy0_cmd_valid = !quiet && command[0].valid;
  assign phy0_cmd_type  = quiet ? 2'd0 : command[0].kind;
  assign phy0_cmd_bank  = quiet ? 4'd0 : command[0].bank;
  assign phy0_cmd_addr  = quiet ? 14'd0 : command[0].addr;
  assign phy0_cmd_last  = !quiet && command[0].last;
  assign phy0_cmd_id    = quiet ? 10'd0 : command_id[0];

  assign phy1_cmd_valid = !quiet && command[1].valid;
  assign phy1_cmd_type  = quiet ? 2'd0 : command[1].kind;
  assign phy1_cmd_bank  = quiet ? 4'd0 : command[1].bank;
  assign phy1_cmd_addr  = quiet ? 14'd0 : command[1].addr;
  assign phy1_cmd_last  = !quiet && command[1].last;
  assign phy1_cmd_id    = quiet ? 10'd0 : command_id[1];

  assign phy0_refresh_ack = !quiet && refresh_ack[0];
  assign phy1_refresh_ack = !quiet && refresh_ack[1];

endmodule
