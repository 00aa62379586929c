// Miss buffer and fill port shared by both channels. Eight entries hold missed requests in the
// states fill, join and replay, ordered by an age matrix. The fill port output register takes the
// write-back register first and then the oldest fill entry not yet sent. A fill response waits in
// one register until the install of its channel is done, and then every entry of its line replays.
// A core reset alone keeps a write-back, in its register or in the output register, since it may
// hold the only copy of a dirty word.

module miss_buffer (
  input  logic                clk,
  input  logic                reset,
  input  logic                cold_reset,
  input  logic                test_enable,

  // credits, per channel
  input  logic [1:0][1:0]     new_in_flight,
  output logic [1:0]          miss_credit,

  // replay offer, per channel
  output logic [1:0]          replay_valid,
  output logic [1:0][2:0]     replay_index,
  output logic [1:0]          replay_write,
  output logic [1:0][33:7]    replay_addr,
  output logic [1:0][9:0]     replay_id,
  output logic [1:0][2:0]     replay_bursts,
  input  logic [1:0]          replay_take,

  // M3 retire and probe, per channel
  input  logic [1:0]          retire_valid,
  input  logic [1:0]          retire_replay,
  input  logic [1:0][2:0]     retire_index,
  input  logic [1:0]          retire_hit,
  input  logic [1:0]          retire_write,
  input  logic [1:0][33:7]    retire_addr,
  input  logic [1:0][9:0]     retire_id,
  input  logic [1:0][2:0]     retire_bursts,
  output logic [1:0]          probe_wait,
  output logic [1:0]          probe_replay,

  // install offer and write-back register
  output logic [1:0]          install_valid,
  output logic [22:0]         install_line,
  output logic [63:0]         install_data,
  input  logic [1:0]          install_done,
  output logic                writeback_full,
  input  logic [1:0]          writeback_load,
  input  logic [1:0][22:0]    writeback_line,
  input  logic [1:0][63:0]    writeback_data,

  // status
  output logic [1:0]          channel_busy,

  // fill request port
  output logic                fill_req_valid,
  input  logic                fill_req_ready,
  output logic                fill_req_write,
  output logic                fill_req_channel,
  output logic [22:0]         fill_req_addr,
  output logic [2:0]          fill_req_tag,
  output logic [63:0]         fill_req_data,

  // fill response port
  input  logic                fill_rsp_valid,
  output logic                fill_rsp_ready,
  input  logic [2:0]          fill_rsp_tag,
  input  logic [63:0]         fill_rsp_data
);

  localparam logic [1:0] STATE_FILL   = 2'd0;
  localparam logic [1:0] STATE_JOIN   = 2'd1;
  localparam logic [1:0] STATE_REPLAY = 2'd2;

  // entry state
  logic [7:0]  entry_valid;
  logic [1:0]  entry_state [8];
  logic [7:0]  entry_in_flight;
  logic [7:0]  entry_sent;
  logic [7:0]  entry_waiting;
  logic [7:0]  entry_replaying;

  // age matrix by column, bit r of older_than[c] is set when entry r is older than entry c
  logic [7:0]  older_than [8];

  // entry payload
  wire  [7:0]  entry_channel;
  wire  [7:0]  entry_write;
  wire  [33:7] entry_addr [8];
  wire  [9:0]  entry_id [8];
  wire  [2:0]  entry_bursts [8];

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      entry_waiting[entry]   = entry_valid[entry] && entry_state[entry] != STATE_REPLAY;
      entry_replaying[entry] = entry_valid[entry] && entry_state[entry] == STATE_REPLAY;
    end
  end

  // credits
  logic [3:0] valid_count;
  logic [3:0] new_count;

  always_comb begin
    valid_count = '0;
    for (int entry = 0; entry < 8; entry++)
      valid_count = valid_count + {3'b0, entry_valid[entry]};
  end

  assign new_count      = valid_count + {2'b0, new_in_flight[0]} + {2'b0, new_in_flight[1]};
  assign miss_credit[0] = new_count <= 4'd7;
  assign miss_credit[1] = new_count <= 4'd6;

  // replay offer and M3 probe, one lane per channel
  logic [1:0]      park;
  logic [1:0][1:0] park_state;
  logic [1:0]      allocate;
  logic [1:0]      requeue;
  logic [1:0]      release_entry;
  logic [1:0][7:0] channel_entries;

  for (genvar channel = 0; channel < 2; channel++) begin : lane
    logic [7:0]  ready;
    logic [7:0]  oldest;
    logic [7:0]  same_line;
    logic [7:0]  considered;
    logic [2:0]  index;
    logic        write;
    logic [33:7] addr;
    logic [9:0]  id;
    logic [2:0]  bursts;

    assign channel_entries[channel] = entry_valid & (channel == 1 ? entry_channel : ~entry_channel);
    assign channel_busy[channel]    = |channel_entries[channel];

    // oldest entry ready to replay
    assign ready = channel_entries[channel] & entry_replaying & ~entry_in_flight;

    always_comb begin
      index  = '0;
      write  = 1'b0;
      addr   = '0;
      id     = '0;
      bursts = '0;
      for (int entry = 0; entry < 8; entry++) begin
        oldest[entry] = ready[entry] && (ready & older_than[entry]) == 8'b0;
        if (oldest[entry]) begin
          index  = index | 3'(entry);
          write  = write | entry_write[entry];
          addr   = addr | entry_addr[entry];
          id     = id | entry_id[entry];
          bursts = bursts | entry_bursts[entry];
        end
      end
    end

    assign replay_valid[channel]  = |ready;
    assign replay_index[channel]  = index;
    assign replay_write[channel]  = write;
    assign replay_addr[channel]   = addr;
    assign replay_id[channel]     = id;
    assign replay_bursts[channel] = bursts;

    // older entries of the line at M3, every entry of the channel for a new request
    always_comb begin
      for (int entry = 0; entry < 8; entry++)
        same_line[entry] = entry_addr[entry][33:11] == retire_addr[channel][33:11];
    end

    assign considered = channel_entries[channel] & same_line
                        & (retire_replay[channel] ? older_than[retire_index[channel]] : 8'hff);

    assign probe_wait[channel]   = retire_valid[channel] && |(considered & entry_waiting);
    assign probe_replay[channel] = retire_valid[channel] && |(considered & entry_replaying);

    assign park[channel]          = retire_valid[channel] && (probe_wait[channel] || probe_replay[channel] || !retire_hit[channel]);
    assign park_state[channel]    = probe_wait[channel] ? STATE_JOIN : probe_replay[channel] ? STATE_REPLAY : STATE_FILL;
    assign allocate[channel]      = park[channel] && !retire_replay[channel];
    assign requeue[channel]       = park[channel] && retire_replay[channel];
    assign release_entry[channel] = retire_valid[channel] && retire_replay[channel] && !park[channel];
  end

  // allocation, lowest free entry first and channel 0 first
  logic [7:0]      free_first;
  logic [7:0]      free_second;
  logic [1:0][7:0] allocate_onehot;
  logic [7:0]      allocate_any;

  assign free_first  = ~entry_valid & (entry_valid + 8'd1);
  assign free_second = ~(entry_valid | free_first) & ((entry_valid | free_first) + 8'd1);

  assign allocate_onehot[0] = allocate[0] ? free_first : 8'b0;
  assign allocate_onehot[1] = !allocate[1] ? 8'b0 : allocate[0] ? free_second : free_first;
  assign allocate_any       = allocate_onehot[0] | allocate_onehot[1];

  // fill response register
  logic        response_valid;
  logic [2:0]  response_tag;
  logic [63:0] response_data;
  logic        response_load;
  logic        response_clock;
  logic        installed;
  logic [7:0]  installed_entries;

  assign fill_rsp_ready = !response_valid;
  assign response_load  = fill_rsp_valid && !response_valid;
  assign installed      = |install_done;

  always_ff @(posedge clk) begin
    if (reset)
      response_valid <= 1'b0;
    else if (response_load)
      response_valid <= 1'b1;
    else if (installed)
      response_valid <= 1'b0;
  end

  clock_gate response_gate (
    .clk         (clk),
    .enable      (response_load || reset),
    .test_enable (test_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset) begin
      response_tag  <= '0;
      response_data <= '0;
    end else begin
      response_tag  <= fill_rsp_tag;
      response_data <= fill_rsp_data;
    end
  end

  assign install_line     = entry_addr[response_tag][33:11];
  assign install_data     = response_data;
  assign install_valid[0] = response_valid && !entry_channel[response_tag];
  assign install_valid[1] = response_valid && entry_channel[response_tag];

  // every entry of the installed line, which belongs to the channel of the response
  always_comb begin
    for (int entry = 0; entry < 8; entry++)
      installed_entries[entry] = installed && entry_valid[entry] && entry_channel[entry] == entry_channel[response_tag]
                                 && entry_addr[entry][33:11] == install_line;
  end

  // write-back register
  logic        writeback_channel;
  logic [22:0] writeback_address;
  logic [63:0] writeback_word;
  logic        writeback_take;
  logic        writeback_clock;

  always_ff @(posedge clk) begin
    if (cold_reset)
      writeback_full <= 1'b0;
    else if (|writeback_load)
      writeback_full <= 1'b1;
    else if (writeback_take)
      writeback_full <= 1'b0;
  end

  clock_gate writeback_gate (
    .clk         (clk),
    .enable      (|writeback_load || cold_reset),
    .test_enable (test_enable),
    .gated_clk   (writeback_clock)
  );

  always_ff @(posedge writeback_clock) begin
    if (cold_reset) begin
      writeback_channel <= 1'b0;
      writeback_address <= '0;
      writeback_word    <= '0;
    end else begin
      writeback_channel <= writeback_load[1];
      writeback_address <= writeback_load[1] ? writeback_line[1] : writeback_line[0];
      writeback_word    <= writeback_load[1] ? writeback_data[1] : writeback_data[0];
    end
  end

  // oldest fill entry not yet sent
  logic [7:0]  fill_ready;
  logic [7:0]  fill_oldest;
  logic        fill_any;
  logic        fill_channel;
  logic [22:0] fill_address;
  logic [2:0]  fill_index;

  always_comb begin
    for (int entry = 0; entry < 8; entry++)
      fill_ready[entry] = entry_valid[entry] && entry_state[entry] == STATE_FILL && !entry_sent[entry];
  end

  assign fill_any = |fill_ready;

  always_comb begin
    fill_channel = 1'b0;
    fill_address = '0;
    fill_index   = '0;
    for (int entry = 0; entry < 8; entry++) begin
      fill_oldest[entry] = fill_ready[entry] && (fill_ready & older_than[entry]) == 8'b0;
      if (fill_oldest[entry]) begin
        fill_channel = fill_channel | entry_channel[entry];
        fill_address = fill_address | entry_addr[entry][33:11];
        fill_index   = fill_index | 3'(entry);
      end
    end
  end

  // fill port output register
  logic output_free;
  logic output_load;
  logic output_clock;
  logic fill_send;

  assign output_free    = (!fill_req_valid || fill_req_ready) && !reset;
  assign output_load    = output_free && (writeback_full || fill_any || fill_req_valid);
  assign writeback_take = output_free && writeback_full;
  assign fill_send      = output_free && !writeback_full && fill_any;

  clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load || reset),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  // A core reset alone drops a fill read here and holds a write-back
  always_ff @(posedge output_clock) begin
    if (cold_reset || (reset && !fill_req_write) || (!reset && !(writeback_full || fill_any))) begin
      fill_req_valid   <= 1'b0;
      fill_req_write   <= 1'b0;
      fill_req_channel <= 1'b0;
      fill_req_addr    <= '0;
      fill_req_tag     <= '0;
      fill_req_data    <= '0;
    end else if (!reset && writeback_full) begin
      fill_req_valid   <= 1'b1;
      fill_req_write   <= 1'b1;
      fill_req_channel <= writeback_channel;
      fill_req_addr    <= writeback_address;
      fill_req_tag     <= '0;
      fill_req_data    <= writeback_word;
    end else if (!reset) begin
      fill_req_valid   <= 1'b1;
      fill_req_write   <= 1'b0;
      fill_req_channel <= fill_channel;
      fill_req_addr    <= fill_address;
      fill_req_tag     <= fill_index;
      fill_req_data    <= '0;
    end
  end

  // entry control
  logic [1:0][7:0] take_onehot;
  logic [1:0][7:0] retire_onehot;

  for (genvar channel = 0; channel < 2; channel++) begin : decode
    assign take_onehot[channel]   = replay_take[channel] ? 8'b1 << replay_index[channel] : 8'b0;
    assign retire_onehot[channel] = 8'b1 << retire_index[channel];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid     <= '0;
      entry_in_flight <= '0;
      entry_sent      <= '0;
      for (int entry = 0; entry < 8; entry++)
        entry_state[entry] <= STATE_FILL;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (allocate_any[entry]) begin
          entry_valid[entry]     <= 1'b1;
          entry_state[entry]     <= allocate_onehot[1][entry] ? park_state[1] : park_state[0];
          entry_in_flight[entry] <= 1'b0;
          entry_sent[entry]      <= 1'b0;
        end else if ((requeue[0] && retire_onehot[0][entry]) || (requeue[1] && retire_onehot[1][entry])) begin
          entry_state[entry]     <= (requeue[1] && retire_onehot[1][entry]) ? park_state[1] : park_state[0];
          entry_in_flight[entry] <= 1'b0;
          entry_sent[entry]      <= 1'b0;
        end else if ((release_entry[0] && retire_onehot[0][entry]) || (release_entry[1] && retire_onehot[1][entry])) begin
          entry_valid[entry]     <= 1'b0;
          entry_in_flight[entry] <= 1'b0;
        end else if (installed_entries[entry]) begin
          entry_state[entry] <= STATE_REPLAY;
        end else begin
          if (take_onehot[0][entry] || take_onehot[1][entry])
            entry_in_flight[entry] <= 1'b1;
          if (fill_send && fill_index == 3'(entry))
            entry_sent[entry] <= 1'b1;
        end
      end
    end
  end

  // a new entry is younger than every valid one, and one of channel 1 is younger than one of channel 0
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int column = 0; column < 8; column++)
        older_than[column] <= '0;
    end else begin
      for (int column = 0; column < 8; column++) begin
        if (allocate_onehot[0][column])
          older_than[column] <= entry_valid;
        else if (allocate_onehot[1][column])
          older_than[column] <= entry_valid | allocate_onehot[0];
        else
          older_than[column] <= older_than[column] & ~allocate_any;
      end
    end
  end

  // entry payload, one gated bank per entry
  for (genvar entry = 0; entry < 8; entry++) begin : payload
    logic        load;
    logic        gated_clock;
    logic        channel;
    logic        write;
    logic [33:7] addr;
    logic [9:0]  id;
    logic [2:0]  bursts;

    assign load = allocate_any[entry];

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (load || reset),
      .test_enable (test_enable),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        channel <= 1'b0;
        write   <= 1'b0;
        addr    <= '0;
        id      <= '0;
        bursts  <= '0;
      end else begin
        channel <= allocate_onehot[1][entry];
        write   <= allocate_onehot[1][entry] ? retire_write[1] : retire_write[0];
        addr    <= allocate_onehot[1][entry] ? retire_addr[1] : retire_addr[0];
        id      <= allocate_onehot[1][entry] ? retire_id[1] : retire_id[0];
        bursts  <= allocate_onehot[1][entry] ? retire_bursts[1] : retire_bursts[0];
      end
    end

    assign entry_channel[entry] = channel;
    assign entry_write[entry]   = write;
    assign entry_addr[entry]    = addr;
    assign entry_id[entry]      = id;
    assign entry_bursts[entry]  = bursts;
  end

endmodule
