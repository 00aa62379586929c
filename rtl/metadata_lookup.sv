// Metadata pipeline of one channel. In M1 the arbiter gives the macro ports to a write slot, an
// install slot, a replay or the intake head. M2 compares the tags and selects the entry of every
// way beside the macros, and M3 picks the way and sends the request to the queue, to the cleared
// completions or to the miss buffer. Write hits merge into a write-combining register that later
// slots write back, and lookups bypass from it, because the macros have no write mask. A core
// reset alone keeps the cache as it is, so only a cold reset clears the dirty state and walks the
// tag rows.

module metadata_lookup #(
  parameter int QUEUE_DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   cold_reset,
  input  logic                   test_enable,

  // intake head
  input  logic                   head_valid,
  input  logic                   head_write,
  input  logic [33:7]            head_addr,
  input  logic [9:0]             head_id,
  input  logic [2:0]             head_bursts,
  output logic                   head_take,

  // back end occupancy
  input  logic [COUNT_WIDTH-1:0] queue_count,
  input  logic [2:0]             cleared_count,

  // queue insert at M3
  output logic                   insert_valid,
  output logic                   insert_write,
  output logic [3:0]             insert_bank,
  output logic [13:0]            insert_row,
  output logic [3:0]             insert_column,
  output logic [9:0]             insert_id,
  output logic [2:0]             insert_bursts,

  // cleared completion at M3
  output logic                   cleared_valid,
  output logic [9:0]             cleared_id,

  // miss buffer credit
  output logic [1:0]             new_in_flight,
  input  logic                   miss_credit,

  // replay offer
  input  logic                   replay_valid,
  input  logic [2:0]             replay_index,
  input  logic                   replay_write,
  input  logic [33:7]            replay_addr,
  input  logic [9:0]             replay_id,
  input  logic [2:0]             replay_bursts,
  output logic                   replay_take,

  // M3 retire and probe of older entries
  output logic                   retire_valid,
  output logic                   retire_replay,
  output logic [2:0]             retire_index,
  output logic                   retire_hit,
  output logic                   retire_write,
  output logic [33:7]            retire_addr,
  output logic [9:0]             retire_id,
  output logic [2:0]             retire_bursts,
  input  logic                   probe_wait,
  input  logic                   probe_replay,

  // install of a fill response
  input  logic                   install_valid,
  input  logic [22:0]            install_line,
  input  logic [63:0]            install_data,
  output logic                   install_done,
  input  logic                   writeback_full,
  output logic                   writeback_load,
  output logic [22:0]            writeback_line,
  output logic [63:0]            writeback_data,

  // status
  output logic                   init_done,
  output logic                   pipeline_empty
);

  // tag walk after a cold reset
  // The pending flag is not cleared by a core reset alone, so a walk that such a reset cuts short
  // starts again from row 0.
  logic [7:0] walk_row;
  logic       walk_pending;
  logic       walking;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_row     <= '0;
      walk_pending <= walk_pending || cold_reset;
      init_done    <= 1'b0;
    end else if (!init_done) begin
      walk_row     <= walk_row + 8'd1;
      walk_pending <= walk_pending && walk_row != 8'd255;
      init_done    <= !walk_pending || walk_row == 8'd255;
    end
  end

  assign walking = !init_done && walk_pending;

  // pipeline stage registers
  logic        m2_lookup;
  logic        m2_replay;
  logic [2:0]  m2_index;
  logic        m2_write;
  logic [33:7] m2_addr;
  logic [255:0] m2_set_select;
  logic [9:0]  m2_id;
  logic [2:0]  m2_bursts;
  logic        m2_slot1;
  logic        m2_slot2;

  logic        m3_lookup;
  logic        m3_replay;
  logic [2:0]  m3_index;
  logic        m3_write;
  logic [33:7] m3_addr;
  logic [9:0]  m3_id;
  logic [2:0]  m3_bursts;
  logic [3:0]  m3_hit;
  logic [3:0][2:0] m3_entry;
  logic [63:0] m3_word;
  logic        m3_slot2;
  logic [6:0]  m3_row;

  // write-combining register
  logic        combine_valid;
  logic        combine_dirty;
  logic [7:0]  combine_set;
  logic [1:0]  combine_way;
  logic [63:0] combine_word;

  // install state
  logic        install_started;
  logic [1:0]  victim_way;
  logic [3:0]  new_tag_valid;
  logic [3:0][14:0] new_tag;
  logic [6:0]  install_row;

  // replacement rows, tree in bits 2:0 and dirty ways in bits 6:3
  wire  [255:0][6:0] replacement;
  logic              row_write;
  logic [6:0]        row_value;
  logic [6:0]        set_row;
  logic [6:0]        row_read;

  // macro ports
  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_address;
  logic [127:0] tag_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] tag_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]   data_enable;
  logic [3:0]   data_write;
  logic [7:0]   data_address;
  logic [63:0]  data_write_data;
  logic [3:0][63:0] data_read_data;

  function automatic logic [2:0] saturate(input logic [3:0] entry);
    saturate = (entry > 4'd4) ? 3'd4 : entry[2:0];
  endfunction

  // M3 outcome
  logic [7:0]  m3_set;
  logic        m3_hit_any;
  logic [1:0]  m3_way;
  logic        m3_complete;
  logic        m3_merge;
  logic        combine_holds_m3;
  logic [2:0]  combine_entry;
  logic [2:0]  selected_entry;
  logic [2:0]  m3_count;
  logic [63:0] merged_word;

  assign m3_set      = m3_addr[18:11];
  assign m3_hit_any  = |m3_hit;
  assign m3_way      = {m3_hit[3] || m3_hit[2], m3_hit[3] || m3_hit[1]};
  assign m3_complete = m3_lookup && m3_hit_any && !probe_wait && !probe_replay;
  assign m3_merge    = m3_complete && m3_write && !reset;

  assign combine_holds_m3 = combine_valid && combine_set == m3_set && combine_way == m3_way;
  assign combine_entry    = saturate(combine_word[4*m3_addr[10:7] +: 4]);

  // way select with the second bypass
  always_comb begin
    selected_entry = '0;
    for (int way = 0; way < 4; way++) begin
      if (m3_hit[way]) begin
        if (combine_valid && combine_set == m3_set && combine_way == way[1:0])
          selected_entry = selected_entry | combine_entry;
        else
          selected_entry = selected_entry | m3_entry[way];
      end
    end
  end

  assign m3_count = m3_write ? saturate({1'b0, m3_bursts}) : selected_entry;

  // The entry is written through fixed slices. Yosys reads a variable part-select write as a shift
  // by a negative offset, and its Verilog output of that shift simulates as zero.
  always_comb begin
    merged_word = combine_holds_m3 ? combine_word : m3_word;
    for (int entry = 0; entry < 16; entry++) begin
      if (m3_addr[10:7] == 4'(entry))
        merged_word[4*entry +: 4] = {1'b0, m3_bursts};
    end
  end

  // queue insert and cleared completion
  assign insert_valid  = m3_complete && m3_count != 3'd0;
  assign insert_write  = m3_write;
  assign insert_bank   = {m3_addr[12:11], m3_addr[14:13]};
  assign insert_row    = m3_addr[28:15];
  assign insert_column = m3_addr[10:7];
  assign insert_id     = m3_id;
  assign insert_bursts = m3_count;
  assign cleared_valid = m3_complete && m3_count == 3'd0;
  assign cleared_id    = m3_id;

  // retire to the miss buffer
  assign retire_valid  = m3_lookup;
  assign retire_replay = m3_replay;
  assign retire_index  = m3_index;
  assign retire_hit    = m3_hit_any;
  assign retire_write  = m3_write;
  assign retire_addr   = m3_addr;
  assign retire_id     = m3_id;
  assign retire_bursts = m3_bursts;

  assign new_in_flight  = {1'b0, m2_lookup && !m2_replay} + {1'b0, m3_lookup && !m3_replay};
  assign pipeline_empty = !m2_lookup && !m3_lookup;

  // credits
  logic [COUNT_WIDTH:0] queue_used;
  logic [3:0]           cleared_used;
  logic [1:0]           lookups_in_flight;
  logic                 lookup_credit;

  assign lookups_in_flight = {1'b0, m2_lookup} + {1'b0, m3_lookup};
  assign queue_used        = {1'b0, queue_count} + (COUNT_WIDTH + 1)'(lookups_in_flight);
  assign cleared_used      = {1'b0, cleared_count} + {2'b0, lookups_in_flight};
  assign lookup_credit     = queue_used < (COUNT_WIDTH + 1)'(QUEUE_DEPTH) && cleared_used < 4'd4;

  // install conditions
  logic [7:0] install_set;
  logic       same_set_in_flight;
  logic       combine_dirty_in_set;
  logic       install_waiting;

  assign install_set          = install_line[7:0];
  assign same_set_in_flight   = (m2_lookup && m2_addr[18:11] == install_set) || (m3_lookup && m3_set == install_set);
  assign combine_dirty_in_set = combine_valid && combine_dirty && combine_set == install_set;
  assign install_waiting      = init_done && install_valid && !install_started && !writeback_full && !same_set_in_flight;

  // port arbiter
  logic evict_write;
  logic forced_write;
  logic slot1_go;
  logic slot2_go;
  logic install_slot;
  logic replay_ready;
  logic head_ready;
  logic replay_go;
  logic head_go;
  logic idle_write;
  logic write_slot;
  logic lookup_go;

  assign evict_write  = m3_merge && combine_dirty && !combine_holds_m3;
  assign forced_write = evict_write || (install_waiting && combine_dirty_in_set);
  assign slot1_go     = install_waiting && !combine_dirty_in_set && !forced_write;
  assign slot2_go     = install_started && !m2_slot1 && !forced_write && !reset;
  assign install_slot = slot1_go || slot2_go;

  assign replay_ready = replay_valid && lookup_credit && !(install_valid && replay_addr[18:11] == install_set);
  assign head_ready   = head_valid && lookup_credit && miss_credit && !(install_valid && head_addr[18:11] == install_set);

  assign replay_go  = init_done && !forced_write && !install_slot && replay_ready;
  assign head_go    = init_done && !forced_write && !install_slot && !replay_ready && head_ready;
  assign idle_write = init_done && !forced_write && !install_slot && !replay_ready && !head_ready && combine_dirty;
  assign write_slot = (forced_write || idle_write) && !reset;
  assign lookup_go  = replay_go || head_go;

  assign replay_take  = replay_go;
  assign head_take    = head_go;
  assign install_done = slot2_go;

  // M1 request
  logic        m1_write;
  logic [33:7] m1_addr;
  logic [9:0]  m1_id;
  logic [2:0]  m1_bursts;

  assign m1_write  = replay_go ? replay_write  : head_write;
  assign m1_addr   = install_slot ? {install_line, 4'b0} : replay_go ? replay_addr : head_addr;
  assign m1_id     = replay_go ? replay_id     : head_id;
  assign m1_bursts = replay_go ? replay_bursts : head_bursts;

  // tag macro port
  assign tag_enable  = walking || lookup_go || install_slot;
  assign tag_write   = walking || slot2_go;
  assign tag_address = walking ? walk_row : m1_addr[18:11];

  always_comb begin
    tag_write_data = '0;
    if (!walking) begin
      for (int way = 0; way < 4; way++) begin
        tag_write_data[32*way + 31]  = new_tag_valid[way];
        tag_write_data[32*way +: 15] = new_tag[way];
      end
    end
  end

  // data macro ports
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      data_write[way]  = (slot2_go && victim_way == way[1:0]) || (write_slot && combine_way == way[1:0]);
      data_enable[way] = lookup_go || slot1_go || data_write[way];
    end
  end

  assign data_address    = write_slot ? combine_set : m1_addr[18:11];
  assign data_write_data = write_slot ? combine_word : install_data;

  sram_256x128 tag_memory (
    .clk          (clk),
    .chip_enable  (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data)
  );

  for (genvar way = 0; way < 4; way++) begin : data_way
    sram_256x64 data_memory (
      .clk          (clk),
      .chip_enable  (data_enable[way]),
      .write_enable (data_write[way]),
      .address      (data_address),
      .write_data   (data_write_data),
      .read_data    (data_read_data[way])
    );
  end

  // M2 stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      m2_lookup <= 1'b0;
      m2_replay <= 1'b0;
      m2_index  <= '0;
      m2_write  <= 1'b0;
      m2_id     <= '0;
      m2_bursts <= '0;
      m2_slot1  <= 1'b0;
    end else begin
      m2_lookup <= lookup_go;
      m2_replay <= replay_go;
      m2_index  <= replay_index;
      m2_write  <= m1_write;
      m2_id     <= m1_id;
      m2_bursts <= m1_bursts;
      m2_slot1  <= slot1_go;
    end
  end

  // Slot 2 goes on to M3 through a core reset alone, so an install that wrote its macros just
  // before the reset still writes its replacement row.
  always_ff @(posedge clk) begin
    if (cold_reset) begin
      m2_addr  <= '0;
      m2_slot2 <= 1'b0;
      m3_addr  <= '0;
      m3_slot2 <= 1'b0;
    end else begin
      m2_addr  <= m1_addr;
      m2_slot2 <= slot2_go;
      m3_addr  <= m2_addr;
      m3_slot2 <= m2_slot2;
    end
  end

  // one-hot M2 set
  // The set index comes late from the arbiter, so it is only decoded here and the row select
  // happens at M2 as an AND-OR. The register follows m2_addr in every cycle, reset included.
  logic [255:0] m1_set_select;

  always_comb begin
    for (int set = 0; set < 256; set++)
      m1_set_select[set] = m1_addr[18:11] == 8'(set);
  end

  always_ff @(posedge clk) begin
    if (reset)
      m2_set_select <= 256'd1;
    else
      m2_set_select <= m1_set_select;
  end

  // M2 tag compare and entry select
  logic [7:0]       m2_set;
  wire  [3:0]       way_valid;
  wire  [3:0][14:0] way_tag;
  wire  [3:0]       way_hit;
  wire  [3:0][63:0] way_word;
  wire  [3:0][2:0]  way_entry;
  logic [63:0]      hit_word;

  assign m2_set = m2_addr[18:11];

  for (genvar way = 0; way < 4; way++) begin : compare
    logic [63:0] word;

    assign way_valid[way] = tag_read_data[32*way + 31];
    assign way_tag[way]   = tag_read_data[32*way +: 15];
    assign way_hit[way]   = way_valid[way] && way_tag[way] == m2_addr[33:19];
    assign word           = (combine_valid && combine_set == m2_set && combine_way == 2'(way)) ? combine_word : data_read_data[way];
    assign way_word[way]  = way_hit[way] ? word : 64'b0;
    assign way_entry[way] = saturate(word[4*m2_addr[10:7] +: 4]);
  end

  assign hit_word = way_word[0] | way_word[1] | way_word[2] | way_word[3];

  // M3 stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      m3_lookup <= 1'b0;
      m3_replay <= 1'b0;
      m3_index  <= '0;
      m3_write  <= 1'b0;
      m3_id     <= '0;
      m3_bursts <= '0;
      m3_hit    <= '0;
      m3_entry  <= '0;
      m3_row    <= '0;
    end else begin
      m3_lookup <= m2_lookup;
      m3_replay <= m2_replay;
      m3_index  <= m2_index;
      m3_write  <= m2_write;
      m3_id     <= m2_id;
      m3_bursts <= m2_bursts;
      m3_hit    <= m2_lookup ? way_hit : 4'b0;
      m3_entry  <= way_entry;
      m3_row    <= row_read;
    end
  end

  // word of a write hit
  logic word_load;
  logic word_clock;

  assign word_load = m2_lookup && m2_write;

  clock_gate word_gate (
    .clk         (clk),
    .enable      (word_load || reset),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (reset)
      m3_word <= '0;
    else
      m3_word <= hit_word;
  end

  // replacement row read at M2
  // A lookup takes the row that M3 writes in this cycle from the write bus, because the array updates only at the end
  // of it. Slot 1 reads the array directly, which is safe because no lookup of its set is in M2 or M3.
  always_comb begin
    set_row = '0;
    for (int set = 0; set < 256; set++)
      set_row = set_row | (replacement[set] & {7{m2_set_select[set]}});
  end

  assign row_read = (row_write && m3_set == m2_set) ? row_value : set_row;

  // victim choice at M2 of slot 1
  logic [2:0] victim_tree;
  logic [1:0] victim;
  logic       victim_dirty;

  assign victim_tree = set_row[2:0];

  always_comb begin
    if (!way_valid[0])
      victim = 2'd0;
    else if (!way_valid[1])
      victim = 2'd1;
    else if (!way_valid[2])
      victim = 2'd2;
    else if (!way_valid[3])
      victim = 2'd3;
    else if (victim_tree[0])
      victim = {1'b1, victim_tree[2]};
    else
      victim = {1'b0, victim_tree[1]};
  end

  assign victim_dirty   = way_valid[victim] && set_row[3 + victim];
  assign writeback_load = m2_slot1 && victim_dirty && !reset;
  assign writeback_line = {way_tag[victim], m2_set};
  assign writeback_data = data_read_data[victim];

  // install registers
  logic install_clock;

  always_ff @(posedge clk) begin
    if (reset)
      install_started <= 1'b0;
    else if (slot1_go)
      install_started <= 1'b1;
    else if (slot2_go)
      install_started <= 1'b0;
  end

  clock_gate install_gate (
    .clk         (clk),
    .enable      (m2_slot1 || cold_reset),
    .test_enable (test_enable),
    .gated_clk   (install_clock)
  );

  always_ff @(posedge install_clock) begin
    if (cold_reset) begin
      victim_way    <= '0;
      install_row   <= '0;
      new_tag_valid <= '0;
      new_tag       <= '0;
    end else begin
      victim_way  <= victim;
      install_row <= set_row;
      for (int way = 0; way < 4; way++) begin
        new_tag_valid[way] <= way_valid[way] || victim == way[1:0];
        new_tag[way]       <= (victim == way[1:0]) ? m2_addr[33:19] : way_tag[way];
      end
    end
  end

  // write-combining register
  logic combine_clock;

  always_ff @(posedge clk) begin
    if (cold_reset) begin
      combine_valid <= 1'b0;
      combine_dirty <= 1'b0;
    end else if (m3_merge) begin
      combine_valid <= 1'b1;
      combine_dirty <= 1'b1;
    end else if (slot2_go && combine_set == install_set && combine_way == victim_way) begin
      combine_valid <= 1'b0;
    end else if (write_slot) begin
      combine_dirty <= 1'b0;
    end
  end

  clock_gate combine_gate (
    .clk         (clk),
    .enable      (m3_merge || cold_reset),
    .test_enable (test_enable),
    .gated_clk   (combine_clock)
  );

  always_ff @(posedge combine_clock) begin
    if (cold_reset) begin
      combine_set  <= '0;
      combine_way  <= '0;
      combine_word <= '0;
    end else begin
      combine_set  <= m3_set;
      combine_way  <= m3_way;
      combine_word <= merged_word;
    end
  end

  // replacement row write at M3
  // An install marks its way when slot 2 reaches M3, which no lookup can occupy, so the rows need one write port.
  // That write goes ahead in the first cycle of a core reset, because the install wrote its tag and data
  // macros in the cycle before.
  always_comb begin
    row_write = (m3_lookup && m3_hit_any && !reset) || m3_slot2;
    if (m3_slot2) begin
      row_value    = install_row;
      row_value[0] = !victim_way[1];
      if (victim_way[1])
        row_value[2] = !victim_way[0];
      else
        row_value[1] = !victim_way[0];
      row_value[3 + victim_way] = 1'b0;
    end else begin
      row_value    = m3_row;
      row_value[0] = !m3_way[1];
      if (m3_way[1])
        row_value[2] = !m3_way[0];
      else
        row_value[1] = !m3_way[0];
      if (m3_merge)
        row_value[3 + m3_way] = 1'b1;
    end
    if (cold_reset)
      row_value = '0;
  end

  for (genvar set = 0; set < 256; set++) begin : replacement_row
    logic       row_clock;
    logic [6:0] row;

    clock_gate row_gate (
      .clk         (clk),
      .enable      ((row_write && m3_set == 8'(set)) || cold_reset),
      .test_enable (test_enable),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock)
      row <= row_value;

    assign replacement[set] = row;
  end

endmodule
