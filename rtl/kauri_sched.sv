// Kauri-SCHED top level, two channels with a shared miss buffer and APB registers

module kauri_sched #(
  parameter int QUEUE_DEPTH = 24
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // L2 requests
  input  logic        l2_req0_valid,
  output logic        l2_req0_ready,
  input  logic        l2_req0_write,
  input  logic [33:0] l2_req0_addr,
  input  logic [9:0]  l2_req0_id,
  input  logic [2:0]  l2_req0_bursts,

  input  logic        l2_req1_valid,
  output logic        l2_req1_ready,
  input  logic        l2_req1_write,
  input  logic [33:0] l2_req1_addr,
  input  logic [9:0]  l2_req1_id,
  input  logic [2:0]  l2_req1_bursts,

  // L2 completions
  output logic        l2_cpl0_valid,
  output logic [9:0]  l2_cpl0_id,
  output logic [2:0]  l2_cpl0_bursts,

  output logic        l2_cpl1_valid,
  output logic [9:0]  l2_cpl1_id,
  output logic [2:0]  l2_cpl1_bursts,

  // Metadata fill and write-back
  output logic        fill_req_valid,
  input  logic        fill_req_ready,
  output logic        fill_req_write,
  output logic        fill_req_channel,
  output logic [22:0] fill_req_addr,
  output logic [2:0]  fill_req_tag,
  output logic [63:0] fill_req_data,

  input  logic        fill_rsp_valid,
  output logic        fill_rsp_ready,
  input  logic [2:0]  fill_rsp_tag,
  input  logic [63:0] fill_rsp_data,

  // PHY command and status
  output logic        phy0_cmd_valid,
  output logic [1:0]  phy0_cmd_type,
  output logic [3:0]  phy0_cmd_bank,
  output logic [13:0] phy0_cmd_addr,
  output logic        phy0_cmd_last,
  output logic [9:0]  phy0_cmd_id,
  input  logic        phy0_blocked,
  input  logic        phy0_refresh_request,
  output logic        phy0_refresh_ack,

  output logic        phy1_cmd_valid,
  output logic [1:0]  phy1_cmd_type,
  output logic [3:0]  phy1_cmd_bank,
  output logic [13:0] phy1_cmd_addr,
  output logic        phy1_cmd_last,
  output logic [9:0]  phy1_cmd_id,
  input  logic        phy1_blocked,
  input  logic        phy1_refresh_request,
  output logic        phy1_refresh_ack,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Reset synchronizers
  logic core_reset_n;
  logic apb_reset_n;
  logic core_apb_reset_n;
  logic core_reset_timed;
  logic core_reset_held;
  logic cold_reset_timed;
  logic reset;
  logic apb_reset;
  logic cold_reset;
  logic [1:0] l2_open;
  logic [1:0] phy_open;
  logic fill_open;

  reset_sync core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync apb_reset_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // A core reset with presetn also low, as at power-up, is cold and discards the metadata cache
  reset_sync core_apb_reset_sync (
    .clk         (clk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (core_apb_reset_n)
  );

  // The core logic enters reset two edges after the ports drop their handshakes. Its reset then
  // changes only at edges of clk, so a reset that falls inside a cycle cannot apply part of that
  // cycle's update to the metadata cache, which a core reset alone keeps.
  sync_bit core_reset_edge (
    .clk      (clk),
    .data_in  (~core_reset_n),
    .data_out (core_reset_timed)
  );

  sync_bit cold_reset_edge (
    .clk      (clk),
    .data_in  (~core_reset_n & ~core_apb_reset_n),
    .data_out (cold_reset_timed)
  );

  // A pulse on rst_n shorter than a cycle can reach the timed reset for one edge only, so one more
  // flop holds it for a second edge as the synchronizer alone did before.
  always_ff @(posedge clk)
    core_reset_held <= core_reset_timed;

  assign reset      = test_mode ? ~core_reset_n : core_reset_timed | core_reset_held;
  assign cold_reset = test_mode ? ~core_reset_n & ~core_apb_reset_n : reset & cold_reset_timed;
  assign apb_reset  = ~apb_reset_n;

  // Each group of core ports has its own gate near its pins. A gate closes as
  // soon as rst_n falls and opens at the edge at which the core logic leaves
  // its reset, so it is closed at every edge at which the logic takes its
  // reset and through the cycles before the reset acts. It equals the
  // synchronizer output and the inverse of the logic's reset together.
  port_gate l2_gate0 (
    .clk        (clk),
    .reset_n_in (rst_n),
    .released   (core_reset_n),
    .test_mode  (test_mode),
    .open_out   (l2_open[0])
  );

  port_gate l2_gate1 (
    .clk        (clk),
    .reset_n_in (rst_n),
    .released   (core_reset_n),
    .test_mode  (test_mode),
    .open_out   (l2_open[1])
  );

  port_gate phy_gate0 (
    .clk        (clk),
    .reset_n_in (rst_n),
    .released   (core_reset_n),
    .test_mode  (test_mode),
    .open_out   (phy_open[0])
  );

  port_gate phy_gate1 (
    .clk        (clk),
    .reset_n_in (rst_n),
    .released   (core_reset_n),
    .test_mode  (test_mode),
    .open_out   (phy_open[1])
  );

  port_gate fill_gate (
    .clk        (clk),
    .reset_n_in (rst_n),
    .released   (core_reset_n),
    .test_mode  (test_mode),
    .open_out   (fill_open)
  );

  // APB registers and parameter crossing
  kauri_pkg::params_t registers;
  kauri_pkg::params_t params;
  logic               bundle_valid;
  logic [1:0]         core_idle;
  logic [1:0]         status_idle;
  logic [31:0]        prdata;
  logic               pready;
  logic               pslverr;

  apb_registers apb (
    .pclk         (pclk),
    .reset        (apb_reset),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .channel_idle (status_idle),
    .registers    (registers)
  );

  parameter_sync crossing (
    .pclk         (pclk),
    .apb_reset    (apb_reset),
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .registers    (registers),
    .params       (params),
    .bundle_valid (bundle_valid),
    .core_idle    (core_idle),
    .status_idle  (status_idle)
  );

  // Start of traffic
  logic [1:0] init_done;
  logic       started;
  logic [1:0] accepting;

  assign started = init_done[0] & init_done[1] & bundle_valid;

  // Registered so that l2_reqN_ready depends on flops alone
  always_ff @(posedge clk) begin
    if (reset) begin
      accepting <= 2'b00;
    end else begin
      accepting <= {2{started}} & params.enable;
    end
  end

  // Shared miss buffer
  logic [1:0][1:0]  new_in_flight;
  logic [1:0]       miss_credit;
  logic [1:0]       replay_valid;
  logic [1:0][2:0]  replay_index;
  logic [1:0]       replay_write;
  logic [1:0][33:7] replay_addr;
  logic [1:0][9:0]  replay_id;
  logic [1:0][2:0]  replay_bursts;
  logic [1:0]       replay_take;
  logic [1:0]       retire_valid;
  logic [1:0]       retire_replay;
  logic [1:0][2:0]  retire_index;
  logic [1:0]       retire_hit;
  logic [1:0]       retire_write;
  logic [1:0][33:7] retire_addr;
  logic [1:0][9:0]  retire_id;
  logic [1:0][2:0]  retire_bursts;
  logic [1:0]       probe_wait;
  logic [1:0]       probe_replay;
  logic [1:0]       install_valid;
  logic [22:0]      install_line;
  logic [63:0]      install_data;
  logic [1:0]       install_done;
  logic             writeback_full;
  logic [1:0]       writeback_load;
  logic [1:0][22:0] writeback_line;
  logic [1:0][63:0] writeback_data;
  logic [1:0]       miss_busy;
  logic             fill_valid;
  logic             fill_write;
  logic             fill_channel;
  logic [22:0]      fill_addr;
  logic [2:0]       fill_tag;
  logic [63:0]      fill_data;
  logic             fill_response_ready;
  logic             fill_request_ready;
  logic             fill_response_valid;

  // The miss buffer sees a transfer on the fill ports exactly when the port
  // does: a fill read is withheld while the fill gate is closed, a write-back
  // only while the logic is in reset (the miss buffer's own condition), and a
  // response is taken only while the gate is open.
  assign fill_request_ready  = fill_req_ready & (fill_write | fill_open);
  assign fill_response_valid = fill_rsp_valid & fill_open;

  miss_buffer misses (
    .clk              (clk),
    .reset            (reset),
    .cold_reset       (cold_reset),
    .test_enable      (scan_en),
    .new_in_flight    (new_in_flight),
    .miss_credit      (miss_credit),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .replay_write     (replay_write),
    .replay_addr      (replay_addr),
    .replay_id        (replay_id),
    .replay_bursts    (replay_bursts),
    .replay_take      (replay_take),
    .retire_valid     (retire_valid),
    .retire_replay    (retire_replay),
    .retire_index     (retire_index),
    .retire_hit       (retire_hit),
    .retire_write     (retire_write),
    .retire_addr      (retire_addr),
    .retire_id        (retire_id),
    .retire_bursts    (retire_bursts),
    .probe_wait       (probe_wait),
    .probe_replay     (probe_replay),
    .install_valid    (install_valid),
    .install_line     (install_line),
    .install_data     (install_data),
    .install_done     (install_done),
    .writeback_full   (writeback_full),
    .writeback_load   (writeback_load),
    .writeback_line   (writeback_line),
    .writeback_data   (writeback_data),
    .channel_busy     (miss_busy),
    .fill_req_valid   (fill_valid),
    .fill_req_ready   (fill_request_ready),
    .fill_req_write   (fill_write),
    .fill_req_channel (fill_channel),
    .fill_req_addr    (fill_addr),
    .fill_req_tag     (fill_tag),
    .fill_req_data    (fill_data),
    .fill_rsp_valid   (fill_response_valid),
    .fill_rsp_ready   (fill_response_ready),
    .fill_rsp_tag     (fill_rsp_tag),
    .fill_rsp_data    (fill_rsp_data)
  );

  // Channels
  logic [1:0]       request_ready;
  logic [1:0]       completion_valid;
  logic [1:0][9:0]  completion_id;
  logic [1:0][2:0]  completion_bursts;
  logic [1:0]       command_valid;
  logic [1:0][1:0]  command_type;
  logic [1:0][3:0]  command_bank;
  logic [1:0][13:0] command_addr;
  logic [1:0]       command_last;
  logic [1:0][9:0]  command_id;
  logic [1:0]       refresh_ack;

  // The ECO revision reads these from both channels; the base leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][2:0]  faw_count;
  logic [1:0]       act_candidate;
  /* verilator lint_on UNUSEDSIGNAL */

  sched_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) channel0 (
    .clk             (clk),
    .reset           (reset),
    .cold_reset      (cold_reset),
    .test_enable     (scan_en),
    .params          (params),
    .accept_enable   (accepting[0]),
    .l2_valid        (l2_req0_valid & l2_open[0]),
    .l2_ready        (request_ready[0]),
    .l2_write        (l2_req0_write),
    .l2_addr         (l2_req0_addr),
    .l2_id           (l2_req0_id),
    .l2_bursts       (l2_req0_bursts),
    .cpl_valid       (completion_valid[0]),
    .cpl_id          (completion_id[0]),
    .cpl_bursts      (completion_bursts[0]),
    .cmd_valid       (command_valid[0]),
    .cmd_type        (command_type[0]),
    .cmd_bank        (command_bank[0]),
    .cmd_addr        (command_addr[0]),
    .cmd_last        (command_last[0]),
    .cmd_id          (command_id[0]),
    .blocked         (phy0_blocked),
    .refresh_request (phy0_refresh_request),
    .refresh_ack     (refresh_ack[0]),
    .new_in_flight   (new_in_flight[0]),
    .miss_credit     (miss_credit[0]),
    .replay_valid    (replay_valid[0]),
    .replay_index    (replay_index[0]),
    .replay_write    (replay_write[0]),
    .replay_addr     (replay_addr[0]),
    .replay_id       (replay_id[0]),
    .replay_bursts   (replay_bursts[0]),
    .replay_take     (replay_take[0]),
    .retire_valid    (retire_valid[0]),
    .retire_replay   (retire_replay[0]),
    .retire_index    (retire_index[0]),
    .retire_hit      (retire_hit[0]),
    .retire_write    (retire_write[0]),
    .retire_addr     (retire_addr[0]),
    .retire_id       (retire_id[0]),
    .retire_bursts   (retire_bursts[0]),
    .probe_wait      (probe_wait[0]),
    .probe_replay    (probe_replay[0]),
    .install_valid   (install_valid[0]),
    .install_line    (install_line),
    .install_data    (install_data),
    .install_done    (install_done[0]),
    .writeback_full  (writeback_full),
    .writeback_load  (writeback_load[0]),
    .writeback_line  (writeback_line[0]),
    .writeback_data  (writeback_data[0]),
    .miss_busy       (miss_busy[0]),
    .init_done       (init_done[0]),
    .idle            (core_idle[0]),
    .faw_count       (faw_count[0]),
    .act_candidate   (act_candidate[0])
  );

  sched_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) channel1 (
    .clk             (clk),
    .reset           (reset),
    .cold_reset      (cold_reset),
    .test_enable     (scan_en),
    .params          (params),
    .accept_enable   (accepting[1]),
    .l2_valid        (l2_req1_valid & l2_open[1]),
    .l2_ready        (request_ready[1]),
    .l2_write        (l2_req1_write),
    .l2_addr         (l2_req1_addr),
    .l2_id           (l2_req1_id),
    .l2_bursts       (l2_req1_bursts),
    .cpl_valid       (completion_valid[1]),
    .cpl_id          (completion_id[1]),
    .cpl_bursts      (completion_bursts[1]),
    .cmd_valid       (command_valid[1]),
    .cmd_type        (command_type[1]),
    .cmd_bank        (command_bank[1]),
    .cmd_addr        (command_addr[1]),
    .cmd_last        (command_last[1]),
    .cmd_id          (command_id[1]),
    .blocked         (phy1_blocked),
    .refresh_request (phy1_refresh_request),
    .refresh_ack     (refresh_ack[1]),
    .new_in_flight   (new_in_flight[1]),
    .miss_credit     (miss_credit[1]),
    .replay_valid    (replay_valid[1]),
    .replay_index    (replay_index[1]),
    .replay_write    (replay_write[1]),
    .replay_addr     (replay_addr[1]),
    .replay_id       (replay_id[1]),
    .replay_bursts   (replay_bursts[1]),
    .replay_take     (replay_take[1]),
    .retire_valid    (retire_valid[1]),
    .retire_replay   (retire_replay[1]),
    .retire_index    (retire_index[1]),
    .retire_hit      (retire_hit[1]),
    .retire_write    (retire_write[1]),
    .retire_addr     (retire_addr[1]),
    .retire_id       (retire_id[1]),
    .retire_bursts   (retire_bursts[1]),
    .probe_wait      (probe_wait[1]),
    .probe_replay    (probe_replay[1]),
    .install_valid   (install_valid[1]),
    .install_line    (install_line),
    .install_data    (install_data),
    .install_done    (install_done[1]),
    .writeback_full  (writeback_full),
    .writeback_load  (writeback_load[1]),
    .writeback_line  (writeback_line[1]),
    .writeback_data  (writeback_data[1]),
    .miss_busy       (miss_busy[1]),
    .init_done       (init_done[1]),
    .idle            (core_idle[1]),
    .faw_count       (faw_count[1]),
    .act_candidate   (act_candidate[1])
  );

  // Core domain outputs
  // Every output of a group is forced to zero while its gate is closed: from
  // the instant rst_n falls, through the edges at which the core logic takes
  // its reset, to the edge at which it leaves it. So no transfer is offered or
  // accepted in the cycles before the reset has acted or while it acts, and
  // nothing that the logic did after rst_n fell reaches a port. The request
  // valids above take the same gates, so the logic accepts a request exactly
  // when the port does.
  assign l2_req0_ready  = request_ready[0] & l2_open[0];
  assign l2_req1_ready  = request_ready[1] & l2_open[1];

  assign l2_cpl0_valid  = completion_valid[0] & l2_open[0];
  assign l2_cpl0_id     = completion_id[0] & {10{l2_open[0]}};
  assign l2_cpl0_bursts = completion_bursts[0] & {3{l2_open[0]}};
  assign l2_cpl1_valid  = completion_valid[1] & l2_open[1];
  assign l2_cpl1_id     = completion_id[1] & {10{l2_open[1]}};
  assign l2_cpl1_bursts = completion_bursts[1] & {3{l2_open[1]}};

  assign phy0_cmd_valid = command_valid[0] & phy_open[0];
  assign phy0_cmd_type  = command_type[0] & {2{phy_open[0]}};
  assign phy0_cmd_bank  = command_bank[0] & {4{phy_open[0]}};
  assign phy0_cmd_addr  = command_addr[0] & {14{phy_open[0]}};
  assign phy0_cmd_last  = command_last[0] & phy_open[0];
  assign phy0_cmd_id    = command_id[0] & {10{phy_open[0]}};
  assign phy1_cmd_valid = command_valid[1] & phy_open[1];
  assign phy1_cmd_type  = command_type[1] & {2{phy_open[1]}};
  assign phy1_cmd_bank  = command_bank[1] & {4{phy_open[1]}};
  assign phy1_cmd_addr  = command_addr[1] & {14{phy_open[1]}};
  assign phy1_cmd_last  = command_last[1] & phy_open[1];
  assign phy1_cmd_id    = command_id[1] & {10{phy_open[1]}};

  assign phy0_refresh_ack = refresh_ack[0] & phy_open[0];
  assign phy1_refresh_ack = refresh_ack[1] & phy_open[1];

  // The fill request port holds a write-back until the logic's own reset acts
  // and offers it again from the edge at which the reset ends, so that the
  // port and the miss buffer agree at every edge and a kept write-back is
  // never lost between them. A fill read, which the reset drops, is withheld
  // as soon as rst_n falls and until the gate opens. The response port follows
  // the gate.
  logic fill_offer;

  assign fill_offer       = fill_valid & ~reset & (fill_write | fill_open);
  assign fill_req_valid   = fill_offer;
  assign fill_req_write   = fill_write & fill_offer;
  assign fill_req_channel = fill_channel & fill_offer;
  assign fill_req_addr    = fill_addr & {23{fill_offer}};
  assign fill_req_tag     = fill_tag & {3{fill_offer}};
  assign fill_req_data    = fill_data & {64{fill_offer}};
  assign fill_rsp_ready   = fill_response_ready & fill_open;

  // APB domain outputs
  assign apb_pready  = pready & apb_reset_n;
  assign apb_pslverr = pslverr & apb_reset_n;
  assign apb_prdata  = prdata;

  // Scan chains are stitched after placement
  assign scan_out = 16'b0;

endmodule
