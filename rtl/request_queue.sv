// Request queue of one channel. Compare fields and one age bit per pair of slots are flops, and
// a request is written into the lowest free slot. Every ready flag is computed one cycle ahead,
// once for a cycle without a command and once for the picked command, and the issue only selects
// between the two at the flop. The payload (ID, bursts, write flag) sits in the register file macro.

module request_queue #(
  parameter int QUEUE_DEPTH = 32,
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH),
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    test_enable,
  input  logic [7:0]                              age_limit,

  // insert at M3
  input  logic                                    insert_valid,
  input  logic                                    insert_write,
  input  logic [3:0]                              insert_bank,
  input  logic [13:0]                             insert_row,
  input  logic [3:0]                              insert_column,
  input  logic [9:0]                              insert_id,
  input  logic [2:0]                              insert_bursts,
  output logic [COUNT_WIDTH-1:0]                  queue_count,
  output logic                                    queue_empty,
  output logic                                    act_candidate,

  // pick
  output logic [QUEUE_DEPTH-1:0]                  entry_access_ready,
  output logic [QUEUE_DEPTH-1:0]                  entry_other_ready,
  output logic [QUEUE_DEPTH-1:0]                  entry_activate_ready,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older,
  input  logic [QUEUE_DEPTH-1:0]                  access_grant,
  input  logic [QUEUE_DEPTH-1:0]                  other_grant,
  input  logic                                    grant_access,
  input  logic                                    issue,
  output logic                                    grant_write,
  output logic [3:0]                              grant_bank,
  output logic [13:0]                             grant_row,
  output logic [5:0]                              grant_column,
  output logic                                    grant_last,

  // refresh
  input  logic                                    refresh_hold,
  input  logic [15:0]                             refresh_select,

  // bank state
  output logic [15:0]                             access_bank_select,
  output logic                                    access_write,
  output logic [15:0]                             activate_bank_select,
  output logic [15:0]                             precharge_bank_select,
  input  logic                                    insert_row_open,
  input  logic [1:0][15:0]                        bank_read_ready,
  input  logic [1:0][15:0]                        bank_write_ready,
  input  logic [1:0][15:0]                        bank_activate_ready,
  input  logic [1:0][15:0]                        bank_precharge_ready,
  output logic [15:0]                             bank_miss,
  output logic [1:0][15:0]                        bank_hit_next,
  output logic [1:0][15:0]                        bank_miss_next,
  output logic                                    overdue_next,

  // payload read, two cycles after the issue
  output logic                                    payload_valid,
  output logic                                    payload_last,
  output logic [9:0]                              payload_id,
  output logic [2:0]                              payload_bursts
);

  localparam int ENTRIES = QUEUE_DEPTH;

  // Entry registers
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0]                  entry_write;
  logic [ENTRIES-1:0][3:0]             entry_bank;
  logic [ENTRIES-1:0][13:0]            entry_row;
  logic [ENTRIES-1:0][3:0]             entry_column;
  logic [ENTRIES-1:0][1:0]             entry_last_burst;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] entry_predecessor;
  logic [ENTRIES-1:0][1:0]             entry_burst;
  logic [ENTRIES-1:0]                  entry_row_hit;
  logic [ENTRIES-1:0]                  entry_waiting;
  logic [ENTRIES-1:0]                  entry_tail;
  logic [ENTRIES-1:0]                  entry_activated;
  logic [COUNT_WIDTH-1:0]              entry_count;

  // Per-entry decode
  logic [ENTRIES-1:0][15:0] entry_bank_select;
  logic [ENTRIES-1:0]       entry_at_last;
  logic [ENTRIES-1:0]       entry_hit_after;
  logic [ENTRIES-1:0]       entry_insert_row;
  logic [ENTRIES-1:0]       entry_insert_bank;
  logic [ENTRIES-1:0]       line_match;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : decode
    assign entry_bank_select[entry] = 16'd1 << entry_bank[entry];
    assign entry_at_last[entry]     = (entry_burst[entry] == entry_last_burst[entry]);
    assign entry_insert_row[entry]  = (entry_row[entry] == insert_row);
    assign entry_insert_bank[entry] = (entry_bank[entry] == insert_bank);
    assign line_match[entry]        = entry_valid[entry] & entry_tail[entry] & entry_insert_bank[entry] & entry_insert_row[entry] & (entry_column[entry] == insert_column);
    assign entry_hit_after[entry]   = entry_row_hit[entry] | entry_activated[entry];
  end

  // Insert slot
  logic [ENTRIES-1:0]     slot_free;
  logic [ENTRIES-1:0]     slot_first;
  logic [ENTRIES-1:0]     insert_here;
  logic [INDEX_WIDTH-1:0] insert_index;
  logic [15:0]            insert_select;

  assign slot_free     = ~entry_valid;
  assign slot_first    = slot_free & ~(slot_free - ENTRIES'(1));
  assign insert_here   = insert_valid ? slot_first : '0;
  assign insert_select = 16'd1 << insert_bank;

  always_comb begin
    insert_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      insert_index = insert_index | (slot_first[entry] ? INDEX_WIDTH'(entry) : '0);
    end
  end

  // Same-line predecessor
  logic [INDEX_WIDTH-1:0] insert_predecessor;

  always_comb begin
    insert_predecessor = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      insert_predecessor = insert_predecessor | (line_match[entry] ? INDEX_WIDTH'(entry) : '0);
    end
  end

  // Picked command by bank
  logic [ENTRIES-1:0]     leaving;
  logic                   column_done;
  logic [INDEX_WIDTH-1:0] access_index;

  assign leaving     = access_grant & entry_at_last;
  assign column_done = |leaving;

  // A refresh precharge never meets a queue grant, because the queue's flags are held low during a
  // refresh, so it simply joins the precharge vector.
  always_comb begin
    access_bank_select    = 16'd0;
    activate_bank_select  = 16'd0;
    precharge_bank_select = refresh_select;
    access_write          = 1'b0;
    access_index          = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      access_bank_select    = access_bank_select | (access_grant[entry] ? entry_bank_select[entry] : 16'd0);
      activate_bank_select  = activate_bank_select | ((other_grant[entry] & entry_activate_ready[entry]) ? entry_bank_select[entry] : 16'd0);
      precharge_bank_select = precharge_bank_select | ((other_grant[entry] & ~entry_activate_ready[entry]) ? entry_bank_select[entry] : 16'd0);
      access_write          = access_write | (access_grant[entry] & entry_write[entry]);
      access_index          = access_index | (access_grant[entry] ? INDEX_WIDTH'(entry) : '0);
    end
    if (grant_access) begin
      activate_bank_select  = 16'd0;
      precharge_bank_select = 16'd0;
    end
  end

  // Fields of the picked command
  logic [ENTRIES-1:0]     grant;
  logic [INDEX_WIDTH-1:0] grant_index;

  assign grant = grant_access ? access_grant : other_grant;

  always_comb begin
    grant_write  = 1'b0;
    grant_bank   = 4'd0;
    grant_row    = 14'd0;
    grant_column = 6'd0;
    grant_last   = 1'b0;
    grant_index  = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      grant_write  = grant_write | (grant[entry] & entry_write[entry]);
      grant_bank   = grant_bank | (grant[entry] ? entry_bank[entry] : 4'd0);
      grant_row    = grant_row | (grant[entry] ? entry_row[entry] : 14'd0);
      grant_column = grant_column | (grant[entry] ? {entry_column[entry], entry_burst[entry]} : 6'd0);
      grant_last   = grant_last | (grant[entry] & entry_at_last[entry]);
      grant_index  = grant_index | (grant[entry] ? INDEX_WIDTH'(entry) : '0);
    end
  end

  // Insert against this cycle's command. It is decoded from the grants, so that it does not wait
  // for the bank vectors.
  logic [1:0] insert_row_hit;
  logic [1:0] insert_waiting;
  logic       activate_insert_bank;
  logic       activate_insert_row;
  logic       precharge_insert_bank;

  assign activate_insert_bank  = ~grant_access & |(other_grant & entry_activate_ready & entry_insert_bank);
  assign activate_insert_row   = |(other_grant & entry_insert_row);
  assign precharge_insert_bank = (~grant_access & |(other_grant & ~entry_activate_ready & entry_insert_bank)) | |(refresh_select & insert_select);

  assign insert_row_hit[0] = insert_row_open;
  assign insert_row_hit[1] = activate_insert_bank ? activate_insert_row : insert_row_open & ~precharge_insert_bank;

  // A predecessor that leaves in this cycle does not hold the new request
  assign insert_waiting[0] = |line_match;
  assign insert_waiting[1] = |(line_match & ~leaving);

  // Bank summary of this cycle
  always_comb begin
    bank_miss = 16'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      bank_miss = bank_miss | ((entry_valid[entry] & ~entry_row_hit[entry]) ? entry_bank_select[entry] : 16'd0);
    end
  end

  // Oldest-entry count
  logic [ENTRIES-1:0] oldest_entry;
  logic               oldest_leaving;
  logic [7:0]         oldest_count;
  logic [7:0]         oldest_step;
  logic [1:0][7:0]    oldest_count_next;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : oldest
    assign oldest_entry[entry] = entry_valid[entry] & ~|(entry_valid & entry_older[entry]);
  end

  assign oldest_leaving       = |(leaving & oldest_entry);
  assign oldest_step          = (oldest_count == 8'd255) ? 8'd255 : oldest_count + 8'd1;
  assign oldest_count_next[0] = queue_empty ? 8'd0 : oldest_step;
  assign oldest_count_next[1] = (queue_empty | oldest_leaving) ? 8'd0 : oldest_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_count <= 8'd0;
    end else begin
      oldest_count <= oldest_count_next[issue];
    end
  end

  // Issue mask for the next cycle. An overdue channel lets only this cycle's oldest entry issue, and
  // a refresh lets no entry issue. We take the mask from this cycle's registers alone and apply it
  // at the flop beside the reset, after the issue select, to keep it out of the pick loop and off
  // the blocked path.
  logic [ENTRIES-1:0] entry_allowed;

  assign overdue_next  = (oldest_count >= age_limit);
  assign entry_allowed = refresh_hold ? '0 : overdue_next ? oldest_entry : '1;

  // Next state, without a command (index 0) and with the picked command (index 1)
  logic [1:0][ENTRIES-1:0]     entry_valid_next;
  logic [1:0][ENTRIES-1:0]     entry_row_hit_next;
  logic [1:0][ENTRIES-1:0]     entry_waiting_next;
  logic [1:0][ENTRIES-1:0]     entry_access_next;
  logic [1:0][ENTRIES-1:0]     entry_other_next;
  logic [1:0][ENTRIES-1:0]     entry_activate_next;
  logic [1:0]                  act_candidate_next;
  logic [1:0]                  queue_empty_next;
  logic [1:0][COUNT_WIDTH-1:0] entry_count_next;

  for (genvar issued = 0; issued < 2; issued++) begin : next
    logic [ENTRIES-1:0] leaving_now;
    logic [15:0]        precharge_now;
    logic               release_now;

    assign leaving_now   = (issued == 1) ? leaving : '0;
    assign precharge_now = (issued == 1) ? precharge_bank_select : 16'd0;
    assign release_now   = (issued == 1) && column_done;

    // The lowest free slot takes the flags of the insert
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_next
      logic        valid_kept;
      logic        row_hit_kept;
      logic        waiting_kept;
      logic        write;
      logic [15:0] bank_select;
      logic        valid;
      logic        row_hit;
      logic        waiting;
      logic        ready;
      logic        activate_bank;
      logic        precharge_bank;

      assign valid_kept   = entry_valid[entry] & ~leaving_now[entry];
      assign row_hit_kept = entry_hit_after[entry] & ~|(precharge_now & entry_bank_select[entry]);
      assign waiting_kept = entry_waiting[entry] & ~(release_now & (entry_predecessor[entry] == access_index));

      assign write       = slot_first[entry] ? insert_write : entry_write[entry];
      assign bank_select = slot_first[entry] ? insert_select : entry_bank_select[entry];
      assign valid       = slot_first[entry] ? insert_valid : valid_kept;
      assign row_hit     = slot_first[entry] ? insert_row_hit[issued] : row_hit_kept;
      assign waiting     = slot_first[entry] ? insert_waiting[issued] : waiting_kept;

      assign ready          = valid & ~waiting;
      assign activate_bank  = |(bank_select & bank_activate_ready[issued]);
      assign precharge_bank = |(bank_select & bank_precharge_ready[issued]);

      assign entry_valid_next[issued][entry]    = valid;
      assign entry_row_hit_next[issued][entry]  = row_hit;
      assign entry_waiting_next[issued][entry]  = waiting;
      assign entry_access_next[issued][entry]   = ready & row_hit & |(bank_select & (write ? bank_write_ready[issued] : bank_read_ready[issued]));
      assign entry_activate_next[issued][entry] = ready & ~row_hit & activate_bank;
      assign entry_other_next[issued][entry]    = ready & ~row_hit & (activate_bank | precharge_bank);
    end

    // A bank is closed only by the precharge of a request that stays until its activate, so a
    // closed bank that may activate always holds a candidate.
    assign act_candidate_next[issued] = |bank_activate_ready[issued];
    assign entry_count_next[issued]   = entry_count + COUNT_WIDTH'(insert_valid) - COUNT_WIDTH'(release_now);
    assign queue_empty_next[issued]   = (entry_count_next[issued] == '0);

    // Bank summary for the next cycle. A leaving entry is always a row hit, so it can only take
    // away a hit. A precharged bank is closed in the next cycle, where neither summary matters, so
    // the precharge is left out of both.
    logic [15:0] hit_kept;
    logic [15:0] miss_kept;
    logic [15:0] insert_hit;
    logic [15:0] insert_miss;

    always_comb begin
      hit_kept  = 16'd0;
      miss_kept = 16'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        hit_kept  = hit_kept | ((entry_valid[entry] & entry_hit_after[entry] & ~leaving_now[entry]) ? entry_bank_select[entry] : 16'd0);
        miss_kept = miss_kept | ((entry_valid[entry] & ~entry_hit_after[entry]) ? entry_bank_select[entry] : 16'd0);
      end
    end

    assign insert_hit  = (insert_valid & insert_row_hit[issued]) ? insert_select : 16'd0;
    assign insert_miss = (insert_valid & ~insert_row_hit[issued]) ? insert_select : 16'd0;

    assign bank_hit_next[issued]  = hit_kept | insert_hit;
    assign bank_miss_next[issued] = miss_kept | insert_miss;
  end

  // State registers
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid          <= '0;
      entry_row_hit        <= '0;
      entry_waiting        <= '0;
      entry_access_ready   <= '0;
      entry_other_ready    <= '0;
      entry_activate_ready <= '0;
      entry_count          <= '0;
      queue_empty          <= 1'b1;
      act_candidate        <= 1'b0;
    end else begin
      entry_valid          <= entry_valid_next[issue];
      entry_row_hit        <= entry_row_hit_next[issue];
      entry_waiting        <= entry_waiting_next[issue];
      entry_access_ready   <= entry_access_next[issue] & entry_allowed;
      entry_other_ready    <= entry_other_next[issue] & entry_allowed;
      entry_activate_ready <= entry_activate_next[issue] & entry_allowed;
      entry_count          <= entry_count_next[issue];
      queue_empty          <= queue_empty_next[issue];
      act_candidate        <= act_candidate_next[issue];
    end
  end

  assign queue_count = entry_count;

  // Burst position and line tail
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : progress
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_burst[entry] <= 2'd0;
        entry_tail[entry]  <= 1'b0;
      end else begin
        if (insert_here[entry]) begin
          entry_burst[entry] <= 2'd0;
        end else if (issue & access_grant[entry]) begin
          entry_burst[entry] <= entry_burst[entry] + 2'd1;
        end
        entry_tail[entry] <= insert_here[entry] | (entry_tail[entry] & ~(insert_valid & line_match[entry]));
      end
    end
  end

  // The activate of this cycle sets the row-hit bits of its bank and row one cycle later
  logic [ENTRIES-1:0] activated_next;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : activate_match
    assign activated_next[entry] = entry_valid[entry] & |(activate_bank_select & entry_bank_select[entry]) & (entry_row[entry] == grant_row);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_activated <= '0;
    end else begin
      entry_activated <= issue ? activated_next : '0;
    end
  end

  // Fields written once per insert
  // The first free slot loads the insert fields in every cycle, whether or not
  // a request is inserted, because the insert decision comes too late for a
  // clock gate's enable. The fields of a free slot are never read.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : fields
    logic                   field_clk;
    logic                   write;
    logic [3:0]             bank;
    logic [13:0]            row;
    logic [3:0]             column;
    logic [1:0]             last_burst;
    logic [INDEX_WIDTH-1:0] predecessor;

    clock_gate field_gate (
      .clk         (clk),
      .enable      (slot_first[entry] | reset),
      .test_enable (test_enable),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (reset) begin
        write       <= 1'b0;
        bank        <= 4'd0;
        row         <= 14'd0;
        column      <= 4'd0;
        last_burst  <= 2'd0;
        predecessor <= '0;
      end else begin
        write       <= insert_write;
        bank        <= insert_bank;
        row         <= insert_row;
        column      <= insert_column;
        last_burst  <= 2'(insert_bursts - 3'd1);
        predecessor <= insert_predecessor;
      end
    end

    assign entry_write[entry]       = write;
    assign entry_bank[entry]        = bank;
    assign entry_row[entry]         = row;
    assign entry_column[entry]      = column;
    assign entry_last_burst[entry]  = last_burst;
    assign entry_predecessor[entry] = predecessor;
  end

  // Age, one bit per pair of slots, set while the lower slot holds the older request
  for (genvar first = 0; first < ENTRIES; first++) begin : age_row
    assign entry_older[first][first] = 1'b0;

    for (genvar second = first + 1; second < ENTRIES; second++) begin : age_pair
      logic first_older;

      always_ff @(posedge clk) begin
        if (reset) begin
          first_older <= 1'b0;
        end else if (insert_here[first]) begin
          first_older <= 1'b0;
        end else if (insert_here[second]) begin
          first_older <= 1'b1;
        end
      end

      assign entry_older[first][second] = ~first_older;
      assign entry_older[second][first] = first_older;
    end
  end

  // Payload write, one cycle after the insert. A slot freed by its last column command has its
  // payload read in the next cycle, so the delay keeps a new write off that same edge.
  logic                   store_valid;
  logic [INDEX_WIDTH-1:0] store_index;
  logic [13:0]            store_word;
  logic                   store_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= insert_valid;
    end
  end

  clock_gate store_gate (
    .clk         (clk),
    .enable      (insert_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (reset) begin
      store_index <= '0;
      store_word  <= 14'd0;
    end else begin
      store_index <= insert_index;
      store_word  <= {insert_write, insert_bursts, insert_id};
    end
  end

  // Payload read with the slot granted in the last cycle. A refresh precharge reads nothing, so its
  // cmd_id is zero.
  logic                   read_enable;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable   <= 1'b0;
      read_index    <= '0;
      read_last     <= 1'b0;
      payload_valid <= 1'b0;
      payload_last  <= 1'b0;
    end else begin
      read_enable   <= issue & ~|refresh_select;
      read_index    <= grant_index;
      read_last     <= issue & column_done;
      payload_valid <= read_enable;
      payload_last  <= read_last;
    end
  end

  // Payload macro, of which the write flag and the spare bits are never read back
  logic [12:0] payload_word;

  if (QUEUE_DEPTH > 32) begin : wide_payload
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    regfile_64x64 payload (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (6'(read_index)),
      .read_data     (read_data),
      .write_enable  (store_valid),
      .write_address (6'(store_index)),
      .write_data    ({50'd0, store_word})
    );

    assign payload_word = read_data[12:0];
  end else begin : narrow_payload
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    regfile_32x46 payload (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (5'(read_index)),
      .read_data     (read_data),
      .write_enable  (store_valid),
      .write_address (5'(store_index)),
      .write_data    ({32'd0, store_word})
    );

    assign payload_word = read_data[12:0];
  end

  assign payload_id     = payload_word[9:0];
  assign payload_bursts = payload_word[12:10];

endmodule
