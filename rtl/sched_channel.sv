// One scheduler channel: intake, metadata lookup, request queue, bank state,
// command pick and completions. The miss buffer is shared and sits outside.

module sched_channel #(
  parameter int  QUEUE_DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               cold_reset,
  input  logic               test_enable,
  input  kauri_pkg::params_t params,
  input  logic               accept_enable,

  // L2 request port
  input  logic               l2_valid,
  output logic               l2_ready,
  input  logic               l2_write,
  input  logic [33:0]        l2_addr,
  input  logic [9:0]         l2_id,
  input  logic [2:0]         l2_bursts,

  // L2 completion port
  output logic               cpl_valid,
  output logic [9:0]         cpl_id,
  output logic [2:0]         cpl_bursts,

  // PHY port
  output logic               cmd_valid,
  output logic [1:0]         cmd_type,
  output logic [3:0]         cmd_bank,
  output logic [13:0]        cmd_addr,
  output logic               cmd_last,
  output logic [9:0]         cmd_id,
  input  logic               blocked,
  input  logic               refresh_request,
  output logic               refresh_ack,

  // miss buffer credit
  output logic [1:0]         new_in_flight,
  input  logic               miss_credit,

  // miss buffer replay offer
  input  logic               replay_valid,
  input  logic [2:0]         replay_index,
  input  logic               replay_write,
  input  logic [33:7]        replay_addr,
  input  logic [9:0]         replay_id,
  input  logic [2:0]         replay_bursts,
  output logic               replay_take,

  // miss buffer retire and probe
  output logic               retire_valid,
  output logic               retire_replay,
  output logic [2:0]         retire_index,
  output logic               retire_hit,
  output logic               retire_write,
  output logic [33:7]        retire_addr,
  output logic [9:0]         retire_id,
  output logic [2:0]         retire_bursts,
  input  logic               probe_wait,
  input  logic               probe_replay,

  // install and write-back
  input  logic               install_valid,
  input  logic [22:0]        install_line,
  input  logic [63:0]        install_data,
  output logic               install_done,
  input  logic               writeback_full,
  output logic               writeback_load,
  output logic [22:0]        writeback_line,
  output logic [63:0]        writeback_data,

  // status
  input  logic               miss_busy,
  output logic               init_done,
  output logic               idle,
  output logic [2:0]         faw_count,
  output logic               act_candidate
);

  // Intake to lookup
  logic        head_valid;
  logic        head_write;
  logic [33:7] head_addr;
  logic [9:0]  head_id;
  logic [2:0]  head_bursts;
  logic        head_take;
  logic        intake_empty;

  request_intake intake (
    .clk           (clk),
    .reset         (reset),
    .accept_enable (accept_enable),
    .l2_valid      (l2_valid),
    .l2_ready      (l2_ready),
    .l2_write      (l2_write),
    .l2_addr       (l2_addr),
    .l2_id         (l2_id),
    .l2_bursts     (l2_bursts),
    .head_valid    (head_valid),
    .head_write    (head_write),
    .head_addr     (head_addr),
    .head_id       (head_id),
    .head_bursts   (head_bursts),
    .head_take     (head_take),
    .empty         (intake_empty)
  );

  // Lookup to back end
  logic [COUNT_WIDTH-1:0] queue_count;
  logic [2:0]             cleared_count;
  logic                   insert_valid;
  logic                   insert_write;
  logic [3:0]             insert_bank;
  logic [13:0]            insert_row;
  logic [3:0]             insert_column;
  logic [9:0]             insert_id;
  logic [2:0]             insert_bursts;
  logic                   cleared_valid;
  logic [9:0]             cleared_id;
  logic                   pipeline_empty;

  metadata_lookup #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) lookup (
    .clk            (clk),
    .reset          (reset),
    .cold_reset     (cold_reset),
    .test_enable    (test_enable),
    .head_valid     (head_valid),
    .head_write     (head_write),
    .head_addr      (head_addr),
    .head_id        (head_id),
    .head_bursts    (head_bursts),
    .head_take      (head_take),
    .queue_count    (queue_count),
    .cleared_count  (cleared_count),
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
    .miss_credit    (miss_credit),
    .replay_valid   (replay_valid),
    .replay_index   (replay_index),
    .replay_write   (replay_write),
    .replay_addr    (replay_addr),
    .replay_id      (replay_id),
    .replay_bursts  (replay_bursts),
    .replay_take    (replay_take),
    .retire_valid   (retire_valid),
    .retire_replay  (retire_replay),
    .retire_index   (retire_index),
    .retire_hit     (retire_hit),
    .retire_write   (retire_write),
    .retire_addr    (retire_addr),
    .retire_id      (retire_id),
    .retire_bursts  (retire_bursts),
    .probe_wait     (probe_wait),
    .probe_replay   (probe_replay),
    .install_valid  (install_valid),
    .install_line   (install_line),
    .install_data   (install_data),
    .install_done   (install_done),
    .writeback_full (writeback_full),
    .writeback_load (writeback_load),
    .writeback_line (writeback_line),
    .writeback_data (writeback_data),
    .init_done      (init_done),
    .pipeline_empty (pipeline_empty)
  );

  // Queue, pick and bank state
  logic [QUEUE_DEPTH-1:0]                  entry_access_ready;
  logic [QUEUE_DEPTH-1:0]                  entry_other_ready;
  logic [QUEUE_DEPTH-1:0]                  entry_activate_ready;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] entry_older;
  logic [QUEUE_DEPTH-1:0]                  access_grant;
  logic [QUEUE_DEPTH-1:0]                  other_grant;
  logic                                    grant_access;
  logic                                    issue;
  logic                                    grant_write;
  logic [3:0]                              grant_bank;
  logic [13:0]                             grant_row;
  logic [5:0]                              grant_column;
  logic                                    grant_last;
  logic [15:0]                             access_bank_select;
  logic                                    access_write;
  logic [15:0]                             activate_bank_select;
  logic [15:0]                             precharge_bank_select;
  logic                                    insert_row_open;
  logic [1:0][15:0]                        bank_read_ready;
  logic [1:0][15:0]                        bank_write_ready;
  logic [1:0][15:0]                        bank_activate_ready;
  logic [1:0][15:0]                        bank_precharge_ready;
  logic [15:0]                             bank_miss;
  logic [1:0][15:0]                        bank_hit_next;
  logic [1:0][15:0]                        bank_miss_next;
  logic                                    overdue_next;
  logic                                    payload_valid;
  logic                                    payload_last;
  logic [9:0]                              payload_id;
  logic [2:0]                              payload_bursts;
  logic                                    queue_empty;
  logic                                    refresh_hold;
  logic [15:0]                             refresh_ready;
  logic [15:0]                             refresh_select;
  logic                                    all_precharged;

  request_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) queue (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (test_enable),
    .age_limit             (params.age_limit),
    .insert_valid          (insert_valid),
    .insert_write          (insert_write),
    .insert_bank           (insert_bank),
    .insert_row            (insert_row),
    .insert_column         (insert_column),
    .insert_id             (insert_id),
    .insert_bursts         (insert_bursts),
    .queue_count           (queue_count),
    .queue_empty           (queue_empty),
    .act_candidate         (act_candidate),
    .entry_access_ready    (entry_access_ready),
    .entry_other_ready     (entry_other_ready),
    .entry_activate_ready  (entry_activate_ready),
    .entry_older           (entry_older),
    .access_grant          (access_grant),
    .other_grant           (other_grant),
    .grant_access          (grant_access),
    .issue                 (issue),
    .grant_write           (grant_write),
    .grant_bank            (grant_bank),
    .grant_row             (grant_row),
    .grant_column          (grant_column),
    .grant_last            (grant_last),
    .refresh_hold          (refresh_hold),
    .refresh_select        (refresh_select),
    .access_bank_select    (access_bank_select),
    .access_write          (access_write),
    .activate_bank_select  (activate_bank_select),
    .precharge_bank_select (precharge_bank_select),
    .insert_row_open       (insert_row_open),
    .bank_read_ready       (bank_read_ready),
    .bank_write_ready      (bank_write_ready),
    .bank_activate_ready   (bank_activate_ready),
    .bank_precharge_ready  (bank_precharge_ready),
    .bank_miss             (bank_miss),
    .bank_hit_next         (bank_hit_next),
    .bank_miss_next        (bank_miss_next),
    .overdue_next          (overdue_next),
    .payload_valid         (payload_valid),
    .payload_last          (payload_last),
    .payload_id            (payload_id),
    .payload_bursts        (payload_bursts)
  );

  command_select #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) pick (
    .clk                  (clk),
    .reset                (reset),
    .entry_access_ready   (entry_access_ready),
    .entry_other_ready    (entry_other_ready),
    .entry_activate_ready (entry_activate_ready),
    .entry_older          (entry_older),
    .access_grant         (access_grant),
    .other_grant          (other_grant),
    .grant_access         (grant_access),
    .issue                (issue),
    .grant_write          (grant_write),
    .grant_bank           (grant_bank),
    .grant_row            (grant_row),
    .grant_column         (grant_column),
    .grant_last           (grant_last),
    .payload_valid        (payload_valid),
    .payload_id           (payload_id),
    .blocked              (blocked),
    .cmd_valid            (cmd_valid),
    .cmd_type             (cmd_type),
    .cmd_bank             (cmd_bank),
    .cmd_addr             (cmd_addr),
    .cmd_id               (cmd_id),
    .cmd_last             (cmd_last),
    .refresh_request      (refresh_request),
    .refresh_ack          (refresh_ack),
    .refresh_hold         (refresh_hold),
    .refresh_ready        (refresh_ready),
    .all_precharged       (all_precharged),
    .refresh_select       (refresh_select)
  );

  bank_state banks (
    .clk                   (clk),
    .reset                 (reset),
    .params                (params),
    .access_bank_select    (access_bank_select),
    .access_write          (access_write),
    .activate_bank_select  (activate_bank_select),
    .precharge_bank_select (precharge_bank_select),
    .grant_row             (grant_row),
    .issue                 (issue),
    .insert_bank           (insert_bank),
    .insert_row            (insert_row),
    .insert_row_open       (insert_row_open),
    .bank_miss             (bank_miss),
    .bank_hit_next         (bank_hit_next),
    .bank_miss_next        (bank_miss_next),
    .overdue_next          (overdue_next),
    .bank_read_ready       (bank_read_ready),
    .bank_write_ready      (bank_write_ready),
    .bank_activate_ready   (bank_activate_ready),
    .bank_precharge_ready  (bank_precharge_ready),
    .faw_count             (faw_count),
    .refresh_hold          (refresh_hold),
    .refresh_ready         (refresh_ready),
    .all_precharged        (all_precharged)
  );

  completion_merge completions (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .payload_valid  (payload_valid),
    .payload_last   (payload_last),
    .payload_id     (payload_id),
    .payload_bursts (payload_bursts),
    .cleared_valid  (cleared_valid),
    .cleared_id     (cleared_id),
    .cleared_count  (cleared_count),
    .cpl_valid      (cpl_valid),
    .cpl_id         (cpl_id),
    .cpl_bursts     (cpl_bursts)
  );

  // Channel idle for STATUS
  // The command and completion registers count as busy, so that a request
  // whose last command has left the queue keeps the channel busy until its
  // completion is on the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= intake_empty & pipeline_empty & queue_empty & (cleared_count == 3'd0) & ~miss_busy & ~cmd_valid & ~payload_valid & ~cpl_valid;
    end
  end

endmodule
