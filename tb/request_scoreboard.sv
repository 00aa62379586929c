// Request scoreboard for one channel

module request_scoreboard
  import kauri_pkg::*;
  import kauri_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cold_reset,
  input  logic [31:0] seed,

  input  logic        req_valid,
  input  logic        req_ready,
  input  logic        req_write,
  input  logic [33:0] req_addr,
  input  logic [9:0]  req_id,
  input  logic [2:0]  req_bursts,

  input  logic        cpl_valid,
  input  logic [9:0]  cpl_id,
  input  logic [2:0]  cpl_bursts,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_type,
  input  logic [3:0]  cmd_bank,
  input  logic [13:0] cmd_addr,
  input  logic        cmd_last,
  input  logic [9:0]  cmd_id,
  input  logic        refresh_request,

  input  logic        fill_req_valid,
  input  logic        fill_req_ready,
  input  logic        fill_req_write,
  input  logic        fill_req_channel,
  input  logic [22:0] fill_req_addr,
  input  logic [63:0] fill_req_data
);

  typedef struct {
    logic        write;
    logic [33:0] addr;
    logic [2:0]  expected;
    logic [2:0]  next_burst;
    longint      accepted;
    longint      first_command;
    longint      sequence_number;
    logic [4:0]  possible;
    int          generation;
  } entry_t;

  // A command waits two cycles for its ID on cmd_id
  typedef struct {
    logic        valid;
    logic [1:0]  kind;
    logic [3:0]  bank;
    logic [13:0] addr;
    logic        last;
    logic        row_known;
    logic [13:0] row;
    logic        refresh;
    longint      cycle;
  } command_t;

  localparam string KIND_NAME[4] = '{"ACT", "PRE", "RD", "WR"};

  longint      cycle = 0;
  longint      sequence_count = 0;
  entry_t      outstanding [logic [9:0]];
  logic [9:0]  line_order [logic [26:0]][$];
  logic [2:0]  latest_write [logic [26:0]];
  logic [63:0] memory_word [logic [22:0]];

  // Lines whose burst count is one of a few after a core reset alone, because
  // writes of them were lost in flight and may or may not have merged. A line
  // is settled by its next write, by a read that shows its count or by a
  // write-back of its page. Bit N of a mask stands for N bursts.
  logic [4:0]  possible [logic [26:0]];
  int          possible_generation [logic [26:0]];
  int          generation_count = 0;

  // Newest completed write of each line in arrival order, and the counts
  // that the line can hold as of that write
  longint      settled_sequence [logic [26:0]];
  logic [4:0]  settled_mask [logic [26:0]];
  logic        row_known [16];
  logic [13:0] row_open [16];
  command_t    delay [2];

  // Request in the last three cycles, newest in bit 0. A PRE on the port
  // was picked in refresh, with no request behind it, when bit 2 is set.
  logic [2:0]  request_history = 3'b000;

  int unsigned accepted_reads = 0;
  int unsigned accepted_writes = 0;
  int unsigned completed = 0;
  int unsigned completed_cleared = 0;
  longint      last_first_command_latency = -1;
  longint      last_completion_latency = -1;

  task automatic fail(string message);
    $display("BENCH FAIL scoreboard, channel %0d, cycle %0d: %s", CHANNEL, cycle, message);
    $finish;
  endtask

  function automatic int pending();
    return outstanding.num();
  endfunction

  function automatic logic [63:0] stored_word(logic [22:0] page);
    return memory_word.exists(page) ? memory_word[page] : initial_word(seed, 1'(CHANNEL), page);
  endfunction

  // Burst count that a read of this line would see now, or 7 while a core
  // reset has left it open
  function automatic logic [2:0] current_bursts(logic [33:0] addr);
    if (possible.exists(addr[33:7])) begin
      return 3'd7;
    end
    if (latest_write.exists(addr[33:7])) begin
      return latest_write[addr[33:7]];
    end
    return entry_bursts(stored_word(addr[33:11]), addr[10:7]);
  endfunction

  function automatic string describe(logic [9:0] id);
    entry_t entry;
    string  count;
    entry = outstanding[id];
    count = (entry.possible != 0) ? $sformatf("bursts one of %b", entry.possible)
                                  : $sformatf("%0d bursts", entry.expected);
    return $sformatf("id %0d (%s %h, bank %0d row %0d column group %0d, %s, accepted in cycle %0d)",
                     id, entry.write ? "write" : "read", entry.addr, phy_bank(entry.addr),
                     dram_row(entry.addr), entry.addr[10:7], count, entry.accepted);
  endfunction

  // A line's count has been seen, so it holds for later reads and for every
  // read still open on the same reset
  task automatic settle_line(logic [26:0] line, int generation, logic [2:0] count);
    if (possible.exists(line) && possible_generation[line] == generation) begin
      possible.delete(line);
      possible_generation.delete(line);
      latest_write[line] = count;
      settled_mask[line] = 5'b00001 << count;
    end
    foreach (outstanding[id]) begin
      if (outstanding[id].possible != 0 && outstanding[id].addr[33:7] == line
          && outstanding[id].generation == generation) begin
        if (!outstanding[id].possible[count]) begin
          fail($sformatf("%s after the core reset, while another read of the line showed %0d bursts",
                         describe(id), count));
        end
        outstanding[id].possible = 5'd0;
        outstanding[id].expected = count;
      end
    end
  endtask

  // A core reset alone keeps the metadata cache. Writes that were still in
  // flight may have merged, so their lines are left open between the count
  // of their newest completed write and those of the lost writes after it.
  function automatic void keep_cache();
    logic [4:0] lost [logic [26:0]];
    logic [26:0] line;
    foreach (outstanding[id]) begin
      line = outstanding[id].addr[33:7];
      if (outstanding[id].write
          && (!settled_sequence.exists(line) || outstanding[id].sequence_number > settled_sequence[line])) begin
        if (!lost.exists(line)) begin
          lost[line] = settled_mask.exists(line) ? settled_mask[line]
                                                 : 5'b00001 << entry_bursts(stored_word(line[26:4]), line[3:0]);
        end
        lost[line] = lost[line] | 5'(5'b00001 << outstanding[id].expected);
      end
    end
    generation_count++;
    if (lost.num() != 0) begin
      $display("scoreboard, channel %0d, cycle %0d: %0d lines left open by writes lost in the core reset", CHANNEL,
               cycle, lost.num());
    end
    foreach (lost[open]) begin
      possible[open] = lost[open];
      possible_generation[open] = generation_count;
      settled_mask[open] = lost[open];
      latest_write.delete(open);
    end
  endfunction

  // A cold reset discards the cache, so reads see the memory's words again
  function automatic void discard_cache();
    latest_write.delete();
    possible.delete();
    possible_generation.delete();
    settled_sequence.delete();
    settled_mask.delete();
  endfunction

  function automatic void restart();
    if (outstanding.num() != 0) begin
      keep_cache();
    end
    outstanding.delete();
    line_order.delete();
    for (int bank = 0; bank < 16; bank++) begin
      row_known[bank] = 1'b0;
      row_open[bank]  = '0;
    end
    delay[0].valid = 1'b0;
    delay[1].valid = 1'b0;
    request_history = 3'b000;
  endfunction

  task automatic dump();
    foreach (outstanding[id]) begin
      $display("  outstanding %s, %0d bursts issued", describe(id), outstanding[id].next_burst);
    end
  endtask

  // Command against the request named by its cmd_id
  task automatic check_command(command_t command, logic [9:0] id, output logic finished);
    entry_t entry;
    string  name;
    logic   listed;
    finished = 1'b0;
    name = $sformatf("%s to bank %0d (cycle %0d) with cmd_id %0d", KIND_NAME[command.kind], command.bank,
                     command.cycle, id);
    if (!outstanding.exists(id)) begin
      fail($sformatf("%s, which names no outstanding request", name));
    end
    entry = outstanding[id];
    if (entry.possible == 0 ? entry.expected == 0 : entry.possible[4:1] == 0) begin
      fail($sformatf("%s for cleared request %s", name, describe(id)));
    end

    // An open read with no command yet may still turn out cleared, and then
    // completes ahead of the requests behind it
    listed = 1'b0;
    foreach (line_order[entry.addr[33:7]][index]) begin
      logic [9:0] older;
      older = line_order[entry.addr[33:7]][index];
      if (older == id) begin
        listed = 1'b1;
        break;
      end
      if (!(outstanding[older].possible[0] && outstanding[older].first_command < 0)) begin
        fail($sformatf("%s for %s while the older request %s of the same line is not complete",
                       name, describe(id), describe(older)));
      end
    end
    if (!listed) begin
      fail($sformatf("%s for %s, which is not in its line's order", name, describe(id)));
    end
    if (command.bank != phy_bank(entry.addr)) begin
      fail($sformatf("%s for %s goes to the wrong bank", name, describe(id)));
    end
    if (entry.first_command < 0) begin
      entry.first_command = command.cycle;
      last_first_command_latency = command.cycle - entry.accepted;
    end
    case (command.kind)
      CMD_ACT: begin
        if (command.addr != dram_row(entry.addr)) begin
          fail($sformatf("%s opens row %0d for %s", name, command.addr, describe(id)));
        end
      end
      CMD_PRE: begin
        if (command.row_known && command.row == dram_row(entry.addr)) begin
          fail($sformatf("%s closes row %0d, which %s needs", name, command.row, describe(id)));
        end
      end
      default: begin
        if ((command.kind == CMD_WR) != entry.write) begin
          fail($sformatf("%s for %s has the wrong direction", name, describe(id)));
        end
        if (!command.row_known || command.row != dram_row(entry.addr)) begin
          fail($sformatf("%s while the bank holds %s, not the row of %s", name,
                         command.row_known ? $sformatf("row %0d", command.row) : "no known row", describe(id)));
        end
        if (entry.possible == 0 && entry.next_burst >= entry.expected) begin
          fail($sformatf("%s after all bursts of %s were issued", name, describe(id)));
        end
        if (command.addr != {8'd0, entry.addr[10:7], entry.next_burst[1:0]}) begin
          fail($sformatf("%s has column %0d, burst %0d of %s wants column %0d", name, command.addr,
                         entry.next_burst, describe(id), {entry.addr[10:7], entry.next_burst[1:0]}));
        end

        // The last burst of an open read gives its count
        if (entry.possible != 0 && command.last) begin
          if (!entry.possible[entry.next_burst + 3'd1]) begin
            fail($sformatf("%s ends %s after %0d bursts", name, describe(id), entry.next_burst + 3'd1));
          end
          outstanding[id] = entry;
          settle_line(entry.addr[33:7], entry.generation, entry.next_burst + 3'd1);
          entry = outstanding[id];
        end
        if (entry.possible == 0 && command.last != (entry.next_burst == entry.expected - 3'd1)) begin
          fail($sformatf("%s has cmd_last %0d on burst %0d of %s", name, command.last, entry.next_burst,
                         describe(id)));
        end
        entry.next_burst++;
        finished = command.last;
      end
    endcase
    outstanding[id] = entry;
  endtask

  initial begin
    restart();
  end

  always @(posedge clk) begin
    logic       finished;
    logic [9:0] finished_id;
    command_t   current;
    entry_t     entry;
    logic [63:0] stored;
    cycle <= cycle + 1;
    finished = 1'b0;
    finished_id = '0;

    // Write-backs into the memory image, also those taken in reset
    // An entry above 4 can only have come from the memory, so it must go
    // back exactly as it was fetched.
    if (fill_req_valid && fill_req_ready && fill_req_write && fill_req_channel == 1'(CHANNEL)) begin
      stored = stored_word(fill_req_addr);
      for (int entry = 0; entry < 16; entry++) begin
        if (fill_req_data[4*entry +: 4] > 4'd4 && fill_req_data[4*entry +: 4] != stored[4*entry +: 4]) begin
          fail($sformatf("write-back of line %h carries entry %0d = %0d, which the memory holds as %0d",
                         fill_req_addr, entry, fill_req_data[4*entry +: 4], stored[4*entry +: 4]));
        end
      end
      memory_word[fill_req_addr] = fill_req_data;
      for (int column = 0; column < 16; column++) begin
        logic [26:0] line;
        logic [2:0]  count;
        line  = {fill_req_addr, 4'(column)};
        count = entry_bursts(fill_req_data, 4'(column));
        if (possible.exists(line)) begin
          if (!possible[line][count]) begin
            fail($sformatf("write-back of line %h carries %0d bursts in entry %0d, which no write left there",
                           fill_req_addr, count, column));
          end
          settle_line(line, possible_generation[line], count);
        end
      end
    end

    if (!rst_n) begin
      restart();
    end
    if (cold_reset) begin
      discard_cache();
    end
    if (rst_n) begin

      // Command from two cycles ago meets its ID
      if (delay[1].valid && delay[1].refresh) begin
        if (cmd_id != 10'd0) begin
          fail($sformatf("refresh PRE to bank %0d (cycle %0d) with cmd_id %0d", delay[1].bank, delay[1].cycle,
                         cmd_id));
        end
      end else if (delay[1].valid) begin
        check_command(delay[1], cmd_id, finished);
        finished_id = cmd_id;
      end

      // Open rows as this cycle's command leaves them
      current.valid = cmd_valid;
      current.kind  = cmd_type;
      current.bank  = cmd_bank;
      current.addr  = cmd_addr;
      current.last  = cmd_last;
      current.cycle = cycle;
      current.row_known = row_known[cmd_bank];
      current.row       = row_open[cmd_bank];
      current.refresh   = cmd_valid && cmd_type == CMD_PRE && request_history[2];
      request_history   = {request_history[1:0], refresh_request};
      if (cmd_valid && cmd_type == CMD_ACT) begin
        row_known[cmd_bank] = 1'b1;
        row_open[cmd_bank]  = cmd_addr;
      end
      if (cmd_valid && cmd_type == CMD_PRE) begin
        row_known[cmd_bank] = 1'b0;
      end
      delay[1] = delay[0];
      delay[0] = current;

      // Completions
      if (finished && !(cpl_valid && cpl_id == finished_id)) begin
        fail($sformatf("the last burst of %s was issued two cycles ago, but it does not complete now",
                       describe(finished_id)));
      end
      if (cpl_valid) begin
        if (!outstanding.exists(cpl_id)) begin
          fail($sformatf("completion of id %0d, which is not outstanding", cpl_id));
        end
        entry = outstanding[cpl_id];

        // An open read that completes with no command is cleared
        if (entry.possible != 0) begin
          if (cpl_bursts != 0 || !entry.possible[0]) begin
            fail($sformatf("completion of %s carries %0d bursts after %0d of them", describe(cpl_id), cpl_bursts,
                           entry.next_burst));
          end
          settle_line(entry.addr[33:7], entry.generation, 3'd0);
          entry = outstanding[cpl_id];
        end
        if (cpl_bursts != entry.expected) begin
          fail($sformatf("completion of %s carries %0d bursts", describe(cpl_id), cpl_bursts));
        end
        if (entry.expected != 0) begin
          if (!(finished && finished_id == cpl_id)) begin
            fail($sformatf("completion of %s after %0d of its bursts, not two cycles after its last",
                           describe(cpl_id), entry.next_burst));
          end
        end else begin
          completed_cleared++;
        end
        if (line_order.exists(entry.addr[33:7])) begin
          foreach (line_order[entry.addr[33:7]][index]) begin
            if (line_order[entry.addr[33:7]][index] == cpl_id) begin
              line_order[entry.addr[33:7]].delete(index);
              break;
            end
          end
          if (line_order[entry.addr[33:7]].size() == 0) begin
            line_order.delete(entry.addr[33:7]);
          end
        end
        if (entry.write && (!settled_sequence.exists(entry.addr[33:7])
                            || entry.sequence_number > settled_sequence[entry.addr[33:7]])) begin
          settled_sequence[entry.addr[33:7]] = entry.sequence_number;
          settled_mask[entry.addr[33:7]] = 5'b00001 << entry.expected;
        end
        last_completion_latency = cycle - entry.accepted;
        outstanding.delete(cpl_id);
        completed++;
      end

      // Accepted requests
      if (req_valid && req_ready) begin
        if (outstanding.exists(req_id)) begin
          fail($sformatf("the bench reused id %0d while %s is outstanding", req_id, describe(req_id)));
        end
        entry.write           = req_write;
        entry.addr            = req_addr;
        entry.possible        = 5'd0;
        entry.generation      = 0;
        if (req_write) begin
          entry.expected = req_bursts;
        end else if (possible.exists(req_addr[33:7])) begin
          entry.expected   = 3'd0;
          entry.possible   = possible[req_addr[33:7]];
          entry.generation = possible_generation[req_addr[33:7]];
        end else begin
          entry.expected = current_bursts(req_addr);
        end
        entry.next_burst      = '0;
        entry.accepted        = cycle;
        entry.first_command   = -1;
        entry.sequence_number = sequence_count++;
        outstanding[req_id] = entry;
        if (entry.expected != 0 || entry.possible[4:1] != 0) begin
          line_order[req_addr[33:7]].push_back(req_id);
        end
        if (req_write) begin
          possible.delete(req_addr[33:7]);
          possible_generation.delete(req_addr[33:7]);
          latest_write[req_addr[33:7]] = req_bursts;
          accepted_writes++;
        end else begin
          accepted_reads++;
        end
      end
    end
  end

endmodule
