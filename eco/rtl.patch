diff -ruN a/rtl/bank_state.sv b/rtl/bank_state.sv
--- a/rtl/bank_state.sv
+++ b/rtl/bank_state.sv
@@ -32,6 +32,11 @@
   output logic [1:0][15:0]    bank_precharge_ready,
   output logic [2:0]          faw_count,
 
+  // shared four-activate window
+  input  logic [2:0]          other_faw_count,
+  input  logic                other_candidate,
+  input  logic                holds_priority,
+
   // refresh
   input  logic                refresh_hold,
   output logic [15:0]         refresh_ready,
@@ -182,11 +187,34 @@
   logic [1:0][5:0]       read_write_timer_next;
   logic [1:0][5:0]       write_read_timer_next;
   logic [1:0][3:0][5:0]  window_slot_next;
-  logic [1:0][2:0]       faw_count_next;
   logic [1:0][15:0]      bank_closed_next;
   logic [1:0][15:0]      bank_open_next;
   logic [1:0][15:0]      refresh_ready_next;
 
+  // Busy slots of this cycle for the other channel. The count is taken from the slot flops, so it
+  // needs no flops of its own.
+  logic [3:0] slot_busy;
+
+  for (genvar slot = 0; slot < 4; slot++) begin : window_busy
+    assign slot_busy[slot] = (window_slot[slot] != 6'd0);
+  end
+
+  assign faw_count = 3'(slot_busy[0]) + 3'(slot_busy[1]) + 3'(slot_busy[2]) + 3'(slot_busy[3]);
+
+  // Shared window, counted once without an own ACT in this cycle and once with one. Both
+  // counts come from flops, so the pick's own ACT only selects between the two results.
+  logic [2:0] own_count;
+  logic [3:0] shared_count;
+  logic [3:0] shared_count_activated;
+  logic       shared_open;
+  logic       shared_open_activated;
+
+  assign own_count              = 3'(!slot_ending[0]) + 3'(!slot_ending[1]) + 3'(!slot_ending[2]) + 3'(!slot_ending[3]);
+  assign shared_count           = 4'(own_count) + 4'(other_faw_count) + 4'(other_candidate);
+  assign shared_count_activated = shared_count + 4'(!t_faw_one);
+  assign shared_open            = (shared_count < 4'd3) | ((shared_count == 4'd3) & holds_priority);
+  assign shared_open_activated  = (shared_count_activated < 4'd3) | ((shared_count_activated == 4'd3) & holds_priority);
+
   for (genvar issued = 0; issued < 2; issued++) begin : next
 
     // Command decode
@@ -283,8 +311,7 @@
       assign slot_clear[slot] = slot_load[slot] ? t_faw_one : slot_ending[slot];
     end
 
-    assign window_open            = |slot_clear;
-    assign faw_count_next[issued] = 3'(!slot_clear[0]) + 3'(!slot_clear[1]) + 3'(!slot_clear[2]) + 3'(!slot_clear[3]);
+    assign window_open            = params.mode ? (activate_any ? shared_open_activated : shared_open) : |slot_clear;
 
     // Permissions for the next cycle
     for (genvar bank = 0; bank < 16; bank++) begin : ready
@@ -314,7 +341,6 @@
       read_write_timer     <= TIMER_START;
       write_read_timer     <= TIMER_START;
       window_slot          <= {4{TIMER_START}};
-      faw_count            <= 3'd4;
       bank_closed          <= 16'd0;
       bank_open            <= 16'd0;
       refresh_ready        <= 16'd0;
@@ -329,7 +355,6 @@
       read_write_timer     <= read_write_timer_next[issue];
       write_read_timer     <= write_read_timer_next[issue];
       window_slot          <= window_slot_next[issue];
-      faw_count            <= faw_count_next[issue];
       bank_closed          <= bank_closed_next[issue];
       bank_open            <= bank_open_next[issue];
       refresh_ready        <= refresh_ready_next[issue];
diff -ruN a/rtl/kauri_sched.sv b/rtl/kauri_sched.sv
--- a/rtl/kauri_sched.sv
+++ b/rtl/kauri_sched.sv
@@ -351,11 +351,13 @@
   logic [1:0][9:0]  command_id;
   logic [1:0]       refresh_ack;
 
-  // The ECO revision reads these from both channels; the base leaves them open
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Shared four-activate window
   logic [1:0][2:0]  faw_count;
   logic [1:0]       act_candidate;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic [1:0]       activate_wanted;
+  logic [1:0]       command_issue;
+  logic [1:0]       activate_picked;
+  logic             priority_channel;
 
   sched_channel #(
     .QUEUE_DEPTH (QUEUE_DEPTH)
@@ -415,7 +417,13 @@
     .init_done       (init_done[0]),
     .idle            (core_idle[0]),
     .faw_count       (faw_count[0]),
-    .act_candidate   (act_candidate[0])
+    .act_candidate   (act_candidate[0]),
+    .other_faw_count (faw_count[1]),
+    .other_candidate (act_candidate[1]),
+    .holds_priority  (~priority_channel),
+    .activate_wanted (activate_wanted[0]),
+    .command_issue   (command_issue[0]),
+    .activate_picked (activate_picked[0])
   );
 
   sched_channel #(
@@ -476,9 +484,40 @@
     .init_done       (init_done[1]),
     .idle            (core_idle[1]),
     .faw_count       (faw_count[1]),
-    .act_candidate   (act_candidate[1])
+    .act_candidate   (act_candidate[1]),
+    .other_faw_count (faw_count[0]),
+    .other_candidate (act_candidate[0]),
+    .holds_priority  (priority_channel),
+    .activate_wanted (activate_wanted[1]),
+    .command_issue   (command_issue[1]),
+    .activate_picked (activate_picked[1])
   );
 
+  // Priority for the last place in the shared window
+  // Both channels read the flop while they work out the next cycle's ready
+  // flags, so it names the holder one cycle ahead and adds no path between the
+  // two picks. It passes on the holder's ACT of this cycle, which the issue
+  // selects at the flop as for every other state, or while the holder wants
+  // no ACT.
+  logic [1:0] pass_idle;
+  logic [1:0] pass_activated;
+  logic       priority_pass;
+
+  for (genvar holder = 0; holder < 2; holder++) begin : priority_rule
+    assign pass_idle[holder]      = params.mode & activate_wanted[1 - holder] & ~activate_wanted[holder];
+    assign pass_activated[holder] = params.mode & activate_wanted[1 - holder] & (activate_picked[holder] | ~activate_wanted[holder]);
+  end
+
+  assign priority_pass = command_issue[priority_channel] ? pass_activated[priority_channel] : pass_idle[priority_channel];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      priority_channel <= 1'b0;
+    end else begin
+      priority_channel <= priority_channel ^ priority_pass;
+    end
+  end
+
   // Core domain outputs
   // Every output of a group is forced to zero while its gate is closed: from
   // the instant rst_n falls, through the edges at which the core logic takes
diff -ruN a/rtl/request_queue.sv b/rtl/request_queue.sv
--- a/rtl/request_queue.sv
+++ b/rtl/request_queue.sv
@@ -24,6 +24,7 @@
   output logic [COUNT_WIDTH-1:0]                  queue_count,
   output logic                                    queue_empty,
   output logic                                    act_candidate,
+  output logic                                    activate_wanted,
 
   // pick
   output logic [QUEUE_DEPTH-1:0]                  entry_access_ready,
@@ -248,7 +249,6 @@
   logic [1:0][ENTRIES-1:0]     entry_access_next;
   logic [1:0][ENTRIES-1:0]     entry_other_next;
   logic [1:0][ENTRIES-1:0]     entry_activate_next;
-  logic [1:0]                  act_candidate_next;
   logic [1:0]                  queue_empty_next;
   logic [1:0][COUNT_WIDTH-1:0] entry_count_next;
 
@@ -297,9 +297,6 @@
       assign entry_other_next[issued][entry]    = ready & ~row_hit & (activate_bank | precharge_bank);
     end
 
-    // A bank is closed only by the precharge of a request that stays until its activate, so a
-    // closed bank that may activate always holds a candidate.
-    assign act_candidate_next[issued] = |bank_activate_ready[issued];
     assign entry_count_next[issued]   = entry_count + COUNT_WIDTH'(insert_valid) - COUNT_WIDTH'(release_now);
     assign queue_empty_next[issued]   = (entry_count_next[issued] == '0);
 
@@ -338,7 +335,6 @@
       entry_activate_ready <= '0;
       entry_count          <= '0;
       queue_empty          <= 1'b1;
-      act_candidate        <= 1'b0;
     end else begin
       entry_valid          <= entry_valid_next[issue];
       entry_row_hit        <= entry_row_hit_next[issue];
@@ -348,12 +344,17 @@
       entry_activate_ready <= entry_activate_next[issue] & entry_allowed;
       entry_count          <= entry_count_next[issue];
       queue_empty          <= queue_empty_next[issue];
-      act_candidate        <= act_candidate_next[issue];
     end
   end
 
   assign queue_count = entry_count;
 
+  // Shared four-activate window
+  // The other channel counts the candidate flag as an ACT, so it must be high in every cycle with
+  // one. The activate flags are registered one cycle ahead, so their OR is exact and from flops.
+  assign act_candidate   = |entry_activate_ready;
+  assign activate_wanted = ~refresh_hold & |(entry_valid & ~entry_row_hit);
+
   // Burst position and line tail
   for (genvar entry = 0; entry < ENTRIES; entry++) begin : progress
     always_ff @(posedge clk) begin
diff -ruN a/rtl/sched_channel.sv b/rtl/sched_channel.sv
--- a/rtl/sched_channel.sv
+++ b/rtl/sched_channel.sv
@@ -76,7 +76,15 @@
   output logic               init_done,
   output logic               idle,
   output logic [2:0]         faw_count,
-  output logic               act_candidate
+  output logic               act_candidate,
+
+  // shared four-activate window
+  input  logic [2:0]         other_faw_count,
+  input  logic               other_candidate,
+  input  logic               holds_priority,
+  output logic               activate_wanted,
+  output logic               command_issue,
+  output logic               activate_picked
 );
 
   // Intake to lookup
@@ -230,6 +238,7 @@
     .queue_count           (queue_count),
     .queue_empty           (queue_empty),
     .act_candidate         (act_candidate),
+    .activate_wanted       (activate_wanted),
     .entry_access_ready    (entry_access_ready),
     .entry_other_ready     (entry_other_ready),
     .entry_activate_ready  (entry_activate_ready),
@@ -321,6 +330,9 @@
     .bank_activate_ready   (bank_activate_ready),
     .bank_precharge_ready  (bank_precharge_ready),
     .faw_count             (faw_count),
+    .other_faw_count       (other_faw_count),
+    .other_candidate       (other_candidate),
+    .holds_priority        (holds_priority),
     .refresh_hold          (refresh_hold),
     .refresh_ready         (refresh_ready),
     .all_precharged        (all_precharged)
@@ -342,6 +354,10 @@
     .cpl_bursts     (cpl_bursts)
   );
 
+  // This cycle's issue and ACT, for the priority of the shared window
+  assign command_issue   = issue;
+  assign activate_picked = |activate_bank_select;
+
   // Channel idle for STATUS
   // The command and completion registers count as busy, so that a request
   // whose last command has left the queue keeps the channel busy until its
