diff -ruN a/tb/activate_window_monitor.sv b/tb/activate_window_monitor.sv
--- a/tb/activate_window_monitor.sv
+++ b/tb/activate_window_monitor.sv
@@ -0,0 +1,103 @@
+// Four-activate window of the device as a whole, across both PHY ports
+
+module activate_window_monitor
+  import kauri_pkg::*;
+(
+  input  logic       clk,
+  input  params_t    params,
+  input  logic [1:0] cmd_valid,
+  input  logic [1:0] cmd_type [2]
+);
+
+  // An ACT counts in the window until the cycle before its expiry
+  typedef struct {
+    longint port_cycle;
+    longint expiry;
+    int     channel;
+  } activate_t;
+
+  longint      cycle = 0;
+  activate_t   recent [$];
+
+  // ACT cycles on each port since the last clear, for the directed runs
+  longint      activates [2][$];
+
+  // ACTs held to the shared window, those exactly at its bound, and the most
+  // ACTs of both channels in one window since the last clear
+  int unsigned checked = 0;
+  int unsigned at_bound = 0;
+  int unsigned most = 0;
+
+  task automatic fail(string message);
+    $display("BENCH FAIL activate window monitor, cycle %0d: %s", cycle, message);
+    $finish;
+  endtask
+
+  function automatic void clear();
+    activates[0].delete();
+    activates[1].delete();
+    most = 0;
+  endfunction
+
+  function automatic string listed();
+    string text;
+    text = "";
+    foreach (recent[index]) begin
+      if (recent[index].expiry > cycle) begin
+        text = {text, text == "" ? "" : ",",
+                $sformatf(" channel %0d in cycle %0d", recent[index].channel, recent[index].port_cycle)};
+      end
+    end
+    return text;
+  endfunction
+
+  function automatic void report();
+    $display("shared four-activate window: %0d ACTs checked with the mode bit set, %0d of them at its bound",
+             checked, at_bound);
+  endfunction
+
+  // The device keeps its window through a core reset, so the history does too.
+  // Channel 0's ACT of a cycle is counted before channel 1's.
+  always @(posedge clk) begin
+    activate_t fresh;
+    int        counted;
+    logic      leaving;
+    cycle <= cycle + 1;
+    for (int channel = 0; channel < 2; channel++) begin
+      if (cmd_valid[channel] && cmd_type[channel] == CMD_ACT) begin
+        counted = 0;
+        leaving = 1'b0;
+        foreach (recent[index]) begin
+          if (recent[index].expiry > cycle) begin
+            counted++;
+          end
+          if (recent[index].expiry == cycle) begin
+            leaving = 1'b1;
+          end
+        end
+        while (recent.size() != 0 && recent[0].expiry <= cycle - 64) begin
+          void'(recent.pop_front());
+        end
+        if (params.mode) begin
+          checked++;
+          if (counted >= 4) begin
+            fail($sformatf("ACT of channel %0d makes five ACTs of both channels within t_faw %0d, with ACTs of%s",
+                           channel, params.t_faw, listed()));
+          end
+          if (counted == 3 && leaving) begin
+            at_bound++;
+          end
+        end
+        if (counted + 1 > int'(most)) begin
+          most = counted + 1;
+        end
+        fresh.port_cycle = cycle;
+        fresh.expiry     = cycle + longint'(params.t_faw);
+        fresh.channel    = channel;
+        recent.push_back(fresh);
+        activates[channel].push_back(cycle);
+      end
+    end
+  end
+
+endmodule
diff -ruN a/tb/kauri_sched_tb.sv b/tb/kauri_sched_tb.sv
--- a/tb/kauri_sched_tb.sv
+++ b/tb/kauri_sched_tb.sv
@@ -85,6 +85,7 @@
 
   // Bench state
   string       test_name = "workload";
+  string       figure_prefix = "";
   string       phase = "reset";
   logic [31:0] seed = 32'd1;
   longint      cycle = 0;
@@ -291,6 +292,13 @@
     );
   end
 
+  activate_window_monitor window_monitor (
+    .clk       (clk),
+    .params    (params),
+    .cmd_valid (cmd_valid),
+    .cmd_type  (cmd_type)
+  );
+
   metadata_memory_agent memory (
     .clk              (clk),
     .rst_n            (rst_n),
@@ -1366,10 +1374,10 @@
       rate[channel] = column_count[channel] * 1000 / measured_cycles;
       $display("channel %0d: %0d column commands in %0d cycles", channel, column_count[channel], measured_cycles);
     end
-    $display("FIGURE column_rate_permille %0d", rate[0] < rate[1] ? rate[0] : rate[1]);
+    $display("FIGURE %scolumn_rate_permille %0d", figure_prefix, rate[0] < rate[1] ? rate[0] : rate[1]);
   endtask
 
-  task automatic test_latency();
+  task automatic test_latency(logic closed_banks = 1'b0);
     longint      worst;
     longint      latency;
     logic [22:0] page;
@@ -1405,6 +1413,28 @@
       end
     end
 
+    // A closed bank makes the first command an ACT
+    if (closed_banks) begin
+      begin_phase("metadata-hit reads to closed banks, both channels at once");
+      for (int sample = 0; sample < 4; sample++) begin
+        order_refresh();
+        repeat (8) @(posedge clk);
+        page = pool_page(0, int'(draw() % 2));
+        addr = stored_line(0, page);
+        page = pool_page(1, int'(draw() % 2));
+        send_both(read_of(addr), read_of(stored_line(1, page)));
+        drain();
+        for (int channel = 0; channel < 2; channel++) begin
+          latency = latest_latency(channel);
+          $display("channel %0d: first command %0d cycles after the request to a closed bank was taken", channel,
+                   latency);
+          if (latency > worst) begin
+            worst = latency;
+          end
+        end
+      end
+    end
+
     begin_phase("reads of cleared lines");
     for (int channel = 0; channel < 2; channel++) begin
       send(channel, write_of(line_address(pool[channel][0], 4'd9), 3'd0));
@@ -1424,7 +1454,7 @@
     if (worst != 5) begin
       fail($sformatf("an uncontended metadata-hit read reached its first command after %0d cycles, not 5", worst));
     end
-    $display("FIGURE hit_latency_cycles %0d", worst);
+    $display("FIGURE %shit_latency_cycles %0d", figure_prefix, worst);
   endtask
 
   task automatic report_rules();
@@ -2077,9 +2107,10 @@
     random_traffic_both(100);
     drain();
 
+    // The ECO revision leaves the shared window at the handshake after an
+    // APB reset, in a cycle that is not specified, so with traffic running
+    // the bit stays clear here. The ECO runs reset with the bit set.
     begin_phase("APB reset in mid-traffic");
-    write_register(REG_CONTROL, 32'h0000_0103);
-    wait_in_force();
     fork
       random_traffic_both(400);
       begin
@@ -3581,6 +3612,449 @@
     $display("FIGURE refresh_ack_wait_max %0d", longest);
   endtask
 
+  // ECO revision: the four-activate window across both channels
+
+  // The mode bit changes only while both channels are disabled and idle
+  task automatic set_mode(logic mode);
+    logic [1:0] enables;
+    drain();
+    enables = control_register[1:0];
+    write_register(REG_CONTROL, {23'd0, control_register[8], 8'd0});
+    wait_in_force();
+    expect_status(2'b11);
+    write_register(REG_CONTROL, {23'd0, mode, 8'd0});
+    write_register(REG_CONTROL, {23'd0, mode, 6'd0, enables});
+    wait_in_force();
+    expect_register(REG_CONTROL, {23'd0, mode, 6'd0, enables});
+    $display("cycle %0d: mode bit %0d", cycle, mode);
+  endtask
+
+  // One page on every bank, each channel on rows of its own
+  task automatic bank_pools();
+    for (int channel = 0; channel < 2; channel++) begin
+      pool[channel].delete();
+      for (int bank_index = 0; bank_index < 16; bank_index++) begin
+        pool[channel].push_back(bank_page(bank_index, 200 + 16 * channel + bank_index));
+      end
+    end
+  endtask
+
+  function automatic logic [33:0] bank_line(int channel, int bank_index);
+    return stored_line(channel, pool[channel][bank_index]);
+  endfunction
+
+  // Every ACT issues as soon as the shared window allows it. t_rcd at its
+  // largest keeps column commands out of the pick while the ACTs compete,
+  // and the age limit stays above it.
+  task automatic window_timing(int t_faw);
+    write_register(REG_AGE_LIMIT, 32'd255);
+    wait_in_force();
+    change_timing(timing_word(63, 4, 20, 4), timing_word(6, 1, 1, t_faw), timing_word(1, 2, 6, 5));
+  endtask
+
+  task automatic reset_timing();
+    change_timing(32'h021c_0c0c, 32'h1004_030c, 32'h0506_0201);
+    write_register(REG_AGE_LIMIT, 32'h0000_0040);
+    wait_in_force();
+  endtask
+
+  // A refresh on both channels leaves every bank closed with t_rp over
+  task automatic close_banks();
+    drain();
+    order_refresh();
+    repeat (4) @(posedge clk);
+    window_monitor.clear();
+  endtask
+
+  function automatic string activate_cycles(int channel, longint origin);
+    string text;
+    text = "";
+    foreach (window_monitor.activates[channel][index]) begin
+      text = {text, $sformatf(" %0d", window_monitor.activates[channel][index] - origin)};
+    end
+    return text;
+  endfunction
+
+  // Channel 0 activates in T and T + 4, channel 1's two requests can issue
+  // from T + 9, and channel 0's third request is swept from T + 5 to T + 14.
+  // Up to T + 8 channel 0 makes three ACTs in the window, and channel 1 takes
+  // the fourth place once priority has reached it. The flop changes at the end
+  // of the first cycle in which channel 1 wants an ACT and channel 0 no longer
+  // does, and it names the holder one cycle ahead, so that is T + 11, or
+  // T + 12 when channel 0's last ACT is in T + 8 and its row-hit bit is set in
+  // T + 10. In T + 9 both channels take a place with two in the window. In
+  // T + 10 channel 0 still holds priority and takes the fourth place before
+  // channel 1's second ACT. From T + 11 on channel 1 holds it and takes the
+  // fourth place, and channel 0 waits until its own ACT of T leaves the window
+  // (T + t_faw). Otherwise channel 1's second ACT waits for T + t_faw + 1,
+  // because an ACT of the other channel leaves the combined count one cycle
+  // late.
+  task automatic fourth_place_sweep();
+    longint origin;
+    longint expected [2][3];
+    logic   differ;
+    for (int offset = 5; offset <= 14; offset++) begin
+      close_banks();
+      fork
+        begin
+          send(0, read_of(bank_line(0, 0)));
+          repeat (4) @(posedge clk);
+          send(0, read_of(bank_line(0, 5)));
+          repeat (offset - 4) @(posedge clk);
+          send(0, read_of(bank_line(0, 10)));
+        end
+        begin
+          repeat (9) @(posedge clk);
+          send(1, read_of(bank_line(1, 0)));
+          send(1, read_of(bank_line(1, 5)));
+        end
+      join
+      drain();
+
+      expected[0] = '{0, 4, offset};
+      expected[1] = '{offset == 8 ? 12 : 11, longint'(params.t_faw) + 1, 0};
+      if (offset == 9 || offset == 10) begin
+        expected[1][0] = 9;
+      end
+      if (offset >= 11) begin
+        expected[0][2] = longint'(params.t_faw);
+        expected[1][0] = 9;
+        expected[1][1] = 11;
+      end
+      origin = window_monitor.activates[0][0];
+      $display("channel 0 third request %0d cycles after its first: ACTs of channel 0 at%s, channel 1 at%s",
+               offset, activate_cycles(0, origin), activate_cycles(1, origin));
+      differ = window_monitor.activates[0].size() != 3 || window_monitor.activates[1].size() != 2;
+      for (int index = 0; index < 3 && !differ; index++) begin
+        differ = window_monitor.activates[0][index] - origin != expected[0][index];
+      end
+      for (int index = 0; index < 2 && !differ; index++) begin
+        differ = window_monitor.activates[1][index] - origin != expected[1][index];
+      end
+      if (differ) begin
+        fail({$sformatf("with channel 0's third request %0d cycles after its first, the shared window gives", offset),
+              $sformatf(" ACTs at %0d %0d %0d and %0d %0d", expected[0][0], expected[0][1], expected[0][2],
+                        expected[1][0], expected[1][1])});
+      end
+    end
+  endtask
+
+  // Both channels hold requests to closed banks and compete for the window.
+  // Once both have issued, neither waits longer than t_faw, and priority
+  // passing after every ACT of its holder limits a channel to two ACTs in a
+  // row. With both starting together, the first ACT after the first window
+  // comes from the channel that held priority.
+  task automatic activate_race(int count, int lag, output int leader);
+    longint merged [$];
+    int     owner [$];
+    int     index [2];
+    longint first;
+    longint last;
+    int     run;
+    close_banks();
+    fork
+      for (int request = 0; request < count; request++) begin
+        send(0, read_of(bank_line(0, request)));
+      end
+      begin
+        repeat (lag) @(posedge clk);
+        for (int request = 0; request < count; request++) begin
+          send(1, read_of(bank_line(1, request)));
+        end
+      end
+    join
+    drain();
+
+    index = '{0, 0};
+    while (index[0] < window_monitor.activates[0].size() || index[1] < window_monitor.activates[1].size()) begin
+      if (index[1] >= window_monitor.activates[1].size()
+          || (index[0] < window_monitor.activates[0].size()
+              && window_monitor.activates[0][index[0]] <= window_monitor.activates[1][index[1]])) begin
+        merged.push_back(window_monitor.activates[0][index[0]]);
+        owner.push_back(0);
+        index[0]++;
+      end else begin
+        merged.push_back(window_monitor.activates[1][index[1]]);
+        owner.push_back(1);
+        index[1]++;
+      end
+    end
+    $display("%0d requests a channel, channel 1 %0d cycles later: ACTs of channel 0 at%s, channel 1 at%s",
+             count, lag, activate_cycles(0, merged[0]), activate_cycles(1, merged[0]));
+    $display("most ACTs of both channels in one window: %0d", window_monitor.most);
+    if (window_monitor.activates[0].size() != count || window_monitor.activates[1].size() != count) begin
+      fail($sformatf("%0d and %0d ACTs for %0d requests a channel", window_monitor.activates[0].size(),
+                     window_monitor.activates[1].size(), count));
+    end
+    leader = owner[4];
+    if (!params.mode) begin
+      return;
+    end
+
+    first = window_monitor.activates[0][0] > window_monitor.activates[1][0] ? window_monitor.activates[0][0]
+                                                                           : window_monitor.activates[1][0];
+    last = window_monitor.activates[0][count - 1] < window_monitor.activates[1][count - 1]
+         ? window_monitor.activates[0][count - 1] : window_monitor.activates[1][count - 1];
+    for (int channel = 0; channel < 2; channel++) begin
+      for (int number = 1; number < count; number++) begin
+        if (window_monitor.activates[channel][number] > first && window_monitor.activates[channel][number] <= last
+            && window_monitor.activates[channel][number] - window_monitor.activates[channel][number - 1]
+               > longint'(params.t_faw)) begin
+          fail($sformatf("channel %0d waited %0d cycles between ACTs while both channels competed, t_faw is %0d",
+                         channel,
+                         window_monitor.activates[channel][number] - window_monitor.activates[channel][number - 1],
+                         params.t_faw));
+        end
+      end
+    end
+    run = 0;
+    foreach (merged[number]) begin
+      if (merged[number] >= first && merged[number] <= last) begin
+        run = (number > 0 && owner[number] == owner[number - 1]) ? run + 1 : 1;
+        if (run > 2) begin
+          fail($sformatf("channel %0d took %0d ACTs in a row while the other channel wanted one", owner[number], run));
+        end
+      end
+    end
+  endtask
+
+  // A refresh of channel 0 holds its requests to closed banks. They are no
+  // ACT candidates then, so channel 1 takes priority and all four places in
+  // consecutive cycles.
+  task automatic refresh_against_window();
+    longint origin;
+    close_banks();
+    lane[0].refresher.hold_low = 60;
+    lane[0].refresher.hold_spread = 0;
+    lane[0].refresher.ordered = 1;
+    while (!refresh_ack[0]) begin
+      @(posedge clk);
+    end
+    send(0, read_of(bank_line(0, 6)));
+    send(0, read_of(bank_line(0, 11)));
+    repeat (10) @(posedge clk);
+    for (int bank_index = 0; bank_index < 4; bank_index++) begin
+      send(1, read_of(bank_line(1, bank_index)));
+    end
+    drain();
+    lane[0].refresher.hold_low = 4;
+    lane[0].refresher.hold_spread = 30;
+    origin = window_monitor.activates[1][0];
+    $display("channel 0 in refresh: ACTs of channel 1 at%s, channel 0 at%s", activate_cycles(1, origin),
+             activate_cycles(0, origin));
+    if (window_monitor.activates[1].size() != 4 || window_monitor.activates[0].size() != 2) begin
+      fail($sformatf("%0d and %0d ACTs for 2 and 4 requests", window_monitor.activates[0].size(),
+                     window_monitor.activates[1].size()));
+    end
+    for (int index = 1; index < 4; index++) begin
+      if (window_monitor.activates[1][index] - origin != index) begin
+        fail($sformatf("channel 1's ACT %0d came %0d cycles after its first while channel 0 was in refresh, not %0d",
+                       index + 1, window_monitor.activates[1][index] - origin, index));
+      end
+    end
+  endtask
+
+  // Channel 1 alone wants an ACT, so priority passes to it
+  task automatic priority_to_channel_1();
+    close_banks();
+    send(1, read_of(bank_line(1, 15)));
+    drain();
+  endtask
+
+  task automatic test_eco_throughput();
+    set_mode(1'b1);
+    figure_prefix = "eco_";
+    test_workload();
+    figure_prefix = "";
+  endtask
+
+  task automatic test_eco_latency();
+    set_mode(1'b1);
+    figure_prefix = "eco_";
+    test_latency(1'b1);
+    figure_prefix = "";
+  endtask
+
+  task automatic test_eco_window();
+    int leader;
+    bank_pools();
+    begin_phase("metadata warm-up, one page on every bank");
+    warm_pools();
+    set_gap(0);
+    set_mode(1'b1);
+
+    begin_phase("three ACTs in the shared window, channel 1 alone wanting the fourth");
+    window_timing(16);
+    fourth_place_sweep();
+
+    for (int round = 0; round < 2; round++) begin
+      begin_phase($sformatf("both channels competing for the last place, t_faw %0d", 8 + 3 * round));
+      window_timing(8 + 3 * round);
+      for (int lag = 0; lag < 4; lag++) begin
+        activate_race(10 - 2 * round, lag, leader);
+        if (window_monitor.most != 4) begin
+          fail($sformatf("at most %0d ACTs in one window, 4 expected with both channels competing",
+                         window_monitor.most));
+        end
+      end
+    end
+
+    begin_phase("channel 0 in refresh with requests to closed banks");
+    window_timing(16);
+    refresh_against_window();
+
+    begin_phase("priority passed to channel 1, then both channels starting together");
+    window_timing(8);
+    priority_to_channel_1();
+    activate_race(8, 0, leader);
+    if (leader != 1) begin
+      fail($sformatf("channel %0d issued first after the first window, channel 1 held priority", leader));
+    end
+
+    begin_phase("mixed traffic with the shared window, small timing values");
+    spread_pools();
+    warm_pools();
+    write_permille = 300;
+    cleared_permille = 50;
+    for (int round = 0; round < 3; round++) begin
+      random_timing(1, 4 + 3 * round);
+      random_traffic_both(250);
+    end
+    begin_phase("mixed traffic with the shared window, blocked at random, refreshes");
+    blocked_permille = 300;
+    set_blocked(BLOCKED_RANDOM);
+    set_refresh_periodic(1'b1);
+    random_traffic_both(300);
+    set_refresh_periodic(1'b0);
+    set_blocked(BLOCKED_LOW);
+    drain();
+    report_rules();
+    window_monitor.report();
+  endtask
+
+  // The bit is set and cleared with both channels disabled and idle, and
+  // each setting is seen in the most ACTs of both channels in one window
+  task automatic test_eco_mode();
+    int leader;
+    bank_pools();
+    begin_phase("metadata warm-up, one page on every bank");
+    warm_pools();
+    set_gap(0);
+    window_timing(8);
+    for (int round = 0; round < 4; round++) begin
+      begin_phase($sformatf("both channels activating with the mode bit %0d", round % 2));
+      set_mode(1'(round % 2));
+      activate_race(8, 0, leader);
+      if (round % 2 == 1 && window_monitor.most != 4) begin
+        fail($sformatf("%0d ACTs in one window with the mode bit set, 4 expected", window_monitor.most));
+      end
+      if (round % 2 == 0 && window_monitor.most <= 4) begin
+        fail($sformatf("only %0d ACTs in one window with the mode bit clear, so the shared window still held",
+                       window_monitor.most));
+      end
+    end
+  endtask
+
+  task automatic test_eco_resets();
+    int          leader;
+    logic [31:0] value;
+    spread_pools();
+    begin_phase("metadata warm-up");
+    warm_pools();
+    set_mode(1'b1);
+    write_permille = 300;
+    cleared_permille = 100;
+    set_gap(100);
+    memory.latency = 6;
+    memory.latency_spread = 20;
+
+    begin_phase("core reset in mid-traffic, mode bit set");
+    reset_in_traffic(400, 8);
+    expect_register(REG_CONTROL, 32'h0000_0103);
+    random_traffic_both(200);
+    drain();
+
+    begin_phase("core reset with short timing values and the mode bit set");
+    random_timing(1, 6);
+    reset_in_traffic(300, 12);
+    random_traffic_both(200);
+    drain();
+
+    // Resets at points spread over the cycle, and pulses, with the bit set.
+    // The cold resets at the end of the first clear it.
+    test_reset_edges();
+    set_mode(1'b1);
+    test_reset_pulse();
+    drain();
+
+    // Priority goes to channel 1 before a quiet core reset. The bit is then
+    // cleared for the warm-up, so that nothing moves priority until both
+    // channels start together.
+    begin_phase("priority after a core reset");
+    set_gap(0);
+    bank_pools();
+    warm_pools();
+    window_timing(8);
+    priority_to_channel_1();
+    core_reset(4);
+    wait_started();
+    set_mode(1'b0);
+    warm_pools();
+    set_mode(1'b1);
+    activate_race(8, 0, leader);
+    if (leader != 0) begin
+      fail($sformatf("channel %0d issued first after the first window, channel 0 holds priority after a core reset",
+                     leader));
+    end
+
+    // Traffic stops before an APB reset with the bit set, and the registers
+    // are written again after it
+    begin_phase("APB reset with the mode bit set, traffic stopped");
+    drain();
+    apb_reset(3);
+    read_register(REG_CONTROL, value);
+    if (value !== 32'h0000_0003) begin
+      fail($sformatf("CONTROL reads %h after the APB reset, expected 00000003", value));
+    end
+    expect_register(REG_TIMING1, 32'h1004_030c);
+    wait_in_force();
+    activate_race(8, 0, leader);
+    if (window_monitor.most <= 4) begin
+      fail($sformatf("only %0d ACTs in one window after the APB reset, so the shared window still held",
+                     window_monitor.most));
+    end
+    set_mode(1'b1);
+    window_timing(8);
+    activate_race(8, 0, leader);
+    if (window_monitor.most != 4) begin
+      fail($sformatf("%0d ACTs in one window after CONTROL was written again, 4 expected", window_monitor.most));
+    end
+
+    // Row hits alone hold no ACT candidate, so the free cycle in which the
+    // core leaves the shared window changes no command
+    begin_phase("APB reset in row-hit traffic with the mode bit set");
+    reset_timing();
+    warm_pools();
+    fork
+      row_hit_stream(0);
+      row_hit_stream(1);
+      begin
+        repeat (100) @(posedge clk);
+        apb_reset(3);
+        expect_register(REG_CONTROL, 32'h0000_0003);
+        repeat (200) @(posedge clk);
+        traffic_stop = 1'b1;
+      end
+    join
+    traffic_stop = 1'b0;
+    wait_in_force();
+    activate_race(8, 0, leader);
+    if (window_monitor.most <= 4) begin
+      fail($sformatf("only %0d ACTs in one window after the APB reset in traffic", window_monitor.most));
+    end
+    window_monitor.report();
+  endtask
+
   task automatic final_report();
     for (int channel = 0; channel < 2; channel++) begin
       if (channel == 0) begin
@@ -3650,6 +4124,11 @@
         "replay_order":  test_replay_order();
         "overdue":       test_overdue();
         "refresh":       test_refresh();
+        "eco_throughput": test_eco_throughput();
+        "eco_latency":    test_eco_latency();
+        "eco_window":     test_eco_window();
+        "eco_mode":       test_eco_mode();
+        "eco_resets":     test_eco_resets();
         default:         fail($sformatf("unknown test %s", tests[index]));
       endcase
       drain();
