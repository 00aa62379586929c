// metadata_lookup in a synchronous setting for the equivalence proofs

module lookup_harness (
  input         reset,
  input         head_valid,
  input         head_write,
  input  [33:7] head_addr,
  input  [9:0]  head_id,
  input  [2:0]  head_bursts,
  output        head_take,
  input  [4:0]  queue_count,
  input  [2:0]  cleared_count,
  output        insert_valid,
  output        insert_write,
  output [3:0]  insert_bank,
  output [13:0] insert_row,
  output [3:0]  insert_column,
  output [9:0]  insert_id,
  output [2:0]  insert_bursts,
  output        cleared_valid,
  output [9:0]  cleared_id,
  output [1:0]  new_in_flight,
  input         miss_credit,
  input         replay_valid,
  input  [2:0]  replay_index,
  input         replay_write,
  input  [33:7] replay_addr,
  input  [9:0]  replay_id,
  input  [2:0]  replay_bursts,
  output        replay_take,
  output        retire_valid,
  output        retire_replay,
  output [2:0]  retire_index,
  output        retire_hit,
  output        retire_write,
  output [33:7] retire_addr,
  output [9:0]  retire_id,
  output [2:0]  retire_bursts,
  input         probe_wait,
  input         probe_replay,
  input         install_valid,
  input  [22:0] install_line,
  input  [63:0] install_data,
  output        install_done,
  input         writeback_full,
  output        writeback_load,
  output [22:0] writeback_line,
  output [63:0] writeback_word,
  output        init_done,
  output        pipeline_empty
);

  // Clock
  // One clock cycle takes two steps of the proof.
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // Inputs held for a cycle
  // They change only at rising edges, as they do behind the block's flops.
  reg         held_reset;
  reg         held_head_valid;
  reg         held_head_write;
  reg [33:7]  held_head_addr;
  reg [9:0]   held_head_id;
  reg [2:0]   held_head_bursts;
  reg [4:0]   held_queue_count;
  reg [2:0]   held_cleared_count;
  reg         held_miss_credit;
  reg         held_replay_valid;
  reg [2:0]   held_replay_index;
  reg         held_replay_write;
  reg [33:7]  held_replay_addr;
  reg [9:0]   held_replay_id;
  reg [2:0]   held_replay_bursts;
  reg         held_probe_wait;
  reg         held_probe_replay;
  reg         held_install_valid;
  reg [22:0]  held_install_line;
  reg [63:0]  held_install_data;
  reg         held_writeback_full;

  always @(posedge clk) begin
    held_reset          <= reset;
    held_head_valid     <= head_valid;
    held_head_write     <= head_write;
    held_head_addr      <= head_addr;
    held_head_id        <= head_id;
    held_head_bursts    <= head_bursts;
    held_queue_count    <= queue_count;
    held_cleared_count  <= cleared_count;
    held_miss_credit    <= miss_credit;
    held_replay_valid   <= replay_valid;
    held_replay_index   <= replay_index;
    held_replay_write   <= replay_write;
    held_replay_addr    <= replay_addr;
    held_replay_id      <= replay_id;
    held_replay_bursts  <= replay_bursts;
    held_probe_wait     <= probe_wait;
    held_probe_replay   <= probe_replay;
    held_install_valid  <= install_valid;
    held_install_line   <= install_line;
    held_install_data   <= install_data;
    held_writeback_full <= writeback_full;
  end

  // Victim word
  // The miss buffer takes it only with writeback_load, so the proof compares
  // it only then.
  wire [63:0] writeback_data;

  assign writeback_word = writeback_load ? writeback_data : 64'd0;

  // Scan enable is low in functional operation, as sign-off holds it.
  metadata_lookup lookup (
    .clk            (clk),
    .reset          (held_reset),
    .test_enable    (1'b0),
    .head_valid     (held_head_valid),
    .head_write     (held_head_write),
    .head_addr      (held_head_addr),
    .head_id        (held_head_id),
    .head_bursts    (held_head_bursts),
    .head_take      (head_take),
    .queue_count    (held_queue_count),
    .cleared_count  (held_cleared_count),
    .insert_valid   (insert_valid),
    .insert_write   (insert_write),
    .insert_bank    (insert_bank),
    .insert_row     (insert_row),
    .insert_column  (insert_column),
    .insert_id      (insert_id),
    .insert_bursts  (insert_bursts),
    .cleared_valid  (cleared_valid),
    .cleared_id     (cleared_id),
    .new_in_flight  (new_in_flight),
    .miss_credit    (held_miss_credit),
    .replay_valid   (held_replay_valid),
    .replay_index   (held_replay_index),
    .replay_write   (held_replay_write),
    .replay_addr    (held_replay_addr),
    .replay_id      (held_replay_id),
    .replay_bursts  (held_replay_bursts),
    .replay_take    (replay_take),
    .retire_valid   (retire_valid),
    .retire_replay  (retire_replay),
    .retire_index   (retire_index),
    .retire_hit     (retire_hit),
    .retire_write   (retire_write),
    .retire_addr    (retire_addr),
    .retire_id      (retire_id),
    .retire_bursts  (retire_bursts),
    .probe_wait     (held_probe_wait),
    .probe_replay   (held_probe_replay),
    .install_valid  (held_install_valid),
    .install_line   (held_install_line),
    .install_data   (held_install_data),
    .install_done   (install_done),
    .writeback_full (held_writeback_full),
    .writeback_load (writeback_load),
    .writeback_line (writeback_line),
    .writeback_data (writeback_data),
    .init_done      (init_done),
    .pipeline_empty (pipeline_empty)
  );

endmodule
