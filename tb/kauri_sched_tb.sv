// Top-level testbench of kauri_sched, checked against the reference model

module kauri_sched_tb;
  import kauri_pkg::*;
  import kauri_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real  clk_half = 0.625;
  logic reset_missed = 1'b0;
  logic edge_rst_n;

  // L2 ports
  logic [1:0]  req_valid;
  logic [1:0]  req_ready;
  logic [1:0]  req_write;
  logic [33:0] req_addr [2];
  logic [9:0]  req_id [2];
  logic [2:0]  req_bursts [2];
  logic [1:0]  cpl_valid;
  logic [9:0]  cpl_id [2];
  logic [2:0]  cpl_bursts [2];

  // Fill port
  logic        fill_req_valid;
  logic        fill_req_ready;
  logic        fill_req_write;
  logic        fill_req_channel;
  logic [22:0] fill_req_addr;
  logic [2:0]  fill_req_tag;
  logic [63:0] fill_req_data;
  logic        fill_rsp_valid;
  logic        fill_rsp_ready;
  logic [2:0]  fill_rsp_tag;
  logic [63:0] fill_rsp_data;

  // PHY ports
  logic [1:0]  cmd_valid;
  logic [1:0]  cmd_type [2];
  logic [3:0]  cmd_bank [2];
  logic [13:0] cmd_addr [2];
  logic [1:0]  cmd_last;
  logic [9:0]  cmd_id [2];
  logic [1:0]  phy_blocked = 2'b00;
  logic [1:0]  refresh_request;
  logic [1:0]  refresh_ack;

  // APB and test
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;
  logic        test_mode = 1'b0;

  // Model outputs
  logic [1:0]  model_req_ready;
  logic [1:0]  model_cpl_valid;
  logic [9:0]  model_cpl_id [2];
  logic [2:0]  model_cpl_bursts [2];
  logic        model_fill_req_valid;
  logic        model_fill_req_write;
  logic        model_fill_req_channel;
  logic [22:0] model_fill_req_addr;
  logic [2:0]  model_fill_req_tag;
  logic [63:0] model_fill_req_data;
  logic        model_fill_rsp_ready;
  logic [1:0]  model_cmd_valid;
  logic [1:0]  model_cmd_type [2];
  logic [3:0]  model_cmd_bank [2];
  logic [13:0] model_cmd_addr [2];
  logic [1:0]  model_cmd_last;
  logic [9:0]  model_cmd_id [2];
  logic [1:0]  model_refresh_ack;

  // Bench state
  string       test_name = "workload";
  string       phase = "reset";
  logic [31:0] seed = 32'd1;
  longint      cycle = 0;
  params_t     params = PARAMS_RESET;
  logic        model_reset;
  logic        cold_reset;
  logic        port_reset;
  logic        started = 1'b0;
  logic        start;
  logic        armed = 1'b0;
  int          settle_count [2] = '{0, 0};
  logic [1:0]  enable_settling;
  int          updates_in_flight = 0;

  // Register images as the bench has written them
  logic [31:0] control_register = 32'h0000_0003;
  logic [31:0] timing0_register = 32'h021c_0c0c;
  logic [31:0] timing1_register = 32'h1004_030c;
  logic [31:0] timing2_register = 32'h0506_0201;
  logic [31:0] age_register = 32'h0000_0040;

  // Design and model
  kauri_sched dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .l2_req0_valid    (req_valid[0]),
    .l2_req0_ready    (req_ready[0]),
    .l2_req0_write    (req_write[0]),
    .l2_req0_addr     (req_addr[0]),
    .l2_req0_id       (req_id[0]),
    .l2_req0_bursts   (req_bursts[0]),
    .l2_req1_valid    (req_valid[1]),
    .l2_req1_ready    (req_ready[1]),
    .l2_req1_write    (req_write[1]),
    .l2_req1_addr     (req_addr[1]),
    .l2_req1_id       (req_id[1]),
    .l2_req1_bursts   (req_bursts[1]),
    .l2_cpl0_valid    (cpl_valid[0]),
    .l2_cpl0_id       (cpl_id[0]),
    .l2_cpl0_bursts   (cpl_bursts[0]),
    .l2_cpl1_valid    (cpl_valid[1]),
    .l2_cpl1_id       (cpl_id[1]),
    .l2_cpl1_bursts   (cpl_bursts[1]),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_write   (fill_req_write),
    .fill_req_channel (fill_req_channel),
    .fill_req_addr    (fill_req_addr),
    .fill_req_tag     (fill_req_tag),
    .fill_req_data    (fill_req_data),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_ready   (fill_rsp_ready),
    .fill_rsp_tag     (fill_rsp_tag),
    .fill_rsp_data    (fill_rsp_data),
    .phy0_cmd_valid   (cmd_valid[0]),
    .phy0_cmd_type    (cmd_type[0]),
    .phy0_cmd_bank    (cmd_bank[0]),
    .phy0_cmd_addr    (cmd_addr[0]),
    .phy0_cmd_last    (cmd_last[0]),
    .phy0_cmd_id      (cmd_id[0]),
    .phy0_blocked     (phy_blocked[0]),
    .phy0_refresh_request (refresh_request[0]),
    .phy0_refresh_ack (refresh_ack[0]),
    .phy1_cmd_valid   (cmd_valid[1]),
    .phy1_cmd_type    (cmd_type[1]),
    .phy1_cmd_bank    (cmd_bank[1]),
    .phy1_cmd_addr    (cmd_addr[1]),
    .phy1_cmd_last    (cmd_last[1]),
    .phy1_cmd_id      (cmd_id[1]),
    .phy1_blocked     (phy_blocked[1]),
    .phy1_refresh_request (refresh_request[1]),
    .phy1_refresh_ack (refresh_ack[1]),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  kauri_sched_model model (
    .clk              (clk),
    .reset            (model_reset),
    .cold_reset       (cold_reset),
    .port_reset       (port_reset),
    .start            (start),
    .params           (params),
    .l2_req0_valid    (req_valid[0]),
    .l2_req0_ready    (model_req_ready[0]),
    .l2_req0_write    (req_write[0]),
    .l2_req0_addr     (req_addr[0]),
    .l2_req0_id       (req_id[0]),
    .l2_req0_bursts   (req_bursts[0]),
    .l2_req1_valid    (req_valid[1]),
    .l2_req1_ready    (model_req_ready[1]),
    .l2_req1_write    (req_write[1]),
    .l2_req1_addr     (req_addr[1]),
    .l2_req1_id       (req_id[1]),
    .l2_req1_bursts   (req_bursts[1]),
    .l2_cpl0_valid    (model_cpl_valid[0]),
    .l2_cpl0_id       (model_cpl_id[0]),
    .l2_cpl0_bursts   (model_cpl_bursts[0]),
    .l2_cpl1_valid    (model_cpl_valid[1]),
    .l2_cpl1_id       (model_cpl_id[1]),
    .l2_cpl1_bursts   (model_cpl_bursts[1]),
    .fill_req_valid   (model_fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_write   (model_fill_req_write),
    .fill_req_channel (model_fill_req_channel),
    .fill_req_addr    (model_fill_req_addr),
    .fill_req_tag     (model_fill_req_tag),
    .fill_req_data    (model_fill_req_data),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_ready   (model_fill_rsp_ready),
    .fill_rsp_tag     (fill_rsp_tag),
    .fill_rsp_data    (fill_rsp_data),
    .phy0_cmd_valid   (model_cmd_valid[0]),
    .phy0_cmd_type    (model_cmd_type[0]),
    .phy0_cmd_bank    (model_cmd_bank[0]),
    .phy0_cmd_addr    (model_cmd_addr[0]),
    .phy0_cmd_last    (model_cmd_last[0]),
    .phy0_cmd_id      (model_cmd_id[0]),
    .phy0_blocked     (phy_blocked[0]),
    .phy0_refresh_request (refresh_request[0]),
    .phy0_refresh_ack (model_refresh_ack[0]),
    .phy1_cmd_valid   (model_cmd_valid[1]),
    .phy1_cmd_type    (model_cmd_type[1]),
    .phy1_cmd_bank    (model_cmd_bank[1]),
    .phy1_cmd_addr    (model_cmd_addr[1]),
    .phy1_cmd_last    (model_cmd_last[1]),
    .phy1_cmd_id      (model_cmd_id[1]),
    .phy1_blocked     (phy_blocked[1]),
    .phy1_refresh_request (refresh_request[1]),
    .phy1_refresh_ack (model_refresh_ack[1])
  );

  // Agents and checkers
  for (genvar channel = 0; channel < 2; channel++) begin : lane
    l2_request_driver driver (
      .clk    (clk),
      .rst_n  (rst_n),
      .ready  (req_ready[channel]),
      .valid  (req_valid[channel]),
      .write  (req_write[channel]),
      .addr   (req_addr[channel]),
      .id     (req_id[channel]),
      .bursts (req_bursts[channel])
    );

    request_scoreboard #(.CHANNEL(channel)) scoreboard (
      .clk              (clk),
      .rst_n            (edge_rst_n),
      .cold_reset       (cold_reset),
      .seed             (seed),
      .req_valid        (req_valid[channel]),
      .req_ready        (req_ready[channel]),
      .req_write        (req_write[channel]),
      .req_addr         (req_addr[channel]),
      .req_id           (req_id[channel]),
      .req_bursts       (req_bursts[channel]),
      .cpl_valid        (cpl_valid[channel]),
      .cpl_id           (cpl_id[channel]),
      .cpl_bursts       (cpl_bursts[channel]),
      .cmd_valid        (cmd_valid[channel]),
      .cmd_type         (cmd_type[channel]),
      .cmd_bank         (cmd_bank[channel]),
      .cmd_addr         (cmd_addr[channel]),
      .cmd_last         (cmd_last[channel]),
      .cmd_id           (cmd_id[channel]),
      .refresh_request  (refresh_request[channel]),
      .fill_req_valid   (fill_req_valid),
      .fill_req_ready   (fill_req_ready),
      .fill_req_write   (fill_req_write),
      .fill_req_channel (fill_req_channel),
      .fill_req_addr    (fill_req_addr),
      .fill_req_data    (fill_req_data)
    );

    dram_timing_monitor #(.CHANNEL(channel)) monitor (
      .clk       (clk),
      .rst_n     (edge_rst_n),
      .params    (params),
      .cmd_valid (cmd_valid[channel]),
      .cmd_type  (cmd_type[channel]),
      .cmd_bank  (cmd_bank[channel]),
      .blocked   (phy_blocked[channel]),
      .refresh_request (refresh_request[channel]),
      .refresh_ack (refresh_ack[channel])
    );

    phy_refresh_agent #(.CHANNEL(channel)) refresher (
      .clk     (clk),
      .rst_n   (edge_rst_n),
      .ack     (refresh_ack[channel]),
      .request (refresh_request[channel])
    );
  end

  metadata_memory_agent memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_write   (fill_req_write),
    .fill_req_channel (fill_req_channel),
    .fill_req_addr    (fill_req_addr),
    .fill_req_tag     (fill_req_tag),
    .fill_req_data    (fill_req_data),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_ready   (fill_rsp_ready),
    .fill_rsp_tag     (fill_rsp_tag),
    .fill_rsp_data    (fill_rsp_data)
  );

  apb_driver apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  port_rule_checker ports (
    .clk              (clk),
    .rst_n            (edge_rst_n),
    .cold_reset       (cold_reset),
    .pclk             (pclk),
    .presetn          (presetn),
    .params           (params),
    .enable_settling  (enable_settling),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_addr         (req_addr),
    .cpl_valid        (cpl_valid),
    .cpl_id           (cpl_id),
    .cpl_bursts       (cpl_bursts),
    .fill_req_valid   (fill_req_valid),
    .fill_req_write   (fill_req_write),
    .fill_req_channel (fill_req_channel),
    .fill_req_addr    (fill_req_addr),
    .fill_req_tag     (fill_req_tag),
    .fill_req_data    (fill_req_data),
    .fill_rsp_ready   (fill_rsp_ready),
    .cmd_valid        (cmd_valid),
    .cmd_type         (cmd_type),
    .cmd_bank         (cmd_bank),
    .cmd_addr         (cmd_addr),
    .cmd_last         (cmd_last),
    .cmd_id           (cmd_id),
    .blocked          (phy_blocked),
    .refresh_ack      (refresh_ack),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr)
  );

  // Clocks, model reset and start
  // clk stops low while clock_stopped is set, and its edges keep their phase
  logic clock_stopped = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_half = period / 2.0;
    end
    forever begin
      #(clk_half);
      if (clk || !clock_stopped) begin
        clk = ~clk;
      end
    end
  end

  // pclk is offset so that its edges never meet clk edges
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Copies of the design's reset synchronizers, and of the core logic's reset
  // that follows them by two edges and is held for a third. The model takes
  // the logic's reset, because a core reset alone keeps the cache and leaves
  // no tag walk to hide the first cycles after it. The core ports are closed
  // (port_reset) from the fall of rst_n to the edge at which the logic's
  // reset ends.
  logic [1:0] core_reset_stage = 2'b00;
  logic [1:0] apb_reset_stage = 2'b00;
  logic [1:0] logic_reset_stage = 2'b11;
  logic       logic_reset_held = 1'b1;
  logic [1:0] cold_reset_stage = 2'b11;
  logic       core_synchronized_n;
  logic       apb_synchronized_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_stage <= 2'b00;
    end else begin
      core_reset_stage <= {core_reset_stage[0], 1'b1};
    end
  end

  always @(posedge clk or negedge presetn) begin
    if (!presetn) begin
      apb_reset_stage <= 2'b00;
    end else begin
      apb_reset_stage <= {apb_reset_stage[0], 1'b1};
    end
  end

  assign core_synchronized_n = test_mode ? rst_n : core_reset_stage[1];
  assign apb_synchronized_n  = test_mode ? presetn : apb_reset_stage[1];

  always @(posedge clk) begin
    logic_reset_stage <= {logic_reset_stage[0], !core_synchronized_n};
    logic_reset_held  <= logic_reset_stage[1];
    cold_reset_stage  <= {cold_reset_stage[0], !core_synchronized_n && !apb_synchronized_n};
  end

  assign port_reset  = !core_synchronized_n || model_reset;
  assign model_reset = test_mode ? !rst_n : logic_reset_stage[1] || logic_reset_held;
  assign cold_reset  = test_mode ? !rst_n && !presetn : model_reset && cold_reset_stage[1];

  // rst_n as the edges of clk see it. A pulse that no edge sees still counts
  // as a low rst_n at the next edge, so that checkers and records restart.
  always @(negedge rst_n) begin
    reset_missed = 1'b1;
  end

  always @(posedge clk) begin
    reset_missed <= 1'b0;
  end

  assign edge_rst_n = rst_n && !reset_missed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (req_ready != 2'b00) begin
      started <= 1'b1;
    end
  end

  assign start = armed && rst_n && (started || req_ready != 2'b00);

  assign enable_settling = {settle_count[1] != 0, settle_count[0] != 0};

  // $finish stops the run only at the end of the time step, so a failure
  // also raises a flag that the pass path reads after a clock edge
  logic failed = 1'b0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s, cycle %0d, phase %s: %s", test_name, cycle, phase, message);
    failed = 1'b1;
    $finish;
  endfunction

  // Design against model, where +keep_going prints every mismatch and fails
  // only at the end, for diagnosis
  logic        keep_going = 1'b0;
  int unsigned mismatches = 0;

  function automatic string mismatch(string name, logic [63:0] design_value, logic [63:0] model_value);
    if (design_value !== model_value) begin
      return $sformatf(" %s design %0h model %0h;", name, design_value, model_value);
    end
    return "";
  endfunction

  function automatic logic [1:0] compared_ready(logic [1:0] design_ready);
    return (design_ready & ~enable_settling) | (model_req_ready & enable_settling);
  endfunction

  always @(posedge clk) begin
    string report;
    logic  differ;
    logic  fill_differ;
    fill_differ = fill_req_valid !== model_fill_req_valid
               || {fill_req_write, fill_req_channel, fill_req_addr, fill_req_tag, fill_req_data}
                  !== {model_fill_req_write, model_fill_req_channel, model_fill_req_addr, model_fill_req_tag,
                       model_fill_req_data};

    // A write-back kept through a core reset leaves before ready rises, so
    // the fill ports are compared from the release on
    fill_differ = fill_differ || fill_rsp_ready !== model_fill_rsp_ready;
    differ = armed && !model_reset && fill_differ;
    if (start) begin
      differ = fill_differ
            || compared_ready(req_ready) !== model_req_ready
            || cpl_valid !== model_cpl_valid
            || cmd_valid !== model_cmd_valid
            || cmd_last !== model_cmd_last
            || refresh_ack !== model_refresh_ack;
      for (int channel = 0; channel < 2; channel++) begin
        differ = differ
              || {cpl_id[channel], cpl_bursts[channel]} !== {model_cpl_id[channel], model_cpl_bursts[channel]}
              || {cmd_type[channel], cmd_bank[channel], cmd_addr[channel], cmd_id[channel]}
                 !== {model_cmd_type[channel], model_cmd_bank[channel], model_cmd_addr[channel],
                      model_cmd_id[channel]};
      end
    end
    if (differ) begin
      report = "";
      for (int channel = 0; channel < 2 && start; channel++) begin
        report = {report,
          mismatch($sformatf("l2_req%0d_ready", channel), 64'(compared_ready(req_ready) >> channel & 2'b01),
                   64'(model_req_ready[channel])),
          mismatch($sformatf("l2_cpl%0d_valid", channel), 64'(cpl_valid[channel]), 64'(model_cpl_valid[channel])),
          mismatch($sformatf("l2_cpl%0d_id", channel), 64'(cpl_id[channel]), 64'(model_cpl_id[channel])),
          mismatch($sformatf("l2_cpl%0d_bursts", channel), 64'(cpl_bursts[channel]), 64'(model_cpl_bursts[channel])),
          mismatch($sformatf("phy%0d_cmd_valid", channel), 64'(cmd_valid[channel]), 64'(model_cmd_valid[channel])),
          mismatch($sformatf("phy%0d_cmd_type", channel), 64'(cmd_type[channel]), 64'(model_cmd_type[channel])),
          mismatch($sformatf("phy%0d_cmd_bank", channel), 64'(cmd_bank[channel]), 64'(model_cmd_bank[channel])),
          mismatch($sformatf("phy%0d_cmd_addr", channel), 64'(cmd_addr[channel]), 64'(model_cmd_addr[channel])),
          mismatch($sformatf("phy%0d_cmd_last", channel), 64'(cmd_last[channel]), 64'(model_cmd_last[channel])),
          mismatch($sformatf("phy%0d_cmd_id", channel), 64'(cmd_id[channel]), 64'(model_cmd_id[channel])),
          mismatch($sformatf("phy%0d_refresh_ack", channel), 64'(refresh_ack[channel]),
                   64'(model_refresh_ack[channel]))};
      end
      report = {report,
        mismatch("fill_req_valid", 64'(fill_req_valid), 64'(model_fill_req_valid)),
        mismatch("fill_req_write", 64'(fill_req_write), 64'(model_fill_req_write)),
        mismatch("fill_req_channel", 64'(fill_req_channel), 64'(model_fill_req_channel)),
        mismatch("fill_req_addr", 64'(fill_req_addr), 64'(model_fill_req_addr)),
        mismatch("fill_req_tag", 64'(fill_req_tag), 64'(model_fill_req_tag)),
        mismatch("fill_req_data", fill_req_data, model_fill_req_data),
        mismatch("fill_rsp_ready", 64'(fill_rsp_ready), 64'(model_fill_rsp_ready))};
      if (keep_going) begin
        mismatches++;
        $display("BENCH FAIL %s, cycle %0d, phase %s: design and model differ:%s", test_name, cycle, phase, report);
      end else begin
        fail({"design and model differ:", report});
      end
    end
  end

  // Closed core ports
  // While the ports are closed no port offers or takes anything, except that
  // a kept write-back can leave until the logic's reset acts. The first edges
  // after power-up are not judged, because the gates clear at the first edge.
  // With +keep_going a fault is printed and the run fails at its end.
  int unsigned port_faults = 0;

  function automatic void port_fault(string message);
    if (keep_going) begin
      port_faults++;
      $display("BENCH FAIL %s, cycle %0d, phase %s: %s", test_name, cycle, phase, message);
    end else begin
      fail(message);
    end
  endfunction

  function automatic string raised_outputs(logic write_back_allowed);
    string text;
    text = "";
    if (req_ready !== 2'b00) begin
      text = {text, $sformatf(" l2_req_ready %b", req_ready)};
    end
    if (cpl_valid !== 2'b00) begin
      text = {text, $sformatf(" l2_cpl_valid %b", cpl_valid)};
    end
    if (cmd_valid !== 2'b00) begin
      text = {text, $sformatf(" phy_cmd_valid %b", cmd_valid)};
    end
    if (refresh_ack !== 2'b00) begin
      text = {text, $sformatf(" phy_refresh_ack %b", refresh_ack)};
    end
    if (fill_rsp_ready !== 1'b0) begin
      text = {text, " fill_rsp_ready"};
    end
    if (fill_req_valid !== 1'b0 && !(write_back_allowed && fill_req_write === 1'b1)) begin
      text = {text, " fill_req_valid with ", request_kind(fill_req_write === 1'b1, "a write-back", "a fill read")};
    end
    return text;
  endfunction

  always @(posedge clk) begin
    string raised;
    if (cycle > 4 && port_reset) begin
      raised = raised_outputs(!model_reset);
      if (raised != "") begin
        port_fault($sformatf("the core ports are closed and the logic %s, but they show%s",
                             request_kind(model_reset, "takes its reset at this edge", "has not yet taken its reset"),
                             raised));
      end
    end
  end

  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n && fill_req_valid === 1'b1 && fill_req_write !== 1'b1) begin
      port_fault("a fill read is still offered just after rst_n fell");
    end
  end

  // Reset window of the reset tests, from the fall of rst_n to the logic's
  // first normal edge. No command, completion or fill read reaches a port in
  // it, and no transfer is taken while the ports are closed. The window's
  // edges are counted, and those at which the logic takes its reset.
  logic judging_resets = 1'b0;
  logic reset_window = 1'b0;
  int   window_edges = 0;
  int   window_reset_edges = 0;

  always @(negedge rst_n) begin
    if (judging_resets) begin
      reset_window = 1'b1;
      window_edges = 0;
      window_reset_edges = 0;
    end
  end

  always @(posedge clk) begin
    string raised;
    if (reset_window) begin
      window_edges++;
      window_reset_edges += int'(model_reset);
      raised = "";
      if (cmd_valid !== 2'b00) begin
        raised = {raised, $sformatf(" phy_cmd_valid %b", cmd_valid)};
      end
      if (cpl_valid !== 2'b00) begin
        raised = {raised, $sformatf(" l2_cpl_valid %b", cpl_valid)};
      end
      if (fill_req_valid === 1'b1 && fill_req_write !== 1'b1) begin
        raised = {raised, " a fill read"};
      end
      if (port_reset && (req_valid & req_ready) !== 2'b00) begin
        raised = {raised, $sformatf(" requests taken on ports %b", req_valid & req_ready)};
      end
      if (port_reset && fill_rsp_valid && fill_rsp_ready !== 1'b0) begin
        raised = {raised, " a fill response taken"};
      end
      if (raised != "") begin
        port_fault($sformatf("edge %0d after rst_n fell, with the logic %s, shows%s", window_edges,
                             request_kind(model_reset, "in reset", "out of reset"), raised));
      end
      if (!model_reset && window_reset_edges != 0) begin
        reset_window = 1'b0;
      end
    end
  end

  // Port activity of design and model, with +trace
  logic trace = 1'b0;

  function automatic string request_kind(logic write, string yes, string no);
    string name;
    if (write) begin
      name = yes;
    end else begin
      name = no;
    end
    return name;
  endfunction

  function automatic string command_text(logic valid, logic [1:0] kind, logic [3:0] bank, logic [13:0] addr,
                                         logic last, logic [9:0] id);
    string names [4] = '{"ACT", "PRE", "RD", "WR"};
    if (!valid) begin
      return $sformatf("---, cmd_id %0d", id);
    end
    return $sformatf("%s bank %0d addr %0d%s, cmd_id %0d", names[kind], bank, addr, last ? " last" : "", id);
  endfunction

  always @(posedge clk) begin
    if (trace && rst_n) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (req_valid[channel] && req_ready[channel]) begin
          $display("%0d ch%0d take %s id %0d addr %h bursts %0d", cycle, channel,
                   request_kind(req_write[channel], "write", "read"), req_id[channel], req_addr[channel],
                   req_bursts[channel]);
        end
        if (cmd_valid[channel] || model_cmd_valid[channel] || cmd_id[channel] != 0 || model_cmd_id[channel] != 0) begin
          $display("%0d ch%0d design %s | model %s", cycle, channel,
                   command_text(cmd_valid[channel], cmd_type[channel], cmd_bank[channel], cmd_addr[channel],
                                cmd_last[channel], cmd_id[channel]),
                   command_text(model_cmd_valid[channel], model_cmd_type[channel], model_cmd_bank[channel],
                                model_cmd_addr[channel], model_cmd_last[channel], model_cmd_id[channel]));
        end
        if (cpl_valid[channel] || model_cpl_valid[channel]) begin
          $display("%0d ch%0d completion design %b id %0d bursts %0d | model %b id %0d bursts %0d", cycle, channel,
                   cpl_valid[channel], cpl_id[channel], cpl_bursts[channel], model_cpl_valid[channel],
                   model_cpl_id[channel], model_cpl_bursts[channel]);
        end
        if (refresh_request[channel] || refresh_ack[channel] || model_refresh_ack[channel]) begin
          $display("%0d ch%0d refresh request %b ack design %b model %b", cycle, channel, refresh_request[channel],
                   refresh_ack[channel], model_refresh_ack[channel]);
        end
        if (req_ready[channel] != model_req_ready[channel]) begin
          $display("%0d ch%0d ready design %b model %b", cycle, channel, req_ready[channel], model_req_ready[channel]);
        end
      end
      if (fill_req_valid || model_fill_req_valid) begin
        $display({"%0d fill request design %b %s ch%0d line %h tag %0d data %h",
                  " | model %b %s ch%0d line %h tag %0d data %h%s"},
                 cycle, fill_req_valid, request_kind(fill_req_write, "write-back", "fill"), fill_req_channel,
                 fill_req_addr, fill_req_tag, fill_req_data, model_fill_req_valid,
                 request_kind(model_fill_req_write, "write-back", "fill"),
                 model_fill_req_channel, model_fill_req_addr, model_fill_req_tag, model_fill_req_data,
                 fill_req_ready ? ", taken" : "");
      end
      if (fill_rsp_valid) begin
        $display("%0d fill response tag %0d data %h, ready design %b model %b", cycle, fill_rsp_tag, fill_rsp_data,
                 fill_rsp_ready, model_fill_rsp_ready);
      end
    end
  end

  always @(posedge pclk) begin
    if (trace && (apb_psel || apb_pready !== 1'b1)) begin
      $display("%0d apb psel %b penable %b pwrite %b paddr %h pwdata %h | prdata %h pready %b pslverr %b", cycle,
               apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr);
    end
  end

  // PHY blocked input
  typedef enum int {BLOCKED_LOW, BLOCKED_HIGH, BLOCKED_TOGGLE, BLOCKED_RANDOM, BLOCKED_WINDOWS} blocked_mode_t;

  blocked_mode_t blocked_mode [2] = '{BLOCKED_LOW, BLOCKED_LOW};
  int unsigned   blocked_permille = 300;
  int unsigned   blocked_run [2] = '{0, 0};
  logic [31:0]   blocked_state = 32'h3c6e_f372;

  always @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      blocked_state = next_random(blocked_state);
      case (blocked_mode[channel])
        BLOCKED_HIGH:   phy_blocked[channel] <= 1'b1;
        BLOCKED_TOGGLE: phy_blocked[channel] <= ~phy_blocked[channel];
        BLOCKED_RANDOM: phy_blocked[channel] <= (blocked_state % 1000) < blocked_permille;
        BLOCKED_WINDOWS: begin
          if (blocked_run[channel] == 0) begin
            phy_blocked[channel] <= ~phy_blocked[channel];
            blocked_run[channel] = 1 + blocked_state % 16;
          end else begin
            blocked_run[channel]--;
          end
        end
        default:        phy_blocked[channel] <= 1'b0;
      endcase
    end
  end

  // Measurements
  logic        measuring = 1'b0;
  int unsigned column_count [2] = '{0, 0};
  int unsigned measured_cycles = 0;
  logic        logging_accepts = 1'b0;
  longint      accept_log [2][$];
  logic [33:0] watched_addr [2];
  logic [1:0]  watching = 2'b00;
  longint      watched_accept [2] = '{-1, -1};
  longint      watched_precharge [2] = '{-1, -1};
  longint      watched_activate [2] = '{-1, -1};

  always @(posedge clk) begin
    if (measuring) begin
      measured_cycles++;
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (measuring && cmd_valid[channel] && cmd_type[channel][1]) begin
        column_count[channel]++;
      end
      if (logging_accepts && req_valid[channel] && req_ready[channel]) begin
        accept_log[channel].push_back(cycle);
      end

      // First PRE to the bank of a watched request after it is taken, and
      // the ACT of its row
      if (watching[channel] && cmd_valid[channel] && cmd_bank[channel] == phy_bank(watched_addr[channel])) begin
        if (cmd_type[channel] == CMD_PRE && watched_accept[channel] >= 0 && watched_precharge[channel] < 0) begin
          watched_precharge[channel] = cycle;
        end
        if (cmd_type[channel] == CMD_ACT && watched_precharge[channel] >= 0
            && cmd_addr[channel] == dram_row(watched_addr[channel])) begin
          watched_activate[channel] = cycle;
          watching[channel] = 1'b0;
        end
      end
      if (watching[channel] && req_valid[channel] && req_ready[channel]
          && req_addr[channel] == watched_addr[channel]) begin
        watched_accept[channel] = cycle;
      end
    end
  end

  // Requests
  logic [22:0] pool [2][$];
  int unsigned write_permille = 300;
  int unsigned cleared_permille = 100;
  logic        traffic_stop = 1'b0;
  logic [31:0] traffic_state [2] = '{32'h1, 32'h2};
  logic [31:0] test_state = 32'h5;

  function automatic logic [31:0] draw();
    test_state = next_random(test_state);
    return test_state;
  endfunction

  function automatic logic [31:0] traffic_draw(int channel);
    traffic_state[channel] = next_random(traffic_state[channel]);
    return traffic_state[channel];
  endfunction

  function automatic request_t read_of(logic [33:0] addr);
    request_t request;
    request.write  = 1'b0;
    request.addr   = addr;
    request.bursts = 3'd0;
    return request;
  endfunction

  function automatic request_t write_of(logic [33:0] addr, logic [2:0] bursts);
    request_t request;
    request.write  = 1'b1;
    request.addr   = addr;
    request.bursts = bursts;
    return request;
  endfunction

  task automatic send(int channel, request_t request);
    if (channel == 0) begin
      lane[0].driver.push(request);
    end else begin
      lane[1].driver.push(request);
    end
  endtask

  function automatic int queued(int channel);
    return (channel == 0) ? lane[0].driver.depth() : lane[1].driver.depth();
  endfunction

  function automatic int outstanding(int channel);
    return (channel == 0) ? lane[0].scoreboard.pending() : lane[1].scoreboard.pending();
  endfunction

  function automatic logic [2:0] known_bursts(int channel, logic [33:0] addr);
    return (channel == 0) ? lane[0].scoreboard.current_bursts(addr) : lane[1].scoreboard.current_bursts(addr);
  endfunction

  function automatic longint latest_latency(int channel);
    return (channel == 0) ? lane[0].scoreboard.last_first_command_latency
                          : lane[1].scoreboard.last_first_command_latency;
  endfunction

  task automatic set_gap(int permille);
    lane[0].driver.gap_permille = permille;
    lane[1].driver.gap_permille = permille;
  endtask

  // A column of the page whose current burst count lies in a range
  function automatic logic [3:0] column_with(int channel, logic [22:0] page, int low, int high);
    logic [3:0] column;
    logic [2:0] bursts;
    column = 4'(draw());
    for (int step = 0; step < 16; step++) begin
      bursts = known_bursts(channel, line_address(page, column));
      if (int'(bursts) >= low && int'(bursts) <= high) begin
        return column;
      end
      column++;
    end
    fail($sformatf("no line of page %h on channel %0d holds %0d to %0d bursts", page, channel, low, high));
    return column;
  endfunction

  function automatic logic [22:0] pool_page(int channel, int index);
    return pool[channel][index];
  endfunction

  function automatic logic [33:0] stored_line(int channel, logic [22:0] page);
    logic [3:0] column;
    column = column_with(channel, page, 1, 4);
    return line_address(page, column);
  endfunction

  function automatic request_t random_request(int channel);
    logic [31:0] choice;
    logic [22:0] page;
    logic [2:0]  bursts;
    choice = traffic_draw(channel);
    page = pool[channel][choice[31:8] % pool[channel].size()];
    choice = traffic_draw(channel);
    if ((choice[31:16] % 1000) < write_permille) begin
      bursts = ((choice[15:4] % 1000) < cleared_permille) ? 3'd0 : 3'(1 + choice[3:0] % 4);
      return write_of(line_address(page, 4'(traffic_draw(channel))), bursts);
    end
    return read_of(line_address(page, 4'(traffic_draw(channel))));
  endfunction

  task automatic random_traffic(int channel, int count);
    int waited;
    for (int index = 0; index < count && !traffic_stop; index++) begin
      waited = 0;
      while (queued(channel) >= 2 && !traffic_stop) begin
        @(posedge clk);
        if (++waited > 20000) begin
          if (channel == 0) lane[0].scoreboard.dump(); else lane[1].scoreboard.dump();
          fail($sformatf("channel %0d took no request in %0d cycles", channel, waited - 1));
        end
      end
      if (!traffic_stop) begin
        send(channel, random_request(channel));
      end
      @(posedge clk);
    end
  endtask

  task automatic random_traffic_both(int count);
    fork
      random_traffic(0, count);
      random_traffic(1, count);
    join
  endtask

  task automatic paced_send(int channel, request_t request);
    while (queued(channel) >= 2) begin
      @(posedge clk);
    end
    send(channel, request);
    @(posedge clk);
  endtask

  function automatic logic everything_idle();
    return queued(0) == 0 && queued(1) == 0 && outstanding(0) == 0 && outstanding(1) == 0
        && memory.pending() == 0 && !fill_req_valid && !fill_rsp_valid;
  endfunction

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!everything_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        lane[0].scoreboard.dump();
        lane[1].scoreboard.dump();
        fail($sformatf("traffic did not drain in %0d cycles (%0d and %0d requests outstanding, %0d fills unanswered)",
                       limit, outstanding(0), outstanding(1), memory.pending()));
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // Warm-up read of a page
  // The first stored line is read, not a cleared one, so that the read also
  // opens the page's row.
  task automatic warm(int channel, logic [22:0] page);
    logic [3:0] column;
    column = 4'd0;
    for (int step = 0; step < 16; step++) begin
      if (known_bursts(channel, line_address(page, 4'(step))) != 3'd0) begin
        column = 4'(step);
        break;
      end
    end
    send(channel, read_of(line_address(page, column)));
  endtask

  task automatic warm_pools();
    for (int channel = 0; channel < 2; channel++) begin
      foreach (pool[channel][index]) begin
        warm(channel, pool[channel][index]);
      end
    end
    drain();
  endtask

  task automatic begin_phase(string name);
    phase = name;
    $display("cycle %0d: %s", cycle, name);
  endtask

  // Registers
  function automatic params_t bundle();
    params_t value;
    value.mode      = control_register[8];
    value.enable    = control_register[1:0];
    value.age_limit = age_register[7:0];
    value.t_rcd     = timing0_register[5:0];
    value.t_rp      = timing0_register[13:8];
    value.t_ras     = timing0_register[21:16];
    value.t_rtp     = timing0_register[29:24];
    value.t_wr      = timing1_register[5:0];
    value.t_rrd_s   = timing1_register[13:8];
    value.t_rrd_l   = timing1_register[21:16];
    value.t_faw     = timing1_register[29:24];
    value.t_ccd_s   = timing2_register[5:0];
    value.t_ccd_l   = timing2_register[13:8];
    value.t_rtw     = timing2_register[21:16];
    value.t_wtr     = timing2_register[29:24];
    return value;
  endfunction

  function automatic logic [31:0] register_image(logic [11:0] address);
    case (address & 12'hffc)
      REG_CONTROL:   return control_register;
      REG_TIMING0:   return timing0_register;
      REG_TIMING1:   return timing1_register;
      REG_TIMING2:   return timing2_register;
      REG_AGE_LIMIT: return age_register;
      default:       return 32'd0;
    endcase
  endfunction

  // The core copy follows a write within 8 pclk cycles of its end. The bench
  // moves its own bundle at that bound and hides the ready outputs of a
  // channel whose enable changes in between, because the exact cycle is free.
  task automatic schedule_bundle(logic [1:0] enable_change);
    params_t next;
    next = bundle();
    updates_in_flight++;
    fork
      begin
        repeat (8) @(posedge pclk);
        @(posedge clk);
        params <= next;
        repeat (4) @(posedge clk);
        for (int channel = 0; channel < 2; channel++) begin
          if (enable_change[channel]) begin
            settle_count[channel]--;
          end
        end
        updates_in_flight--;
      end
    join_none
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic       error;
    logic [1:0] enable_change;
    enable_change = (address == REG_CONTROL) ? (value[1:0] ^ control_register[1:0]) : 2'b00;
    for (int channel = 0; channel < 2; channel++) begin
      if (enable_change[channel]) begin
        settle_count[channel]++;
      end
    end
    apb.write_word(address, value, error);
    if (error) begin
      fail($sformatf("apb_pslverr on a write of %h to register %h", value, address));
    end
    case (address & 12'hffc)
      REG_CONTROL:   control_register = value & 32'h0000_0103;
      REG_TIMING0:   timing0_register = value & 32'h3f3f_3f3f;
      REG_TIMING1:   timing1_register = value & 32'h3f3f_3f3f;
      REG_TIMING2:   timing2_register = value & 32'h3f3f_3f3f;
      REG_AGE_LIMIT: age_register = value & 32'h0000_00ff;
      default:       fail($sformatf("bench wrote unknown register %h", address));
    endcase
    schedule_bundle(enable_change);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    logic error;
    apb.read_word(address, value, error);
    if (error) begin
      fail($sformatf("apb_pslverr on a read of register %h", address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic expect_error(logic write, logic [11:0] address);
    logic [31:0] value;
    logic        error;
    if (write) begin
      apb.write_word(address, draw(), error);
    end else begin
      apb.read_word(address, value, error);
    end
    if (error !== 1'b1) begin
      fail($sformatf("no apb_pslverr on a %s of address %h", write ? "write" : "read", address));
    end
  endtask

  task automatic wait_in_force();
    while (updates_in_flight != 0) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic expect_status(logic [1:0] idle);
    logic [31:0] value;
    int          tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, value);
      tries++;
      if (tries > 20) begin
        fail($sformatf("STATUS reads %h, idle bits %b expected", value, idle));
      end
    end while (value !== {30'd0, idle});
  endtask

  // Timing fields change only with both channels disabled and idle
  task automatic change_timing(logic [31:0] timing0, logic [31:0] timing1, logic [31:0] timing2);
    logic [31:0] enables;
    drain();
    enables = control_register;
    write_register(REG_CONTROL, enables & 32'hffff_fffc);
    wait_in_force();
    expect_status(2'b11);
    write_register(REG_TIMING0, timing0 | (draw() & 32'hc0c0_c0c0));
    write_register(REG_TIMING1, timing1 | (draw() & 32'hc0c0_c0c0));
    write_register(REG_TIMING2, timing2 | (draw() & 32'hc0c0_c0c0));
    expect_register(REG_TIMING0, timing0_register);
    expect_register(REG_TIMING1, timing1_register);
    expect_register(REG_TIMING2, timing2_register);
    write_register(REG_CONTROL, enables);
    wait_in_force();
    $display({"cycle %0d: timing t_rcd %0d t_rp %0d t_ras %0d t_rtp %0d t_wr %0d t_rrd_s %0d t_rrd_l %0d",
              " t_faw %0d t_ccd_s %0d t_ccd_l %0d t_rtw %0d t_wtr %0d"},
             cycle, params.t_rcd, params.t_rp, params.t_ras, params.t_rtp, params.t_wr, params.t_rrd_s,
             params.t_rrd_l, params.t_faw, params.t_ccd_s, params.t_ccd_l, params.t_rtw, params.t_wtr);
  endtask

  function automatic logic [31:0] timing_word(int field0, int field1, int field2, int field3);
    return {2'b00, 6'(field3), 2'b00, 6'(field2), 2'b00, 6'(field1), 2'b00, 6'(field0)};
  endfunction

  // Random values in a range, t_rcd and t_ras at least 2
  task automatic random_timing(int low, int high);
    int value [12];
    foreach (value[index]) begin
      value[index] = low + int'(draw() % (high - low + 1));
    end
    if (value[0] < 2) value[0] = 2;
    if (value[2] < 2) value[2] = 2;
    change_timing(timing_word(value[0], value[1], value[2], value[3]),
                  timing_word(value[4], value[5], value[6], value[7]),
                  timing_word(value[8], value[9], value[10], value[11]));
  endtask

  // Resets
  // Both edges of the reset fall between clock edges
  task automatic core_reset(int length);
    traffic_stop = 1'b1;
    @(posedge clk);
    #(clk_half * 0.6);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_half * 1.3);
    rst_n = 1'b1;
    traffic_stop = 1'b0;
  endtask

  task automatic wait_started();
    int waited;
    waited = 0;
    while (!start) begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        fail("the core did not start after reset");
      end
    end
  endtask

  function automatic void register_defaults();
    control_register = 32'h0000_0003;
    timing0_register = 32'h021c_0c0c;
    timing1_register = 32'h1004_030c;
    timing2_register = 32'h0506_0201;
    age_register     = 32'h0000_0040;
  endfunction

  task automatic apb_reset(int length);
    @(posedge pclk);
    #3.7;
    presetn = 1'b0;
    register_defaults();
    repeat (length) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    schedule_bundle(2'b00);
  endtask

  // Both resets together make a cold reset, which discards the metadata cache
  task automatic both_resets(int length);
    traffic_stop = 1'b1;
    @(posedge clk);
    #(clk_half * 0.6);
    rst_n = 1'b0;
    presetn = 1'b0;
    register_defaults();
    repeat (length) @(posedge clk);
    #(clk_half * 1.3);
    presetn = 1'b1;
    rst_n = 1'b1;
    schedule_bundle(2'b00);
    traffic_stop = 1'b0;
  endtask

  // A core reset that falls in the current cycle, for resets timed against
  // the model's pipeline
  task automatic core_reset_now(int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_half * 1.3);
    rst_n = 1'b1;
  endtask

  // Power-up, a cold reset with both resets low for two clk edges at least
  initial begin
    #1.0;
    repeat (2) @(posedge clk);
    repeat (3) @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    repeat (6) @(posedge clk);
    #(clk_half * 0.7);
    rst_n = 1'b1;
    armed = 1'b1;
  end

  // Tests
  // A run may name several tests, separated by commas, which run in turn
  function automatic void split_tests(string names, ref string tests [$]);
    int start;
    start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        tests.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  // Run length and the watchdog
  function automatic int unsigned watchdog_limit(string name);
    case (name)
      "timing_large": return 120000;
      "fill_order":   return 100000;
      default:        return 60000;
    endcase
  endfunction

  // Settle one channel while the other may still run
  task automatic settle(int channel, int limit = 20000);
    int waited;
    waited = 0;
    while (queued(channel) != 0 || outstanding(channel) != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        if (channel == 0) lane[0].scoreboard.dump(); else lane[1].scoreboard.dump();
        fail($sformatf("channel %0d did not drain in %0d cycles (%0d requests outstanding)", channel, limit,
                       outstanding(channel)));
      end
    end
  endtask

  task automatic send_both(request_t request0, request_t request1);
    send(0, request0);
    send(1, request1);
  endtask

  function automatic logic [22:0] bank_page(int bank_index, int row);
    return make_page(5'd0, 14'(row), 2'(bank_index % 4), 2'(bank_index / 4));
  endfunction

  // Sixteen banks with two rows each, in 32 sets
  task automatic spread_pools();
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      for (int bank_index = 0; bank_index < 16; bank_index++) begin
        pool[channel].push_back(bank_page(bank_index, 16 + bank_index));
        pool[channel].push_back(bank_page(bank_index, 50 + bank_index));
      end
    end
  endtask

  // Registers at reset, unmapped addresses, STATUS writes and unused bits
  task automatic apb_register_test();
    logic [31:0] value;
    begin_phase("register reset values and access errors");
    expect_register(REG_CONTROL, 32'h0000_0003);
    expect_register(REG_STATUS, 32'h0000_0003);
    expect_register(REG_TIMING0, 32'h021c_0c0c);
    expect_register(REG_TIMING1, 32'h1004_030c);
    expect_register(REG_TIMING2, 32'h0506_0201);
    expect_register(REG_AGE_LIMIT, 32'h0000_0040);
    expect_register(REG_TIMING0 | 12'h003, 32'h021c_0c0c);
    expect_error(1'b0, 12'h008);
    expect_error(1'b0, 12'h00c);
    expect_error(1'b0, 12'h020);
    expect_error(1'b0, 12'hffc);
    expect_error(1'b1, 12'h024);
    expect_error(1'b1, 12'h800);
    expect_error(1'b1, REG_STATUS);
    expect_register(REG_STATUS, 32'h0000_0003);
    expect_register(REG_CONTROL, 32'h0000_0003);
    write_register(REG_CONTROL, 32'hffff_fffc | 32'h3);
    expect_register(REG_CONTROL, 32'h0000_0103);
    write_register(REG_AGE_LIMIT, 32'hffff_ff80);
    expect_register(REG_AGE_LIMIT, 32'h0000_0080);
    write_register(REG_AGE_LIMIT, 32'h0000_0040);
    write_register(REG_CONTROL, 32'h0000_0003);
    wait_in_force();
    for (int address = 0; address < 12'h020; address += 4) begin
      if (address != 12'h008 && address != 12'h00c) begin
        read_register(12'(address), value);
        if (address != int'(REG_STATUS) && value !== register_image(12'(address))) begin
          fail($sformatf("register %h reads %h, expected %h", address, value, register_image(12'(address))));
        end
      end
    end
  endtask

  // Sustained row-hit reads across bank groups
  task automatic row_hit_stream(int channel);
    int          index;
    logic [22:0] page;
    index = 0;
    while (!traffic_stop) begin
      while (queued(channel) >= 2 && !traffic_stop) begin
        @(posedge clk);
      end
      page = pool_page(channel, 4 * int'(traffic_draw(channel) % 4) + index % 4);
      send(channel, read_of(stored_line(channel, page)));
      index++;
      @(posedge clk);
    end
  endtask

  task automatic test_workload();
    int unsigned rate [2];
    begin_phase("metadata warm-up, one open row in each of 16 banks");
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      for (int bank_index = 0; bank_index < 16; bank_index++) begin
        pool[channel].push_back(bank_page(bank_index, 64 + 16 * bank_index + channel));
      end
    end
    warm_pools();

    begin_phase("row-hit reads across bank groups");
    fork
      row_hit_stream(0);
      row_hit_stream(1);
      begin
        repeat (400) @(posedge clk);
        measuring = 1'b1;
        repeat (2000) @(posedge clk);
        measuring = 1'b0;
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    drain();
    for (int channel = 0; channel < 2; channel++) begin
      rate[channel] = column_count[channel] * 1000 / measured_cycles;
      $display("channel %0d: %0d column commands in %0d cycles", channel, column_count[channel], measured_cycles);
    end
    $display("FIGURE column_rate_permille %0d", rate[0] < rate[1] ? rate[0] : rate[1]);
  endtask

  task automatic test_latency();
    longint      worst;
    longint      latency;
    logic [22:0] page;
    logic [33:0] addr;
    worst = 0;
    begin_phase("uncontended metadata-hit reads");
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      pool[channel].push_back(bank_page(6, 300));
      pool[channel].push_back(bank_page(6, 301));
    end
    warm_pools();
    for (int sample = 0; sample < 12; sample++) begin
      repeat (80) @(posedge clk);
      if (sample < 8) begin
        page = pool_page(sample % 2, int'(draw() % 2));
        send(sample % 2, read_of(stored_line(sample % 2, page)));
      end else begin
        page = pool_page(0, int'(draw() % 2));
        addr = stored_line(0, page);
        page = pool_page(1, int'(draw() % 2));
        send_both(read_of(addr), read_of(stored_line(1, page)));
      end
      drain();
      for (int channel = 0; channel < 2; channel++) begin
        if (sample >= 8 || sample % 2 == channel) begin
          latency = latest_latency(channel);
          $display("channel %0d: first command %0d cycles after the request was taken", channel, latency);
          if (latency > worst) begin
            worst = latency;
          end
        end
      end
    end

    begin_phase("reads of cleared lines");
    for (int channel = 0; channel < 2; channel++) begin
      send(channel, write_of(line_address(pool[channel][0], 4'd9), 3'd0));
    end
    drain();
    for (int sample = 0; sample < 4; sample++) begin
      repeat (40) @(posedge clk);
      send(sample % 2, read_of(line_address(pool[sample % 2][0], 4'd9)));
      drain();
      latency = (sample % 2 == 0) ? lane[0].scoreboard.last_completion_latency
                                  : lane[1].scoreboard.last_completion_latency;
      $display("channel %0d: cleared read completed %0d cycles after it was taken", sample % 2, latency);
      if (latency != 5) begin
        fail($sformatf("a cleared read completed %0d cycles after it was taken, not 5", latency));
      end
    end
    if (worst != 5) begin
      fail($sformatf("an uncontended metadata-hit read reached its first command after %0d cycles, not 5", worst));
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  task automatic report_rules();
    lane[0].monitor.report();
    lane[1].monitor.report();
  endtask

  task automatic test_timing_small();
    apb_register_test();
    spread_pools();
    begin_phase("metadata warm-up");
    warm_pools();
    write_permille = 350;
    cleared_permille = 50;
    set_gap(150);

    begin_phase("smallest timing values");
    change_timing(timing_word(2, 1, 2, 1), timing_word(1, 1, 1, 1), timing_word(1, 1, 1, 1));
    random_traffic_both(300);
    for (int round = 0; round < 3; round++) begin
      begin_phase($sformatf("small timing values, set %0d", round + 1));
      random_timing(1, 3 + 2 * round);
      random_traffic_both(250);
    end

    for (int channel = 0; channel < 2; channel++) begin
      begin_phase($sformatf("channel %0d disabled, channel %0d in traffic", 1 - channel, channel));
      drain();
      write_register(REG_CONTROL, 32'(1 << channel));
      wait_in_force();
      expect_status(2'b11);
      random_traffic(channel, 200);
      drain();
      write_register(REG_CONTROL, 32'h0000_0003);
      wait_in_force();
    end

    begin_phase("reset timing values");
    change_timing(32'h021c_0c0c, 32'h1004_030c, 32'h0506_0201);
    random_traffic_both(200);
    drain();
    report_rules();
  endtask

  // The first row of every bank, then its second row, so that each bank's
  // PRE waits on the precharge timer that the first row loaded
  task automatic precharge_round();
    logic [22:0] page;
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank_index = 0; bank_index < 16; bank_index++) begin
        page = pool[channel][2 * bank_index];
        if (draw() % 2 == 0) begin
          send(channel, write_of(line_address(page, 4'(draw())), 3'(1 + draw() % 4)));
        end else begin
          send(channel, read_of(stored_line(channel, page)));
        end
      end
    end
    repeat (20) @(posedge clk);
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank_index = 0; bank_index < 16; bank_index++) begin
        page = pool[channel][2 * bank_index + 1];
        send(channel, read_of(stored_line(channel, page)));
      end
    end
    drain(40000);
  endtask

  task automatic test_timing_large();
    spread_pools();
    begin_phase("metadata warm-up");
    warm_pools();
    write_permille = 350;
    cleared_permille = 50;
    set_gap(0);

    begin_phase("largest timing values");
    change_timing(timing_word(63, 63, 63, 63), timing_word(63, 63, 63, 63), timing_word(63, 63, 63, 63));
    random_traffic_both(16);
    drain(40000);

    begin_phase("large row timers, short column timers");
    change_timing(timing_word(40, 50, 63, 30), timing_word(45, 20, 35, 63), timing_word(1, 8, 12, 10));
    random_traffic_both(60);
    drain(40000);

    begin_phase("large column and turnaround timers");
    change_timing(timing_word(20, 30, 40, 35), timing_word(50, 2, 6, 40), timing_word(12, 30, 40, 45));
    random_traffic_both(50);
    drain(40000);

    begin_phase("random large values");
    random_timing(32, 63);
    random_traffic_both(20);
    drain(40000);

    begin_phase("PRE held by t_ras, t_rtp and t_wr above 32 on every bank");
    change_timing(timing_word(2, 40, 45, 36), timing_word(50, 1, 1, 4), timing_word(1, 1, 2, 2));
    repeat (3) precharge_round();
    for (int round = 0; round < 3; round++) begin
      change_timing(timing_word(2 + draw() % 3, 33 + draw() % 31, 33 + draw() % 31, 33 + draw() % 31),
                    timing_word(33 + draw() % 31, 1, 1 + draw() % 2, 4),
                    timing_word(1, 1 + draw() % 2, 2, 2));
      repeat (2) precharge_round();
    end
    report_rules();
  endtask

  // Write hits to one word and one set, installs over dirty victims
  task automatic merge_sequence(int channel);
    logic [22:0] page_x;
    logic [22:0] page_y;
    logic [22:0] page_conflict;
    logic [22:0] page_fresh;
    logic [3:0]  column;
    logic [33:0] line;
    page_x     = make_page(5'd0, 14'h020 + 14'(channel), 2'd1, 2'd0);
    page_y     = make_page(5'd0, 14'h030 + 14'(channel), 2'd1, 2'd0);
    page_conflict = make_page(5'd0, 14'h220 + 14'(channel), 2'd1, 2'd0);
    page_fresh = make_page(5'd0, 14'h123, 2'd2, 2'd3);
    warm(channel, page_x);
    warm(channel, page_y);
    settle(channel);

    for (int index = 0; index < 24; index++) begin
      column = 4'(traffic_draw(channel));
      send(channel, write_of(line_address(page_x, column), 3'(traffic_draw(channel) % 5)));
      send(channel, read_of(line_address(page_x, column)));
    end
    for (int index = 0; index < 24; index++) begin
      send(channel, write_of(line_address(index % 2 ? page_y : page_x, 4'(traffic_draw(channel))),
                             3'(traffic_draw(channel) % 5)));
    end
    for (int index = 0; index < 16; index++) begin
      send(channel, read_of(line_address(page_x, 4'(index))));
      send(channel, read_of(line_address(page_y, 4'(index))));
    end
    settle(channel);

    for (int tag = 0; tag < 4; tag++) begin
      send(channel, read_of(line_address(make_page(5'd0, 14'h040 + 14'(16 * tag + channel), 2'd1, 2'd0),
                                         4'(traffic_draw(channel)))));
    end
    settle(channel);
    for (int index = 0; index < 16; index++) begin
      send(channel, read_of(line_address(page_x, 4'(index))));
      send(channel, read_of(line_address(page_y, 4'(index))));
    end
    settle(channel);

    // One line back to back, first missing, then present
    for (int round = 0; round < 2; round++) begin
      line = line_address(page_fresh, 4'd5);
      send(channel, write_of(line, 3'd2));
      send(channel, read_of(line));
      send(channel, write_of(line, 3'd4));
      send(channel, read_of(line));
      send(channel, write_of(line, 3'd0));
      send(channel, read_of(line));
      send(channel, read_of(line));
      send(channel, write_of(line, 3'd1));
      send(channel, read_of(line));
      settle(channel);
    end

    // Two rows of one bank in one set
    for (int index = 0; index < 24; index++) begin
      line = line_address(index % 2 ? page_conflict : page_x, 4'(traffic_draw(channel) % 3));
      if (traffic_draw(channel) % 2 == 0) begin
        send(channel, write_of(line, 3'(traffic_draw(channel) % 5)));
      end else begin
        send(channel, read_of(line));
      end
    end
    settle(channel);
  endtask

  task automatic test_write_merge();
    begin_phase("write hits to one word and one set, installs over dirty victims");
    memory.latency = 6;
    memory.latency_spread = 10;
    fork
      merge_sequence(0);
      merge_sequence(1);
    join
    drain();

    begin_phase("random hits, misses, evictions and cleared lines");
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      for (int tag = 0; tag < 6; tag++) begin
        pool[channel].push_back(make_page(5'd0, 14'h020 + 14'(16 * tag + channel), 2'd1, 2'd0));
      end
      pool[channel].push_back(make_page(5'd0, 14'h320 + 14'(channel), 2'd1, 2'd0));
      for (int bank_index = 0; bank_index < 10; bank_index++) begin
        pool[channel].push_back(bank_page(bank_index, 400 + 3 * bank_index));
      end
    end
    write_permille = 500;
    cleared_permille = 150;
    set_gap(100);
    memory.ready_permille = 700;
    random_traffic_both(800);
  endtask

  task automatic test_set_interlock();
    begin_phase("fills while lookups of the same set are in flight");
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      for (int tag = 0; tag < 6; tag++) begin
        pool[channel].push_back(make_page(5'd0, 14'h100 + 14'(16 * tag), 2'd2, 2'd1));
        pool[channel].push_back(make_page(5'd0, 14'h205 + 14'(16 * tag), 2'd3, 2'd2));
      end
    end
    write_permille = 400;
    cleared_permille = 100;
    set_gap(0);
    memory.latency = 2;
    memory.latency_spread = 20;
    memory.ready_permille = 850;
    random_traffic_both(700);
    for (int latency = 1; latency <= 10; latency += 3) begin
      begin_phase($sformatf("fill latency %0d", latency));
      memory.latency = latency;
      memory.latency_spread = 0;
      memory.ready_permille = 1000;
      random_traffic_both(150);
    end
  endtask

  // A row miss, then a request to the open row that is in M1 to M3 while
  // the miss's PRE or ACT issues
  task automatic race_sweep(int span);
    logic [22:0] page_a;
    logic [22:0] page_b;
    for (int distance = 0; distance <= span; distance++) begin
      for (int channel = 0; channel < 2; channel++) begin
        page_a = pool[channel][0];
        page_b = pool[channel][1];
        send(channel, read_of(stored_line(channel, page_a)));
      end
      drain();
      repeat (70) @(posedge clk);
      for (int channel = 0; channel < 2; channel++) begin
        page_b = pool[channel][1];
        send(channel, read_of(stored_line(channel, page_b)));
      end
      repeat (distance + 1) @(posedge clk);
      for (int channel = 0; channel < 2; channel++) begin
        page_a = pool[channel][0];
        send(channel, (distance % 3 == 2) ? write_of(line_address(page_a, 4'(draw())), 3'(1 + draw() % 4))
                                          : read_of(stored_line(channel, page_a)));
      end
      drain();
    end
  endtask

  task automatic test_row_hit_race();
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      pool[channel].push_back(bank_page(4, 16));
      pool[channel].push_back(bank_page(4, 17));
      pool[channel].push_back(bank_page(11, 34));
      pool[channel].push_back(bank_page(11, 35));
    end
    begin_phase("metadata warm-up");
    warm_pools();

    begin_phase("PRE and ACT against requests in M1 to M3, reset timing values");
    race_sweep(24);
    write_permille = 200;
    cleared_permille = 0;
    set_gap(400);
    random_traffic_both(250);

    begin_phase("PRE and ACT against requests in M1 to M3, short row timers");
    change_timing(timing_word(2, 2, 3, 1), timing_word(2, 1, 1, 4), timing_word(1, 2, 2, 2));
    race_sweep(10);
    random_traffic_both(300);

    begin_phase("reads followed closely by writes of the same line");
    set_gap(0);
    for (int index = 0; index < 60; index++) begin
      for (int channel = 0; channel < 2; channel++) begin
        logic [33:0] line;
        line = line_address(pool_page(channel, int'(draw() % 4)), 4'(draw()));
        send(channel, read_of(line));
        send(channel, write_of(line, 3'(draw() % 5)));
      end
      repeat (1 + draw() % 4) @(posedge clk);
    end
  endtask

  task automatic set_blocked(blocked_mode_t mode);
    blocked_mode[0] = mode;
    blocked_mode[1] = mode;
  endtask

  task automatic test_blocked();
    logic [22:0] page;
    int unsigned blocked_accepts [2];
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      for (int bank_index = 0; bank_index < 16; bank_index++) begin
        pool[channel].push_back(bank_page(bank_index, 90 + bank_index));
      end
    end
    begin_phase("metadata warm-up");
    warm_pools();

    // A lookup needs a queue credit and a miss-buffer credit even when it
    // hits, so the queue is filled to one below its depth first and the
    // misses go last.
    // Channel 0 may fill the miss buffer to 8 and channel 1 to 7.
    begin_phase("blocked high with a full queue and a full miss buffer");
    set_blocked(BLOCKED_HIGH);
    memory.ready_low = 1'b1;
    for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
      for (int channel = 0; channel < 2; channel++) begin
        page = pool[channel][index % 16];
        send(channel, read_of(stored_line(channel, page)));
      end
    end
    repeat (60) @(posedge clk);
    for (int index = 0; index < 5; index++) begin
      send(0, read_of(line_address(bank_page(index, 700 + index), 4'(draw()))));
      if (index < 3) begin
        send(1, read_of(line_address(bank_page(index, 700 + index), 4'(draw()))));
      end
    end
    repeat (60) @(posedge clk);
    blocked_accepts[0] = lane[0].driver.accepted;
    blocked_accepts[1] = lane[1].driver.accepted;
    for (int index = 0; index < 12; index++) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (index % 3 == 2) begin
          send(channel, read_of(line_address(bank_page(index, 720 + index), 4'(draw()))));
        end else begin
          page = pool_page(channel, int'(draw() % 16));
          send(channel, read_of(stored_line(channel, page)));
        end
      end
    end
    repeat (200) @(posedge clk);
    expect_register(REG_STATUS, 32'h0000_0000);
    repeat (100) @(posedge clk);
    $display("cycle %0d: %0d and %0d more requests taken after the queue and the miss buffer filled", cycle,
             lane[0].driver.accepted - blocked_accepts[0], lane[1].driver.accepted - blocked_accepts[1]);
    memory.ready_low = 1'b0;
    repeat (100) @(posedge clk);
    set_blocked(BLOCKED_LOW);
    drain();

    begin_phase("cleared reads beside single-burst reads");
    for (int channel = 0; channel < 2; channel++) begin
      for (int column = 0; column < 16; column++) begin
        send(channel, write_of(line_address(pool[channel][0], 4'(column)), 3'd1));
        send(channel, write_of(line_address(pool[channel][1], 4'(column)), 3'd1));
        send(channel, write_of(line_address(pool[channel][2], 4'(column)), 3'd0));
        send(channel, write_of(line_address(pool[channel][3], 4'(column)), 3'd0));
      end
    end
    drain();
    set_blocked(BLOCKED_HIGH);
    for (int index = 0; index < 30; index++) begin
      for (int channel = 0; channel < 2; channel++) begin
        send(channel, read_of(line_address(pool[channel][index % 2], 4'(draw()))));
      end
    end
    repeat (60) @(posedge clk);
    set_blocked(BLOCKED_LOW);
    for (int index = 0; index < 64; index++) begin
      for (int channel = 0; channel < 2; channel++) begin
        send(channel, read_of(line_address(pool[channel][index % 4], 4'(draw()))));
      end
    end
    drain();

    begin_phase("blocked toggling every cycle");
    write_permille = 300;
    cleared_permille = 100;
    set_gap(0);
    set_blocked(BLOCKED_TOGGLE);
    random_traffic_both(600);
    drain();

    begin_phase("blocked in random windows, fill port back-pressure");
    set_blocked(BLOCKED_WINDOWS);
    memory.ready_permille = 400;
    memory.latency_spread = 12;
    random_traffic_both(500);
    drain();

    begin_phase("blocked at random");
    blocked_permille = 500;
    set_blocked(BLOCKED_RANDOM);
    random_traffic_both(400);
    drain();
    set_blocked(BLOCKED_LOW);
  endtask

  // Other write-backs of the set may come first, and they are let through
  // one at a time, so that the port stops with the wanted one on it
  task automatic wait_for_write_back(int channel, logic [22:0] page);
    int waited;
    waited = 0;
    while (!(fill_req_valid && fill_req_write && fill_req_channel == 1'(channel) && fill_req_addr == page)) begin
      memory.ready_low = !(fill_req_valid && !fill_req_ready);
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("the dirty line %h of channel %0d was never written back", page, channel));
      end
    end
  endtask

  // A dirty victim's write-back and the re-fill of its line share the port
  task automatic evict_and_refetch(int channel);
    logic [22:0] victim;
    logic [33:0] line;
    int unsigned fills_before;
    victim = make_page(5'd0, 14'h0a0, 2'd3, 2'd1);
    warm(channel, victim);
    settle(channel);
    for (int column = 0; column < 16; column++) begin
      line = line_address(victim, 4'(column));
      send(channel, write_of(line, 3'((known_bursts(channel, line) + 1 + draw() % 4) % 5)));
    end
    settle(channel);
    memory.latency = 40;
    fills_before = memory.fills;
    for (int tag = 1; tag <= 6; tag++) begin
      send(channel, read_of(line_address(make_page(5'd0, 14'h0a0 + 14'(16 * tag), 2'd3, 2'd1), 4'(draw()))));
    end
    while (memory.fills < fills_before + 6) begin
      @(posedge clk);
    end
    memory.ready_low = 1'b1;
    wait_for_write_back(channel, victim);
    repeat (4) @(posedge clk);
    for (int column = 0; column < 16; column += 3) begin
      send(channel, read_of(line_address(victim, 4'(column))));
    end
    repeat (40) @(posedge clk);
    memory.ready_low = 1'b0;
    settle(channel);
    memory.latency = 8;
  endtask

  task automatic fill_ready_windows();
    while (!traffic_stop) begin
      memory.ready_low = 1'b1;
      repeat (1 + draw() % 60) @(posedge clk);
      memory.ready_low = 1'b0;
      repeat (1 + draw() % 30) @(posedge clk);
    end
    memory.ready_low = 1'b0;
  endtask

  // Dirty lines of the set sweep whose write-back has not been seen
  logic sweep_owed [logic [23:0]];

  always @(posedge clk) begin
    if (fill_req_valid && fill_req_ready && fill_req_write
        && sweep_owed.exists({fill_req_channel, fill_req_addr})) begin
      sweep_owed.delete({fill_req_channel, fill_req_addr});
    end
  end

  function automatic logic [2:0] sweep_bursts(int channel);
    logic [31:0] choice;
    choice = traffic_draw(channel);
    return (choice[1:0] == 2'b00) ? 3'(1 + choice[7:4] % 4) : 3'd0;
  endfunction

  // Eight lines of every set, with random tags. Lines 0 to 3 are written,
  // read again two sets later in a random order, and evicted four sets later
  // by writes of lines 4 to 7. Starting from an empty cache, the first four
  // land in ways 0 to 3 and the next four installs take every way once in
  // pseudo-LRU order, so each of the first four is written back.
  task automatic set_sweep(int channel);
    logic [14:0] tags [256][8];
    logic [3:0]  columns [256][4];
    int          order [4];
    logic [14:0] tag;
    logic        fresh;
    logic [22:0] page;
    int          set;
    int          swap;
    foreach (tags[number, index]) begin
      do begin
        tag = {5'd0, 10'(traffic_draw(channel))};
        fresh = 1'b1;
        for (int other = 0; other < index; other++) begin
          fresh &= tags[number][other] != tag;
        end
      end while (!fresh);
      tags[number][index] = tag;
    end

    for (int step = 0; step < 260; step++) begin

      // First four lines
      if (step < 256) begin
        for (int index = 0; index < 4; index++) begin
          page = {tags[step][index], 8'(step)};
          columns[step][index] = 4'(traffic_draw(channel));
          sweep_owed[{1'(channel), page}] = 1'b1;
          paced_send(channel, write_of(line_address(page, columns[step][index]), sweep_bursts(channel)));
        end
      end

      // Read again in a random order
      set = step - 2;
      if (set >= 0 && set < 256) begin
        order = '{0, 1, 2, 3};
        for (int index = 3; index > 0; index--) begin
          swap = int'(traffic_draw(channel) % (index + 1));
          {order[index], order[swap]} = {order[swap], order[index]};
        end
        foreach (order[index]) begin
          page = {tags[set][order[index]], 8'(set)};
          paced_send(channel, read_of(line_address(page, columns[set][order[index]])));
        end
      end

      // Four more lines evict the first four
      set = step - 4;
      if (set >= 0) begin
        for (int index = 4; index < 8; index++) begin
          page = {tags[set][index], 8'(set)};
          paced_send(channel, write_of(line_address(page, 4'(traffic_draw(channel))), sweep_bursts(channel)));
        end
      end
    end
  endtask

  task automatic test_fill_order();
    int unsigned write_backs;
    logic [23:0] line;
    begin_phase("every set of both channels, dirty victims in pseudo-LRU order");
    write_backs = memory.write_backs;
    memory.latency = 12;
    memory.latency_spread = 8;
    fork
      set_sweep(0);
      set_sweep(1);
    join
    drain();
    $display("cycle %0d: %0d write-backs in the set sweep", cycle, memory.write_backs - write_backs);
    if (sweep_owed.first(line)) begin
      fail($sformatf("%0d dirty lines of the set sweep were never written back, among them line %h of channel %0d",
                     sweep_owed.num(), line[22:0], line[23]));
    end
    memory.latency = 8;
    memory.latency_spread = 0;

    begin_phase("fill port held across an eviction and a re-miss, channel 0");
    evict_and_refetch(0);
    drain();
    begin_phase("fill port held across an eviction and a re-miss, channel 1");
    evict_and_refetch(1);
    drain();

    begin_phase("evictions with fill port back-pressure");
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      for (int tag = 0; tag < 6; tag++) begin
        pool[channel].push_back(make_page(5'd0, 14'h0b2 + 14'(16 * tag), 2'd0, 2'd3));
      end
      for (int tag = 0; tag < 4; tag++) begin
        pool[channel].push_back(make_page(5'd0, 14'h0c7 + 14'(16 * tag), 2'd2, 2'd0));
      end
    end
    write_permille = 600;
    cleared_permille = 100;
    set_gap(50);
    memory.latency = 3;
    memory.latency_spread = 25;
    fork
      begin
        random_traffic_both(800);
        traffic_stop = 1'b1;
      end
      fill_ready_windows();
    join
    traffic_stop = 1'b0;
  endtask

  // Both channels keep a request waiting, so one is offered in the first
  // cycle after the reset ends
  task automatic access_after_reset();
    logic [22:0] page;
    for (int channel = 0; channel < 2; channel++) begin
      page = pool_page(channel, int'(draw() % pool[channel].size()));
      send(channel, read_of(line_address(page, 4'(draw()))));
    end
    wait_started();
  endtask

  task automatic reset_in_traffic(int delay, int length);
    fork
      random_traffic_both(100000);
      begin
        repeat (delay) @(posedge clk);
        core_reset(length);
      end
    join
    access_after_reset();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint      released;
    spread_pools();
    begin_phase("metadata warm-up");
    warm_pools();
    write_permille = 300;
    cleared_permille = 100;
    set_gap(100);
    memory.latency = 6;
    memory.latency_spread = 20;

    begin_phase("core reset in mid-traffic");
    reset_in_traffic(400, 8);
    random_traffic_both(200);
    drain();

    begin_phase("core reset with a full queue, fills held and blocked high");
    set_blocked(BLOCKED_HIGH);
    memory.ready_low = 1'b1;
    reset_in_traffic(300, 3);
    memory.ready_low = 1'b0;
    set_blocked(BLOCKED_LOW);
    random_traffic_both(200);
    drain();

    // The tag walk starts again from row 0, so ready stays low for the whole
    // walk after the second reset
    begin_phase("core reset alone during the tag walk of a cold reset");
    both_resets(5);
    repeat (60) @(posedge clk);
    core_reset(2);
    released = cycle;
    access_after_reset();
    if (cycle - released < 256) begin
      fail($sformatf("ready rose %0d cycles after a core reset that cut a tag walk short, so the walk did not restart",
                     cycle - released));
    end
    random_traffic_both(100);
    drain();

    begin_phase("APB reset in mid-traffic");
    write_register(REG_CONTROL, 32'h0000_0103);
    wait_in_force();
    fork
      random_traffic_both(400);
      begin
        repeat (150) @(posedge clk);
        apb_reset(3);
        read_register(REG_CONTROL, value);
        if (value !== 32'h0000_0003) begin
          fail($sformatf("CONTROL reads %h after the APB reset, expected 00000003", value));
        end
        expect_register(REG_TIMING0, 32'h021c_0c0c);
        expect_register(REG_AGE_LIMIT, 32'h0000_0040);
      end
    join
    drain();

    // test_mode bypasses the reset synchronizers, so pready must be high
    // right after the first pclk edge that follows the release
    begin_phase("both resets with test_mode high");
    test_mode = 1'b1;
    apb_reset(2);
    @(posedge pclk);
    #0.5;
    if (apb_pready !== 1'b1) begin
      fail("apb_pready is low one pclk edge after presetn rose with test_mode high");
    end
    expect_register(REG_CONTROL, 32'h0000_0003);
    reset_in_traffic(200, 4);
    random_traffic_both(100);
    drain();
    test_mode = 1'b0;
    random_traffic_both(100);
    drain();

    begin_phase("core reset with short timing values in force");
    random_timing(1, 6);
    reset_in_traffic(300, 12);
    random_traffic_both(200);
  endtask

  // Completed writes through core resets
  // The test keeps its own record: the count of the last completed write of
  // every line that it wrote, and the RDs and completion of every read. A
  // cleared write completes ahead of an older write of its line that is
  // still queued, so the last write is the last one taken, not the last one
  // to complete.
  logic        keep_watch = 1'b0;
  longint      keep_taken = 0;
  logic [33:0] keep_write_line [2][logic [9:0]];
  logic [2:0]  keep_write_count [2][logic [9:0]];
  longint      keep_write_order [2][logic [9:0]];
  logic [2:0]  kept_count [2][logic [33:0]];
  longint      kept_order [2][logic [33:0]];
  logic [33:0] keep_read_line [2][logic [9:0]];
  int          keep_read_commands [2][logic [9:0]];
  int          keep_read_count [2][logic [9:0]];
  logic [1:0]  keep_read_history [2] = '{2'b00, 2'b00};
  logic [33:0] keep_lines [2][$];
  logic        keep_listed [2][logic [33:0]];
  logic        keep_open [2][logic [33:0]];

  always @(posedge clk) begin
    logic [33:0] line;
    for (int channel = 0; channel < 2; channel++) begin
      if (!edge_rst_n) begin
        keep_read_history[channel] = 2'b00;
      end else begin
        if (keep_read_history[channel][1] && keep_read_line[channel].exists(cmd_id[channel])) begin
          keep_read_commands[channel][cmd_id[channel]]++;
        end
        keep_read_history[channel] = {keep_read_history[channel][0],
                                      cmd_valid[channel] && cmd_type[channel] == CMD_RD};
        if (cpl_valid[channel] && keep_write_line[channel].exists(cpl_id[channel])) begin
          line = keep_write_line[channel][cpl_id[channel]];
          if (!kept_order[channel].exists(line)
              || keep_write_order[channel][cpl_id[channel]] > kept_order[channel][line]) begin
            kept_count[channel][line] = keep_write_count[channel][cpl_id[channel]];
            kept_order[channel][line] = keep_write_order[channel][cpl_id[channel]];
          end
          keep_write_line[channel].delete(cpl_id[channel]);
        end
        if (cpl_valid[channel] && keep_read_line[channel].exists(cpl_id[channel])) begin
          keep_read_count[channel][cpl_id[channel]] = cpl_bursts[channel];
        end
        if (keep_watch && req_valid[channel] && req_ready[channel]) begin
          if (req_write[channel]) begin
            keep_write_line[channel][req_id[channel]]  = req_addr[channel];
            keep_write_count[channel][req_id[channel]] = req_bursts[channel];
            keep_write_order[channel][req_id[channel]] = keep_taken++;
          end else begin
            keep_read_line[channel][req_id[channel]]     = req_addr[channel];
            keep_read_commands[channel][req_id[channel]] = 0;
            keep_read_count[channel][req_id[channel]]    = -1;
          end
        end
      end
    end
  end

  // Open writes of listed lines with a given count
  function automatic int open_writes(logic [2:0] count);
    int total;
    total = 0;
    for (int channel = 0; channel < 2; channel++) begin
      foreach (keep_write_line[channel][id]) begin
        total += int'(keep_listed[channel].exists(keep_write_line[channel][id])
                      && keep_write_count[channel][id] == count);
      end
    end
    return total;
  endfunction

  function automatic logic [2:0] memory_count(int channel, logic [33:0] line);
    return entry_bursts(memory.word(1'(channel), line[33:11]), line[10:7]);
  endfunction

  // A count that differs from the memory's entry and from the line's last write
  function automatic logic [2:0] fresh_count(int channel, logic [33:0] line);
    logic [2:0] count;
    logic [2:0] last;
    last = kept_count[channel].exists(line) ? kept_count[channel][line] : memory_count(channel, line);
    do begin
      count = 3'(draw() % 5);
    end while (count == last || count == memory_count(channel, line));
    return count;
  endfunction

  task automatic keep_write(int channel, logic [33:0] line, logic [2:0] count);
    if (!keep_listed[channel].exists(line)) begin
      keep_listed[channel][line] = 1'b1;
      keep_lines[channel].push_back(line);
    end
    send(channel, write_of(line, count));
  endtask

  // A line of the page whose memory entry lies in a range, or -1
  function automatic int memory_column(int channel, logic [22:0] page, int low, int high);
    for (int column = 0; column < 16; column++) begin
      if (!keep_listed[channel].exists(line_address(page, 4'(column)))
          && int'(memory_count(channel, line_address(page, 4'(column)))) >= low
          && int'(memory_count(channel, line_address(page, 4'(column)))) <= high) begin
        return column;
      end
    end
    return -1;
  endfunction

  // Writes still open when rst_n falls are lost, and their lines leave the
  // test's own check, because such a write may or may not have merged
  function automatic void forget_open_writes(string when);
    int count;
    count = 0;
    for (int channel = 0; channel < 2; channel++) begin
      foreach (keep_write_line[channel][id]) begin
        if (keep_listed[channel].exists(keep_write_line[channel][id])) begin
          keep_open[channel][keep_write_line[channel][id]] = 1'b1;
          count++;
        end
      end
      keep_write_line[channel].delete();
    end
    $display("cycle %0d: %s, %0d writes of listed lines lost in flight", cycle, when, count);
  endfunction

  task automatic ready_after_core_reset(longint released);
    wait_started();
    $display("cycle %0d: ready %0d cycles after the core reset ended", cycle, cycle - released);
    if (cycle - released >= 64) begin
      fail($sformatf("ready rose %0d cycles after a core reset alone ended, which leaves no tag walk",
                     cycle - released));
    end
  endtask

  // Reads of every listed line. After a core reset alone each must give the
  // count of the line's last completed write, in as many RDs, and after a
  // cold reset the memory's count.
  task automatic read_kept_lines(string when, logic from_memory);
    logic [33:0] line;
    logic [2:0]  expected;
    int          checked;
    int          differ;
    begin_phase($sformatf("reads of every written line %s", when));
    for (int channel = 0; channel < 2; channel++) begin
      keep_read_line[channel].delete();
      foreach (keep_lines[channel][index]) begin
        send(channel, read_of(keep_lines[channel][index]));
      end
    end
    drain();

    checked = 0;
    differ = 0;
    for (int channel = 0; channel < 2; channel++) begin
      foreach (keep_read_line[channel][id]) begin
        line = keep_read_line[channel][id];
        if (keep_open[channel].exists(line) && !from_memory) begin
          continue;
        end

        // L2 drops a write that it has not handed over when rst_n falls
        if (!kept_count[channel].exists(line)) begin
          continue;
        end
        if (from_memory) begin
          expected = memory_count(channel, line);
          differ += int'(expected != kept_count[channel][line]);
        end else begin
          expected = kept_count[channel][line];
        end
        if (keep_read_count[channel][id] != int'(expected) || keep_read_commands[channel][id] != int'(expected)) begin
          fail({$sformatf("channel %0d read of line %h %s completed with %0d bursts after %0d RDs,", channel, line,
                          when, keep_read_count[channel][id], keep_read_commands[channel][id]),
                $sformatf(" but %s holds %0d", from_memory ? "the memory" : "its last completed write", expected)});
        end
        checked++;
      end
    end
    $display("cycle %0d: %0d reads checked %s", cycle, checked, when);
    if (from_memory) begin
      $display("cycle %0d: %0d of them differ from the line's last completed write", cycle, differ);
      if (differ == 0) begin
        fail("every line read its last completed write after the cold reset, so the cache was not discarded");
      end
    end
  endtask

  // Pages of one set, for evictions
  function automatic logic [22:0] set_page(logic [3:0] row_low, int tag);
    return make_page(5'd0, {6'(4 + tag), 4'd0, row_low}, 2'd1, 2'd3);
  endfunction

  // Four dirty lines fill one set of each channel. Two more pages of the set
  // are read with the fill port held, so that their installs leave
  // write-backs in the block: in the fill port register and the write-back
  // register, or behind a fill read that holds the port register. Meanwhile
  // the PHY is blocked, a cleared write of a listed line completes, and
  // other requests stay in flight.
  task automatic evictions_in_flight(logic [3:0] row_low, logic fill_first);
    logic [33:0] line;
    logic [33:0] scratch [2];
    int unsigned fills;
    int unsigned write_backs;
    int          waited;
    int          length;
    longint      released;
    string       where;
    where = fill_first ? "behind a fill read" : "in the port register";
    begin_phase($sformatf("dirty lines of set %h, then evictions with write-backs held %s", {row_low, 4'hd}, where));
    for (int channel = 0; channel < 2; channel++) begin
      for (int tag = 0; tag < 4; tag++) begin
        line = line_address(set_page(row_low, tag), 4'(draw()));
        keep_write(channel, line, fresh_count(channel, line));
      end
      foreach (keep_lines[channel][index]) begin
        line = keep_lines[channel][index];
        if (index % 4 == 1) begin
          keep_write(channel, line, fresh_count(channel, line));
        end
      end
    end
    drain();

    memory.latency = 40;
    set_blocked(BLOCKED_HIGH);
    fills = memory.fills;
    for (int channel = 0; channel < 2; channel++) begin
      for (int tag = 4; tag < 6; tag++) begin
        send(channel, read_of(line_address(set_page(row_low, tag), 4'(draw()))));
      end
    end
    waited = 0;
    while (memory.fills < fills + 4) begin
      @(posedge clk);
      if (++waited > 400) begin
        fail("the fills of the evicting reads were not sent");
      end
    end
    memory.ready_low = 1'b1;
    if (fill_first) begin
      send(0, read_of(line_address(set_page(4'd5, 0), 4'(draw()))));
    end

    for (int channel = 0; channel < 2; channel++) begin
      send(channel, read_of(keep_lines[channel][0]));
      line = keep_lines[channel][2];
      if (kept_count[channel][line] != 0) begin
        keep_write(channel, line, 3'd0);
      end
      scratch[channel] = {keep_lines[channel][1][33:11], keep_lines[channel][1][10:7] + 4'd8, 7'd0};
      if (!keep_listed[channel].exists(scratch[channel])) begin
        send(channel, write_of(scratch[channel], 3'(1 + draw() % 4)));
      end
    end

    waited = 0;
    while (!(fill_req_valid && fill_req_write != fill_first && model.writeback.valid && open_writes(3'd0) == 0)) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail({$sformatf("the evictions left no write-back waiting in the block (fill_req_valid %b, write %b,",
                        fill_req_valid, fill_req_write),
              $sformatf(" model write-back register %b, %0d cleared writes open)", model.writeback.valid,
                        open_writes(3'd0))});
      end
    end
    send(1, read_of(line_address(set_page(4'd5, 1), 4'(draw()))));
    repeat (int'(draw() % 8)) @(posedge clk);

    begin_phase("core reset alone with write-backs waiting and requests in flight");
    write_backs = memory.write_backs;
    length = 1 + int'(draw() % 10);

    // The fill agent is ready at the first edge after rst_n falls, where the
    // closed port holds the fill read back. Taken there, it would let the
    // write-back behind it into the port before the reset.
    if (fill_first) begin
      @(negedge clk);
      memory.ready_low = 1'b0;
    end
    fork
      core_reset(length);
      begin
        wait (!rst_n);
        memory.ready_low = 1'b0;
        memory.latency = 8;
        set_blocked(BLOCKED_LOW);
      end
    join
    forget_open_writes($sformatf("core reset of %0d cycles", length));
    released = cycle;
    ready_after_core_reset(released);
    drain();
    $display("cycle %0d: %0d write-backs after the core reset", cycle, memory.write_backs - write_backs);
    if (memory.write_backs < write_backs + (fill_first ? 1 : 2)) begin
      fail($sformatf("%0d write-backs after the core reset, the block held %0d", memory.write_backs - write_backs,
                     fill_first ? 1 : 2));
    end

    // The scoreboard alone knows what a lost write may have left
    send_both(read_of(scratch[0]), read_of(scratch[1]));
    drain();
  endtask

  // Fill reads taken while listed
  logic        listing_fills = 1'b0;
  logic [23:0] listed_fills [$];

  always @(posedge clk) begin
    if (listing_fills && fill_req_valid && fill_req_ready && !fill_req_write) begin
      listed_fills.push_back({fill_req_channel, fill_req_addr});
    end
  end

  // Four dirty lines fill a set, and a read of a fifth page evicts one of
  // them. rst_n falls one to three cycles after the fill response is taken.
  // Slot 1 follows the handshake at once and slot 2 comes two cycles after
  // slot 1, so the logic's reset begins in the cycle of slot 2 or in one of
  // the two after it. An install that meets the reset in slot 2 is dropped,
  // so its line misses and the victim hits. A later one completes, so the
  // victim misses. rst_n cannot fall in the handshake cycle itself, because
  // it drops fill_rsp_ready at once and the response would not be taken.
  task automatic install_meets_reset(int channel, int delay);
    logic [33:0] lines [4];
    logic [33:0] line_new;
    logic [33:0] line;
    logic [2:0]  expected;
    longint      handshake;
    longint      reset_from;
    longint      released;
    int          waited;
    logic        victim_missed;

    begin_phase($sformatf("core reset from %0d cycles after slot 2 of an install of channel %0d", delay - 1,
                          channel));
    foreach (lines[tag]) begin
      lines[tag] = line_address(set_page(4'(delay), tag), 4'(draw()));
      keep_write(channel, lines[tag], fresh_count(channel, lines[tag]));
    end
    drain();

    // rst_n against the fill response handshake
    line_new = line_address(set_page(4'(delay), 4), 4'(draw()));
    send(channel, read_of(line_new));
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > 400) begin
        fail("the fill of the evicting read was not answered");
      end
    end while (!(fill_rsp_valid && fill_rsp_ready));
    handshake = cycle;
    repeat (delay) @(negedge clk);

    reset_from = -1;
    fork
      core_reset_now(2 + int'(draw() % 3));
      while (reset_from < 0) begin
        @(negedge clk);
        if (cycle == handshake + 2 && !(model.install.valid && model.install.channel == 1'(channel)
                                        && model.install.phase == 2'd1)) begin
          fail($sformatf("slot 1 of the install was not in cycle %0d", handshake + 1));
        end
        if (model_reset) begin
          reset_from = cycle;
        end
      end
    join
    forget_open_writes("core reset against an install");
    $display("cycle %0d: logic reset from cycle %0d, slot 2 in cycle %0d", cycle, reset_from, handshake + 3);
    if (reset_from != handshake + 2 + delay) begin
      fail($sformatf("the logic's reset began in cycle %0d, not %0d", reset_from, handshake + 2 + delay));
    end
    released = cycle;
    ready_after_core_reset(released);

    // The set and the new page, with the fill reads they cause
    keep_read_line[channel].delete();
    listed_fills.delete();
    listing_fills = 1'b1;
    foreach (lines[tag]) begin
      send(channel, read_of(lines[tag]));
    end
    send(channel, read_of(line_new));
    drain();
    listing_fills = 1'b0;

    foreach (keep_read_line[channel][id]) begin
      line = keep_read_line[channel][id];
      expected = (line == line_new) ? memory_count(channel, line) : kept_count[channel][line];
      if (keep_read_count[channel][id] != int'(expected) || keep_read_commands[channel][id] != int'(expected)) begin
        fail($sformatf("read of line %h completed with %0d bursts after %0d RDs, %0d expected", line,
                       keep_read_count[channel][id], keep_read_commands[channel][id], expected));
      end
    end

    victim_missed = 1'b0;
    foreach (lines[tag]) begin
      victim_missed |= listed_fills.size() == 1 && listed_fills[0] == {1'(channel), lines[tag][33:11]};
    end
    if (delay == 1 && (listed_fills.size() != 1 || listed_fills[0] != {1'(channel), line_new[33:11]})) begin
      fail($sformatf("%0d fill reads after an install dropped by the reset, the first for %h, one for %h expected",
                     listed_fills.size(), listed_fills.size() > 0 ? listed_fills[0] : 24'd0,
                     {1'(channel), line_new[33:11]}));
    end
    if (delay > 1 && !victim_missed) begin
      fail($sformatf("%0d fill reads after an install completed through the reset, one for its victim expected",
                     listed_fills.size()));
    end
  endtask

  task automatic test_reset_keeps_writes();
    logic [22:0] page;
    logic [33:0] line;
    int          column;
    int          pages;
    int          length;
    longint      released;
    int          waited;
    keep_watch = 1'b1;
    memory.latency = 8;

    // Per channel, pages with a line whose memory entry is 0. That line gets
    // a stored write, another a cleared one, and two more a count of their own.
    begin_phase("writes that differ from the memory's entries, completed");
    for (int channel = 0; channel < 2; channel++) begin
      pages = 0;
      for (int candidate = 0; candidate < 16 && pages < 3; candidate++) begin
        page = make_page(5'd0, 14'h300 + 14'(candidate), 2'(candidate), 2'(channel));
        if (memory_column(channel, page, 0, 0) < 0 || memory_column(channel, page, 1, 4) < 0) begin
          continue;
        end
        column = memory_column(channel, page, 0, 0);
        keep_write(channel, line_address(page, 4'(column)), 3'(1 + draw() % 4));
        column = memory_column(channel, page, 1, 4);
        keep_write(channel, line_address(page, 4'(column)), 3'd0);
        for (int more = 0; more < 2; more++) begin
          column = memory_column(channel, page, 0, 4);
          line = line_address(page, 4'(column));
          keep_write(channel, line, fresh_count(channel, line));
        end
        pages++;
      end
      if (pages < 3) begin
        fail($sformatf("channel %0d: too few pages with a cleared memory entry", channel));
      end
    end
    drain();

    // A second write of some lines, so the last one must win
    for (int channel = 0; channel < 2; channel++) begin
      for (int index = 0; index < keep_lines[channel].size(); index += 3) begin
        line = keep_lines[channel][index];
        keep_write(channel, line, fresh_count(channel, line));
      end
    end
    drain();

    begin_phase("core reset alone with no traffic");
    repeat (100) @(posedge clk);
    length = 1 + int'(draw() % 10);
    core_reset(length);
    forget_open_writes($sformatf("core reset of %0d cycles", length));
    released = cycle;
    ready_after_core_reset(released);
    read_kept_lines("after a core reset alone with no traffic", 1'b0);

    evictions_in_flight(4'd9, 1'b0);
    read_kept_lines("after a core reset alone with write-backs waiting", 1'b0);
    evictions_in_flight(4'd8, 1'b1);
    read_kept_lines("after a core reset alone in traffic", 1'b0);

    // The install's replacement-row update follows its macro writes, and a
    // reset may fall between them. New pages of the set then show the
    // victims that the rows choose, and whether the installed way is clean.
    for (int offset = 0; offset < 3; offset++) begin
      for (int channel = 0; channel < 2; channel++) begin
        begin_phase($sformatf("core reset %0d cycles after an install of channel %0d", offset, channel));
        for (int tag = 0; tag < 4; tag++) begin
          line = line_address(set_page(4'(10 + offset), tag), 4'(draw()));
          keep_write(channel, line, fresh_count(channel, line));
        end
        drain();
        send(channel, read_of(line_address(set_page(4'(10 + offset), 4), 4'(draw()))));
        waited = 0;
        do begin
          @(negedge clk);
          if (++waited > 400) begin
            fail("no install began");
          end
        end while (!(model.install.valid && model.install.channel == 1'(channel) && model.install.phase == 2'd2));
        while (model.install.valid) begin
          @(negedge clk);
        end
        repeat (offset) @(negedge clk);
        core_reset_now(1 + int'(draw() % 4));
        forget_open_writes("core reset after an install");
        released = cycle;
        ready_after_core_reset(released);
        for (int tag = 5; tag < 8; tag++) begin
          send(channel, read_of(line_address(set_page(4'(10 + offset), tag), 4'(draw()))));
        end
        drain();
      end
    end
    for (int delay = 1; delay < 4; delay++) begin
      for (int channel = 0; channel < 2; channel++) begin
        install_meets_reset(channel, delay);
      end
    end
    read_kept_lines("after the resets that followed installs", 1'b0);

    begin_phase("cold reset");
    both_resets(2 + int'(draw() % 8));
    forget_open_writes("cold reset");
    wait_started();
    read_kept_lines("after a cold reset", 1'b1);
    keep_watch = 1'b0;
  endtask

  // Core resets at points spread over the cycle
  // rst_n falls a fraction of a cycle after an edge, stays low for the given
  // number of edges and rises a fraction of a cycle after the last of them.
  task automatic core_reset_at(int length, real fall, real rise);
    @(posedge clk);
    #(2.0 * clk_half * fall);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(2.0 * clk_half * rise);
    rst_n = 1'b1;
  endtask

  // The logic takes its reset from the third edge after rst_n falls to the
  // fifth after it rises, so its first normal edge is the sixth
  task automatic check_window(int length);
    int waited;
    waited = 0;
    while (reset_window) begin
      @(posedge clk);
      if (++waited > 20) begin
        fail("the logic did not leave its reset");
      end
    end
    if (window_reset_edges != length + 3 || window_edges != length + 6) begin
      fail($sformatf("the logic took its reset at %0d edges and first ran normally at edge %0d, not %0d and %0d",
                     window_reset_edges, window_edges, length + 3, length + 6));
    end
  endtask

  // A core reset falls in the cycle in which a fill response is offered.
  // The closed port must not take it, so the line misses again afterwards.
  task automatic reset_at_fill_response(int channel);
    logic [33:0] line;
    int          waited;
    int          length;
    begin_phase($sformatf("core reset in the cycle in which a fill response of channel %0d is offered", channel));
    line = line_address(make_page(5'd0, 14'h700 + 14'(channel), 2'd1, 2'd1), 4'(draw()));
    listed_fills.delete();
    listing_fills = 1'b1;
    send(channel, read_of(line));
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > 400) begin
        fail("the fill was not answered");
      end
    end while (!fill_rsp_valid);
    length = 1 + int'(draw() % 3);
    core_reset_now(length);
    check_window(length);
    wait_started();
    send(channel, read_of(line));
    drain();
    listing_fills = 1'b0;
    if (listed_fills.size() != 2) begin
      fail($sformatf("%0d fill reads for line %h, so the response offered as rst_n fell was taken", listed_fills.size(),
                     line[33:11]));
    end
  endtask

  // A core reset falls while refresh_ack is high
  task automatic reset_at_refresh_ack(int channel);
    int waited;
    int length;
    begin_phase($sformatf("core reset while refresh_ack of channel %0d is high", channel));
    if (channel == 0) begin
      lane[0].refresher.ordered = 1;
    end else begin
      lane[1].refresher.ordered = 1;
    end
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > 400) begin
        fail("the refresh was not acknowledged");
      end
    end while (!refresh_ack[channel]);
    length = 1 + int'(draw() % 3);
    core_reset_now(length);
    check_window(length);
    wait_started();
  endtask

  task automatic test_reset_edges();
    real points [5] = '{0.04, 0.3, 0.5, 0.7, 0.96};
    real fall;
    real rise;
    spread_pools();
    begin_phase("metadata warm-up");
    warm_pools();
    write_permille = 300;
    cleared_permille = 100;
    set_gap(100);
    memory.latency = 6;
    memory.latency_spread = 20;
    memory.ready_permille = 700;
    judging_resets = 1'b1;

    for (int length = 1; length <= 6; length++) begin
      for (int round = 0; round < 4; round++) begin
        fall = points[(length + 2 * round) % 5];
        rise = points[(3 * length + round) % 5];
        begin_phase($sformatf("core reset of %0d cycles in traffic, rst_n falling %0.2f and rising %0.2f cycles after edges",
                              length, fall, rise));
        fork
          random_traffic_both(100000);
          begin
            repeat (40 + draw() % 40) @(posedge clk);
            traffic_stop = 1'b1;
            core_reset_at(length, fall, rise);
            traffic_stop = 1'b0;
          end
        join
        check_window(length);
        access_after_reset();
      end
    end

    drain();
    memory.latency = 8;
    memory.latency_spread = 0;
    memory.ready_permille = 1000;
    for (int channel = 0; channel < 2; channel++) begin
      reset_at_fill_response(channel);
      reset_at_refresh_ack(channel);
    end

    for (int length = 2; length <= 5; length += 3) begin
      begin_phase($sformatf("cold reset of %0d cycles in traffic", length));
      fork
        random_traffic_both(100000);
        begin
          repeat (60) @(posedge clk);
          both_resets(length);
        end
      join
      check_window(length);
      access_after_reset();
    end
    judging_resets = 1'b0;
    random_traffic_both(200);
  endtask

  // Pulses of rst_n that no clock edge sees
  // Both channels run row-hit streams with completions due, L2 offers a
  // request on each port, and a fill read waits in the fill request port
  // while the fill agent holds fill_req_ready low. The pulse resets L2 and
  // the fill agent, which raises fill_req_ready at the first edge after it.
  // With clk stopped, the pulse comes a cycle after the last edge and clk
  // starts again 2 ns after the pulse, so the edges keep their numbers.
  logic [22:0] pulse_pages [2][4];

  function automatic void clear_kept_lines();
    for (int channel = 0; channel < 2; channel++) begin
      keep_lines[channel].delete();
      keep_listed[channel].delete();
      keep_open[channel].delete();
      kept_count[channel].delete();
      kept_order[channel].delete();
      keep_write_line[channel].delete();
      keep_read_line[channel].delete();
    end
  endfunction

  task automatic write_pulse_lines(int count);
    logic [33:0] line;
    for (int channel = 0; channel < 2; channel++) begin
      for (int index = 0; index < count; index++) begin
        line = line_address(pulse_pages[channel][int'(draw() % 4)], 4'(draw()));
        keep_write(channel, line, fresh_count(channel, line));
      end
    end
  endtask

  task automatic reset_pulse(int number, int fall_ps, int width_ps, logic stop_clock);
    int          fill_channel;
    int          waited;
    logic        ready_to_pulse;
    string       origin;
    fill_channel = number % 2;
    origin = stop_clock ? "the first edge that clk skips" : "an edge";
    begin_phase($sformatf("pulse of rst_n %0d ps after %s for %0d ps, a fill read of channel %0d waiting",
                          fall_ps, origin, width_ps, fill_channel));
    fork
      row_hit_stream(0);
      row_hit_stream(1);
      begin
        write_pulse_lines(3);
        repeat (100) @(posedge clk);

        // Writes in the last cycles before the pulse, some of them lost
        memory.ready_low = 1'b1;
        send(fill_channel, read_of(line_address(make_page(5'd0, 14'h600 + 14'(16 * number), 2'd2, 2'(fill_channel)),
                                                4'(draw()))));
        write_pulse_lines(2);
        repeat (int'(draw() % 80)) @(posedge clk);

        // The edge before the pulse
        waited = 0;
        do begin
          @(posedge clk);
          #0.1;
          ready_to_pulse = fill_req_valid === 1'b1 && fill_req_write === 1'b0 && fill_req_ready === 1'b0
                        && req_valid === 2'b11 && outstanding(0) >= 2 && outstanding(1) >= 2;
          if (++waited > 300) begin
            fail($sformatf({"no cycle with a fill read waiting and both channels busy (fill_req_valid %b, write %b,",
                            " l2_req_valid %b, %0d and %0d requests outstanding)"}, fill_req_valid, fill_req_write,
                           req_valid, outstanding(0), outstanding(1)));
          end
        end while (!ready_to_pulse);
        $display("cycle %0d: %0d and %0d requests outstanding, fill read of line %h waiting", cycle, outstanding(0),
                 outstanding(1), fill_req_addr);

        if (stop_clock) begin
          clock_stopped = 1'b1;
          #(2.0 * clk_half);
        end
        #((fall_ps - 100) / 1000.0);
        rst_n = 1'b0;
        memory.ready_low = 1'b0;
        forget_open_writes("pulse of rst_n");
        #(width_ps / 1000.0);
        rst_n = 1'b1;
        if (stop_clock) begin
          #2.0;
          clock_stopped = 1'b0;
        end
        check_window(0);
        repeat (150) @(posedge clk);
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    drain();
  endtask

  task automatic test_reset_pulse();
    int in_cycle [6][2] = '{'{200, 100}, '{350, 400}, '{600, 250}, '{480, 100}, '{250, 300}, '{550, 400}};
    int stopped [2][2] = '{'{300, 200}, '{500, 400}};
    int written_banks [4] = '{1, 6, 11, 12};
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      for (int bank_index = 0; bank_index < 16; bank_index++) begin
        pool[channel].push_back(bank_page(bank_index, 80 + 16 * bank_index + channel));
      end
      foreach (written_banks[page]) begin
        pulse_pages[channel][page] = pool[channel][written_banks[page]];
      end
    end
    begin_phase("metadata warm-up");
    warm_pools();
    set_gap(0);
    memory.latency = 8;
    memory.latency_spread = 0;
    memory.ready_permille = 1000;
    memory.reset_at_fall = 1'b1;
    clear_kept_lines();
    keep_watch = 1'b1;
    judging_resets = 1'b1;

    foreach (in_cycle[index]) begin
      reset_pulse(index, in_cycle[index][0], in_cycle[index][1], 1'b0);
      read_kept_lines($sformatf("after pulse %0d", index + 1), 1'b0);
    end
    foreach (stopped[index]) begin
      reset_pulse(6 + index, stopped[index][0], stopped[index][1], 1'b1);
      read_kept_lines($sformatf("after pulse %0d", 7 + index), 1'b0);
    end

    judging_resets = 1'b0;
    keep_watch = 1'b0;
    memory.reset_at_fall = 1'b0;
  endtask

  // Acceptance rate over a steady stretch of a write stream
  function automatic int unsigned accept_rate(int channel);
    int     first;
    int     last;
    first = 8;
    last  = accept_log[channel].size() - 1;

    // An even count of intervals, so that a two-cycle pattern is not cut in half
    last -= (last - first) % 2;
    return (last - first) * 1000 / int'(accept_log[channel][last] - accept_log[channel][first]);
  endfunction

  task automatic write_stream(logic alternate, logic cleared, output int unsigned rate);
    logic [22:0] page_x;
    logic [22:0] page_y;
    int unsigned channel_rate [2];
    string       kind;
    string       order;
    accept_log[0].delete();
    accept_log[1].delete();
    logging_accepts = 1'b1;
    for (int index = 0; index < 48; index++) begin
      for (int channel = 0; channel < 2; channel++) begin
        page_x = pool[channel][0];
        page_y = pool[channel][1];
        send(channel, write_of(line_address((alternate && index % 2) ? page_y : page_x, 4'(index)),
                               cleared ? 3'd0 : 3'(1 + draw() % 4)));
      end
    end
    drain();
    logging_accepts = 1'b0;
    kind  = request_kind(cleared, "cleared", "stored");
    order = request_kind(alternate, "alternating between two pages", "within one page");
    for (int channel = 0; channel < 2; channel++) begin
      channel_rate[channel] = accept_rate(channel);
      $display("channel %0d: %s writes %s accepted at %0d per 1000 cycles", channel, kind, order,
               channel_rate[channel]);
    end
    rate = channel_rate[0] < channel_rate[1] ? channel_rate[0] : channel_rate[1];
  endtask

  task automatic test_write_rate();
    int unsigned same_page;
    int unsigned alternating;
    int unsigned unused;
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      pool[channel].push_back(make_page(5'd0, 14'h077, 2'd1, 2'd1));
      pool[channel].push_back(make_page(5'd0, 14'h0c8, 2'd2, 2'd0));
    end
    begin_phase("metadata warm-up");
    warm_pools();

    begin_phase("cleared writes within one page");
    write_stream(1'b0, 1'b1, same_page);
    begin_phase("cleared writes alternating between two pages");
    write_stream(1'b1, 1'b1, alternating);
    $display("FIGURE write_rate_page_permille %0d", same_page);
    $display("FIGURE write_rate_alternating_permille %0d", alternating);
    if (same_page < 1000) begin
      fail($sformatf("writes within one page were accepted at %0d per 1000 cycles, not one a cycle", same_page));
    end
    if (alternating < 500) begin
      fail($sformatf("writes alternating between pages were accepted at %0d per 1000 cycles, below one per two",
                     alternating));
    end

    begin_phase("stored writes within one page and alternating");
    write_stream(1'b0, 1'b0, unused);
    write_stream(1'b1, 1'b0, unused);
  endtask

  // Row hits of four bursts to one bank, paced to keep the queue from
  // filling, with one row miss among them
  task automatic starving_stream(int channel, int length);
    logic [22:0] page_open;
    logic [22:0] page_miss;
    page_open = pool[channel][1];
    page_miss = pool[channel][0];
    for (int index = 0; index < length; index++) begin
      if (index == 8) begin
        watched_addr[channel] = stored_line(channel, page_miss);
        watched_accept[channel] = -1;
        watched_precharge[channel] = -1;
        watched_activate[channel] = -1;
        watching[channel] = 1'b1;
        send(channel, read_of(watched_addr[channel]));
      end else begin
        send(channel, read_of(line_address(page_open, 4'(traffic_draw(channel)))));
      end
      repeat (6) @(posedge clk);
    end
  endtask

  task automatic test_age_limit();
    int     limits [3] = '{64, 20, 150};
    longint waited;
    longint bound;
    for (int channel = 0; channel < 2; channel++) begin
      pool[channel].delete();
      pool[channel].push_back(bank_page(2, 21));
      pool[channel].push_back(bank_page(2, 22));
    end
    begin_phase("metadata warm-up");
    warm_pools();
    for (int channel = 0; channel < 2; channel++) begin
      for (int column = 0; column < 16; column++) begin
        send(channel, write_of(line_address(pool[channel][1], 4'(column)), 3'd4));
      end
    end
    drain();
    foreach (limits[index]) begin
      begin_phase($sformatf("row-hit stream with one row miss, age limit %0d", limits[index]));
      if (age_register != 32'(limits[index])) begin
        write_register(REG_AGE_LIMIT, 32'(limits[index]));
        wait_in_force();
      end
      fork
        starving_stream(0, 8 + (limits[index] + 120) / 6);
        starving_stream(1, 8 + (limits[index] + 120) / 6);
      join
      drain();
      for (int channel = 0; channel < 2; channel++) begin
        if (watched_precharge[channel] < 0 || watched_activate[channel] < 0) begin
          fail($sformatf("channel %0d did not precharge and open the row of the row miss", channel));
        end
        waited = watched_precharge[channel] - watched_accept[channel];
        bound = longint'(limits[index]) + 8 + longint'(params.t_rtp);
        $display("channel %0d: row miss precharged after %0d cycles (bound %0d), its row opened after %0d",
                 channel, waited, bound, watched_activate[channel] - watched_accept[channel]);
        if (waited > bound) begin
          fail($sformatf("channel %0d row miss waited %0d cycles for its PRE, beyond the age limit bound of %0d",
                         channel, waited, bound));
        end
      end
    end
  endtask

  // Command cycles on the port by request ID, for the directed runs. A
  // command's ID is on cmd_id two cycles after the command.
  typedef struct {
    logic       valid;
    logic [1:0] kind;
    longint     at;
  } port_command_t;

  logic          recording = 1'b0;
  port_command_t recent_commands [2][$];
  logic [9:0]    accepted_ids [2][$];
  longint        accepted_at [2][logic [9:0]];
  longint        first_command_at [2][logic [9:0]];
  longint        first_column_at [2][logic [9:0]];
  longint        last_column_at [2][logic [9:0]];
  logic [2:0]    completed_bursts [2][logic [9:0]];

  function automatic void clear_records();
    for (int channel = 0; channel < 2; channel++) begin
      accepted_ids[channel].delete();
      accepted_at[channel].delete();
      first_command_at[channel].delete();
      first_column_at[channel].delete();
      last_column_at[channel].delete();
      completed_bursts[channel].delete();
    end
  endfunction

  always @(posedge clk) begin
    port_command_t current;
    port_command_t older;
    logic [9:0]    id;
    for (int channel = 0; channel < 2; channel++) begin
      if (!edge_rst_n) begin
        recent_commands[channel].delete();
      end else begin
        current.valid = cmd_valid[channel];
        current.kind  = cmd_type[channel];
        current.at    = cycle;
        recent_commands[channel].push_back(current);
        if (recent_commands[channel].size() > 2) begin
          older = recent_commands[channel].pop_front();
          id = cmd_id[channel];
          if (recording && older.valid) begin
            if (!first_command_at[channel].exists(id)) begin
              first_command_at[channel][id] = older.at;
            end
            if (older.kind[1]) begin
              if (!first_column_at[channel].exists(id)) begin
                first_column_at[channel][id] = older.at;
              end
              last_column_at[channel][id] = older.at;
            end
          end
        end
        if (recording && req_valid[channel] && req_ready[channel]) begin
          accepted_ids[channel].push_back(req_id[channel]);
          accepted_at[channel][req_id[channel]] = cycle;
        end
        if (recording && cpl_valid[channel]) begin
          completed_bursts[channel][cpl_id[channel]] = cpl_bursts[channel];
        end
      end
    end
  end

  // A1 and B1 miss on pages P and Q, A2 writes line 5 of P and joins P's
  // fill, and A3 reads line 5 of P at a swept distance after P's fill is
  // answered. A3 must see A2's write. In the first variant Q's fill is held
  // back by the memory. In the second, three more reads of P join its fill
  // between B1 and A2, so that Q is installed while P's replays are still
  // going, and C1 misses on page R of Q's set, whose fill follows Q's at
  // once. B1 still replays in the cycle after Q's install, before R's fill
  // can be taken, so neither variant brings A3 to M3 while A2 waits to
  // replay. replay_meeting does.
  task automatic test_replay_order();
    logic [22:0] page_p;
    logic [22:0] page_q;
    logic [22:0] page_r;
    logic [33:0] line_a1;
    logic [33:0] line_b1;
    logic [33:0] line_five;
    logic [2:0]  written;
    logic [9:0]  id_a2;
    logic [9:0]  id_a3;
    int          count;
    int unsigned answered;
    longint      p_answered;
    int          waited;
    memory.latency = 8;
    memory.latency_spread = 0;
    memory.ready_permille = 1000;
    memory.ready_low = 1'b0;
    set_gap(0);
    set_blocked(BLOCKED_LOW);
    for (int variant = 0; variant < 2; variant++) begin
      begin_phase(variant == 0 ? "replay order, Q's fill held back, channel 0"
                               : "replay order, B1's replay held by the set interlock, channel 0");
      for (int distance = 0; distance < 12; distance++) begin
        page_p = make_page(5'd0, 14'h1a2 + 14'(16 * distance + 256 * variant), 2'd1, 2'd2);
        page_q = make_page(5'd0, 14'h2b7 + 14'(16 * distance + 256 * variant), 2'd3, 2'd0);
        page_r = make_page(5'd0, 14'h8b7 + 14'(16 * distance + 256 * variant), 2'd3, 2'd0);
        line_five = line_address(page_p, 4'd5);
        do begin
          line_a1 = line_address(page_p, column_with(0, page_p, 1, 4));
        end while (line_a1 == line_five);
        line_b1 = line_address(page_q, column_with(0, page_q, 1, 4));
        written = 3'(1 + (known_bursts(0, line_five) + draw() % 3) % 4);

        clear_records();
        recording = 1'b1;
        memory.hold_line = {1'b0, page_q};
        memory.hold_valid = variant == 0;
        answered = memory.answered;
        send(0, read_of(line_a1));
        send(0, read_of(line_b1));
        for (int extra = 0; extra < 3 * variant; extra++) begin
          send(0, read_of(line_address(page_p, 4'(7 + extra))));
        end
        send(0, write_of(line_five, written));
        if (variant == 1) begin
          send(0, read_of(line_address(page_r, 4'(draw()))));
        end
        waited = 0;
        while (memory.answered == answered) begin
          @(posedge clk);
          if (++waited > 500) begin
            fail("the fill of page P was never answered");
          end
        end
        p_answered = cycle;
        repeat (distance) @(posedge clk);
        send(0, read_of(line_five));
        repeat (60) @(posedge clk);
        memory.hold_valid = 1'b0;
        settle(0);
        recording = 1'b0;

        count = accepted_ids[0].size();
        if (count != 4 + 4 * variant) begin
          fail($sformatf("%0d requests taken on channel 0, %0d expected", count, 4 + 4 * variant));
        end
        id_a2 = accepted_ids[0][2 + 3 * variant];
        id_a3 = accepted_ids[0][count - 1];
        if (!last_column_at[0].exists(id_a2) || !first_column_at[0].exists(id_a3)) begin
          fail($sformatf("A2 (id %0d) or A3 (id %0d) issued no column command", id_a2, id_a3));
        end
        $display("A3 %0d cycles after P's fill: A2 WR %0d, A3 RD %0d, B1 RD %0d, A3 returned %0d bursts",
                 distance, last_column_at[0][id_a2] - p_answered, first_column_at[0][id_a3] - p_answered,
                 first_column_at[0].exists(accepted_ids[0][1]) ? first_column_at[0][accepted_ids[0][1]] - p_answered
                                                               : -1,
                 completed_bursts[0][id_a3]);
        if (first_column_at[0][id_a3] <= last_column_at[0][id_a2]) begin
          fail($sformatf("A3's RD in cycle %0d is not after A2's WR in cycle %0d", first_column_at[0][id_a3],
                         last_column_at[0][id_a2]));
        end
        if (completed_bursts[0][id_a3] != written) begin
          fail($sformatf("A3 returned %0d bursts, A2 wrote %0d", completed_bursts[0][id_a3], written));
        end
      end
    end
    replay_meeting();
  endtask

  // Lookup meeting a replay
  // A new lookup whose line has older requests of its channel waiting only
  // to replay must be written behind them in the miss buffer. The ports look
  // the same whether a case reaches that cycle or not, so the bench counts it
  // on the reference model's M3 register and miss buffer, which the port
  // comparison keeps in step with the design.
  int unsigned replay_meetings = 0;
  logic [9:0]  meeting_id = '0;
  logic [7:0]  meeting_replays = '0;
  logic [9:0]  meeting_replay_id [8];

  always @(posedge clk) begin
    logic       waiting;
    logic [7:0] replays;
    waiting = 1'b0;
    replays = '0;
    if (rst_n && model.compare_stage[0].lookup.valid && !model.compare_stage[0].lookup.replay) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (model.miss[entry].valid && !model.miss[entry].channel
            && model.miss[entry].request.addr[33:11] == model.compare_stage[0].lookup.request.addr[33:11]) begin
          if (model.miss[entry].state == model.MISS_REPLAY) begin
            replays[entry] = 1'b1;
          end else begin
            waiting = 1'b1;
          end
        end
      end
      if (!waiting && replays != '0) begin
        replay_meetings++;
        meeting_id = model.compare_stage[0].lookup.request.id;
        meeting_replays = replays;
        for (int entry = 0; entry < 8; entry++) begin
          meeting_replay_id[entry] = model.miss[entry].request.id;
        end
        $display("%0d ch0 new lookup id %0d at M3 meets miss-buffer entries %b of its line waiting to replay",
                 cycle, meeting_id, replays);
      end
    end
  end

  function automatic logic meeting_of(logic [9:0] lookup_id, logic [9:0] replay_id);
    if (meeting_id != lookup_id) begin
      return 1'b0;
    end
    for (int entry = 0; entry < 8; entry++) begin
      if (meeting_replays[entry] && meeting_replay_id[entry] == replay_id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // R13 at its own cycle. Replays go ahead of the intake, so A3 can reach M3
  // while A2 still waits to replay only if an older replay of another set
  // (B1) is held by an install of its set (C1's page R) and a queue credit
  // comes back inside that install. Channel 0's queue is filled to 23
  // entries behind a blocked PHY, so A1's replay takes the last credit and
  // A2 and then B1 wait for one. R's fill then follows the PHY's release at
  // a swept distance.
  task automatic replay_meeting();
    logic [22:0] hit_pages [3];
    logic [22:0] page_p;
    logic [22:0] page_q;
    logic [22:0] page_r;
    logic [33:0] line_a1;
    logic [33:0] line_five;
    logic [2:0]  written;
    logic [9:0]  id_a2;
    logic [9:0]  id_a3;
    int unsigned answered;
    int unsigned earlier;
    int          waited;
    int          reached;

    begin_phase("replay order, A3 at M3 while A2 waits to replay, channel 0");
    memory.latency = 4;
    memory.latency_spread = 0;
    memory.ready_permille = 1000;
    memory.ready_low = 1'b0;
    set_gap(0);
    set_blocked(BLOCKED_LOW);
    for (int index = 0; index < 3; index++) begin
      hit_pages[index] = make_page(5'd0, 14'h5e0 + 14'(index), 2'(index), 2'd0);
      warm(0, hit_pages[index]);
    end
    drain();

    reached = 0;
    for (int distance = 0; distance <= 10; distance++) begin
      page_p = make_page(5'd0, 14'h3c4 + 14'(16 * distance), 2'd1, 2'd3);
      page_q = make_page(5'd0, 14'h4d9 + 14'(16 * distance), 2'd2, 2'd1);
      page_r = make_page(5'd0, 14'hcd9 + 14'(16 * distance), 2'd2, 2'd1);
      line_five = line_address(page_p, 4'd5);
      do begin
        line_a1 = line_address(page_p, column_with(0, page_p, 1, 4));
      end while (line_a1 == line_five);
      written = 3'(1 + (known_bursts(0, line_five) + draw() % 3) % 4);

      clear_records();
      recording = 1'b1;
      blocked_mode[0] = BLOCKED_HIGH;
      memory.hold_line = {1'b0, page_p};
      memory.hold_valid = 1'b1;
      send(0, read_of(line_a1));
      send(0, read_of(line_address(page_q, 4'(draw()))));
      send(0, write_of(line_five, written));
      send(0, read_of(line_address(page_r, 4'(draw()))));
      for (int count = 0; count < QUEUE_DEPTH - 1; count++) begin
        send(0, read_of(stored_line(0, hit_pages[count % 3])));
      end
      while (queued(0) != 0) begin
        @(posedge clk);
      end
      repeat (20) @(posedge clk);

      // P's fill, so that A1's replay takes the last queue credit
      answered = memory.answered;
      memory.hold_line = {1'b0, page_q};
      waited = 0;
      while (memory.answered == answered) begin
        @(posedge clk);
        if (++waited > 500) begin
          fail("the fill of page P was never answered");
        end
      end
      repeat (12) @(posedge clk);
      send(0, read_of(line_five));

      // Q's fill, so that B1 becomes the oldest replay
      answered = memory.answered;
      memory.hold_line = {1'b0, page_r};
      waited = 0;
      while (memory.answered == answered) begin
        @(posedge clk);
        if (++waited > 500) begin
          fail("the fill of page Q was never answered");
        end
      end
      repeat (12) @(posedge clk);

      // The PHY's release, then R's fill
      earlier = replay_meetings;
      blocked_mode[0] = BLOCKED_LOW;
      repeat (distance) @(posedge clk);
      memory.hold_valid = 1'b0;
      settle(0);
      recording = 1'b0;

      if (accepted_ids[0].size() != QUEUE_DEPTH + 4) begin
        fail($sformatf("%0d requests taken on channel 0, %0d expected", accepted_ids[0].size(), QUEUE_DEPTH + 4));
      end
      id_a2 = accepted_ids[0][2];
      id_a3 = accepted_ids[0][QUEUE_DEPTH + 3];
      if (!last_column_at[0].exists(id_a2) || !first_column_at[0].exists(id_a3)) begin
        fail($sformatf("A2 (id %0d) or A3 (id %0d) issued no column command", id_a2, id_a3));
      end
      if (replay_meetings != earlier && meeting_of(id_a3, id_a2)) begin
        reached++;
      end
      $display("R's fill %0d cycles after the PHY's release: A3 %s A2's replay at M3, A2 WR %0d, A3 RD %0d, %0d bursts",
               distance, (replay_meetings != earlier && meeting_of(id_a3, id_a2)) ? "meets" : "misses",
               last_column_at[0][id_a2], first_column_at[0][id_a3], completed_bursts[0][id_a3]);
      if (first_column_at[0][id_a3] <= last_column_at[0][id_a2]) begin
        fail($sformatf("A3's RD in cycle %0d is not after A2's WR in cycle %0d", first_column_at[0][id_a3],
                       last_column_at[0][id_a2]));
      end
      if (completed_bursts[0][id_a3] != written) begin
        fail($sformatf("A3 returned %0d bursts, A2 wrote %0d", completed_bursts[0][id_a3], written));
      end
    end
    $display("A3 met A2's replay at M3 after %0d of the 11 release distances", reached);
    if (reached == 0) begin
      fail("no placement of A3 reached M3 while A2 waited to replay");
    end
  endtask

  // Single-burst row-hit reads on four bank groups, one a cycle, from a
  // backlog that a short blocked window builds up. One request to a fifth
  // bank is sent as the window opens, so it becomes the oldest entry with
  // younger row hits eligible in every cycle behind it.
  task automatic overdue_case(string name, request_t older, int limit, int allowance);
    logic [22:0] stream_pages [4];
    logic [9:0]  older_id;
    longint      became_oldest;
    longint      first;
    longint      beyond;
    int          position;
    foreach (stream_pages[group]) begin
      stream_pages[group] = bank_page(group, 40 + group);
    end
    begin_phase($sformatf("%s behind a row-hit stream, age limit %0d", name, limit));
    if (age_register != 32'(limit)) begin
      write_register(REG_AGE_LIMIT, 32'(limit));
      wait_in_force();
    end
    clear_records();
    recording = 1'b1;
    position = 100;
    for (int index = 0; index < position + limit + 200; index++) begin
      while (queued(0) >= 2) begin
        @(posedge clk);
      end
      if (index == position) begin
        set_blocked(BLOCKED_HIGH);
        send(0, older);
      end else begin
        send(0, read_of(line_address(stream_pages[index % 4], 4'(traffic_draw(0)))));
      end
      if (index == position + 12) begin
        set_blocked(BLOCKED_LOW);
      end
      @(posedge clk);
    end
    settle(0);
    recording = 1'b0;

    // The oldest entry from the cycle after the last older request's last
    // column command, and never before its own M4
    older_id = accepted_ids[0][position];
    became_oldest = accepted_at[0][older_id] + 4;
    for (int index = 0; index < position; index++) begin
      if (last_column_at[0][accepted_ids[0][index]] > became_oldest) begin
        became_oldest = last_column_at[0][accepted_ids[0][index]];
      end
    end
    first = first_command_at[0][older_id];
    beyond = first - became_oldest - limit;
    $display("%s: oldest from cycle %0d, first command in cycle %0d, %0d cycles beyond the age limit (bound %0d)",
             name, became_oldest, first, beyond, allowance);
    $display("FIGURE overdue_%s_beyond_limit_%0d %0d", name, limit, beyond);
    if (beyond > allowance) begin
      fail($sformatf("%s waited %0d cycles as the oldest entry, more than age_limit %0d plus %0d", name,
                     first - became_oldest, limit, allowance));
    end
    if (beyond < 1) begin
      fail($sformatf("%s issued %0d cycles after it became the oldest entry, so the stream did not hold it back",
                     name, first - became_oldest));
    end
  endtask

  task automatic test_overdue();
    logic [22:0] open_page;
    logic [22:0] other_page;
    begin_phase("metadata warm-up, single-burst lines");
    open_page  = bank_page(4, 60);
    other_page = bank_page(4, 61);
    for (int group = 0; group < 4; group++) begin
      for (int column = 0; column < 16; column++) begin
        send(0, write_of(line_address(bank_page(group, 40 + group), 4'(column)), 3'd1));
      end
    end
    send(0, read_of(stored_line(0, other_page)));
    send(0, read_of(stored_line(0, open_page)));
    drain();
    set_gap(0);
    set_blocked(BLOCKED_LOW);

    // The row miss first precharges its bank. Once overdue, its PRE goes
    // in the first cycle that only it may use, one cycle after the count
    // reaches the limit, and is on the port one cycle later.
    overdue_case("row_miss", read_of(stored_line(0, other_page)), 64, 2);
    send(0, read_of(stored_line(0, open_page)));
    drain();
    overdue_case("row_miss", read_of(stored_line(0, other_page)), 20, 2);
    send(0, read_of(stored_line(0, open_page)));
    drain();

    // A write to the open row also waits t_rtw after the last read
    overdue_case("write", write_of(line_address(open_page, 4'(draw())), 3'd1), 64, 1 + int'(params.t_rtw));
  endtask

  // Refresh handshakes on both channels, checked cycle by cycle by the
  // timing monitors and the refresh agents
  task automatic wait_refreshes(int unsigned count [2], int limit = 6000);
    int waited;
    waited = 0;
    while (lane[0].refresher.refreshes < count[0] || lane[1].refresher.refreshes < count[1]
           || !lane[0].refresher.quiet() || !lane[1].refresher.quiet()) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("refreshes %0d and %0d of %0d and %0d after %0d cycles", lane[0].refresher.refreshes,
                       lane[1].refresher.refreshes, count[0], count[1], limit));
      end
    end
  endtask

  task automatic order_refresh();
    int unsigned count [2];
    count[0] = lane[0].refresher.refreshes + 1;
    count[1] = lane[1].refresher.refreshes + 1;
    lane[0].refresher.ordered = 1;
    lane[1].refresher.ordered = 1;
    wait_refreshes(count);
  endtask

  task automatic set_refresh_periodic(logic on);
    lane[0].refresher.periodic = on;
    lane[1].refresher.periodic = on;
  endtask

  task automatic test_refresh();
    int unsigned count [2];
    longint      longest;
    begin_phase("refresh requested in the first cycle after reset");
    count = '{1, 1};
    wait_refreshes(count);
    lane[0].refresher.after_reset = 1'b0;
    lane[1].refresher.after_reset = 1'b0;

    spread_pools();
    begin_phase("metadata warm-up");
    warm_pools();

    begin_phase("refresh with open rows and no traffic");
    order_refresh();
    begin_phase("refresh while every bank is already closed");
    order_refresh();
    for (int channel = 0; channel < 2; channel++) begin
      longest = (channel == 0) ? lane[0].refresher.last_wait : lane[1].refresher.last_wait;
      if (longest != 3) begin
        fail($sformatf("channel %0d acknowledged a refresh with every bank closed after %0d cycles, not 3",
                       channel, longest));
      end
    end

    begin_phase("refreshes in mixed traffic, blocked toggling");
    write_permille = 300;
    cleared_permille = 100;
    set_gap(0);
    set_blocked(BLOCKED_TOGGLE);
    set_refresh_periodic(1'b1);
    random_traffic_both(700);
    begin_phase("refreshes in mixed traffic, blocked at random");
    blocked_permille = 300;
    set_blocked(BLOCKED_RANDOM);
    random_traffic_both(500);
    set_refresh_periodic(1'b0);
    set_blocked(BLOCKED_LOW);
    drain();

    begin_phase("core reset in traffic, refresh in the first cycle after it");
    lane[0].refresher.after_reset = 1'b1;
    lane[1].refresher.after_reset = 1'b1;
    count[0] = lane[0].refresher.refreshes + 1;
    count[1] = lane[1].refresher.refreshes + 1;
    reset_in_traffic(200, 4);
    wait_refreshes(count);
    lane[0].refresher.after_reset = 1'b0;
    lane[1].refresher.after_reset = 1'b0;
    random_traffic_both(200);
    drain();

    for (int channel = 0; channel < 2; channel++) begin
      if (channel == 0) begin
        $display("channel 0: %0d refreshes, ack %0d to %0d cycles after the request", lane[0].refresher.refreshes,
                 lane[0].refresher.shortest_wait, lane[0].refresher.longest_wait);
        $display("channel 0: %0d refresh PREs", lane[0].monitor.refresh_precharges);
      end else begin
        $display("channel 1: %0d refreshes, ack %0d to %0d cycles after the request", lane[1].refresher.refreshes,
                 lane[1].refresher.shortest_wait, lane[1].refresher.longest_wait);
        $display("channel 1: %0d refresh PREs", lane[1].monitor.refresh_precharges);
      end
    end
    longest = lane[0].refresher.longest_wait > lane[1].refresher.longest_wait ? lane[0].refresher.longest_wait
                                                                              : lane[1].refresher.longest_wait;
    $display("FIGURE refresh_ack_wait_max %0d", longest);
  endtask

  task automatic final_report();
    for (int channel = 0; channel < 2; channel++) begin
      if (channel == 0) begin
        $display("channel 0: %0d reads and %0d writes taken, %0d completed, %0d of them cleared",
                 lane[0].scoreboard.accepted_reads, lane[0].scoreboard.accepted_writes,
                 lane[0].scoreboard.completed, lane[0].scoreboard.completed_cleared);
      end else begin
        $display("channel 1: %0d reads and %0d writes taken, %0d completed, %0d of them cleared",
                 lane[1].scoreboard.accepted_reads, lane[1].scoreboard.accepted_writes,
                 lane[1].scoreboard.completed, lane[1].scoreboard.completed_cleared);
      end
    end
    $display("fill port: %0d fills, %0d write-backs; APB: %0d transfers; %0d cycles",
             memory.fills, memory.write_backs, apb.transfers, cycle);
  endtask

  initial begin
    string       name;
    string       tests [$];
    int unsigned value;
    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    test_state = next_random(seed ^ 32'h5bd1_e995);
    traffic_state[0] = next_random(seed ^ 32'h1b87_3593);
    traffic_state[1] = next_random(seed ^ 32'hcc9e_2d51);
    memory.seed = seed;
    memory.random_state = next_random(seed ^ 32'h85eb_ca6b);
    lane[0].driver.seed(seed);
    lane[1].driver.seed(~seed);
    lane[0].refresher.seed(seed);
    lane[1].refresher.seed(seed);

    split_tests(test_name, tests);
    if (tests[0] == "refresh") begin
      lane[0].refresher.after_reset = 1'b1;
      lane[1].refresher.after_reset = 1'b1;
    end

    wait (armed);
    wait_started();
    if ($test$plusargs("bad_address")) begin
      lane[0].driver.stray_high_bits = 5'b00100;
    end
    foreach (tests[index]) begin
      case (tests[index])
        "workload":      test_workload();
        "latency":       test_latency();
        "timing_small":  test_timing_small();
        "timing_large":  test_timing_large();
        "write_merge":   test_write_merge();
        "set_interlock": test_set_interlock();
        "row_hit_race":  test_row_hit_race();
        "blocked":       test_blocked();
        "fill_order":    test_fill_order();
        "resets":        test_resets();
        "reset_keeps_writes": test_reset_keeps_writes();
        "reset_edges":   test_reset_edges();
        "reset_pulse":   test_reset_pulse();
        "write_rate":    test_write_rate();
        "age_limit":     test_age_limit();
        "replay_order":  test_replay_order();
        "overdue":       test_overdue();
        "refresh":       test_refresh();
        default:         fail($sformatf("unknown test %s", tests[index]));
      endcase
      drain();
    end
    final_report();
    if (mismatches != 0) begin
      fail($sformatf("design and model differed in %0d cycles", mismatches));
    end
    if (port_faults != 0) begin
      fail($sformatf("%0d faults at the core ports around resets", port_faults));
    end
    repeat (2) @(posedge clk);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    string       name;
    string       tests [$];
    int unsigned limit;
    split_tests($value$plusargs("test=%s", name) ? name : "workload", tests);
    limit = 0;
    foreach (tests[index]) begin
      limit += watchdog_limit(tests[index]);
    end
    repeat (limit) @(posedge clk);
    fail($sformatf("watchdog: the run did not finish in %0d cycles", limit));
  end

endmodule
