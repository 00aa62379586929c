diff -ruN a/rtl/bank_state.sv b/rtl/bank_state.sv
--- a/rtl/bank_state.sv
+++ b/rtl/bank_state.sv
@@ -32,6 +32,12 @@
   output logic [1:0][15:0]    bank_precharge_ready,
   output logic [2:0]          faw_count,
 
+  // shared four-activate window
+  input  logic [2:0]          other_faw_count,
+  input  logic                other_candidate,
+  input  logic                holds_priority,
+  output logic                activate_wanted,
+
   // refresh
   input  logic                refresh_hold,
   output logic [15:0]         refresh_ready,
@@ -182,11 +188,37 @@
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
+  // A request to a closed bank, for the priority flop
+  assign activate_wanted = ~refresh_hold & |(bank_closed & bank_miss);
+
   for (genvar issued = 0; issued < 2; issued++) begin : next
 
     // Command decode
@@ -283,8 +315,7 @@
       assign slot_clear[slot] = slot_load[slot] ? t_faw_one : slot_ending[slot];
     end
 
-    assign window_open            = |slot_clear;
-    assign faw_count_next[issued] = 3'(!slot_clear[0]) + 3'(!slot_clear[1]) + 3'(!slot_clear[2]) + 3'(!slot_clear[3]);
+    assign window_open            = params.mode ? (activate_any ? shared_open_activated : shared_open) : |slot_clear;
 
     // Permissions for the next cycle
     for (genvar bank = 0; bank < 16; bank++) begin : ready
@@ -314,7 +345,6 @@
       read_write_timer     <= TIMER_START;
       write_read_timer     <= TIMER_START;
       window_slot          <= {4{TIMER_START}};
-      faw_count            <= 3'd4;
       bank_closed          <= 16'd0;
       bank_open            <= 16'd0;
       refresh_ready        <= 16'd0;
@@ -329,7 +359,6 @@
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
@@ -259,11 +259,12 @@
   logic [1:0][9:0]  command_id;
   logic [1:0]       refresh_ack;
 
-  // The ECO revision reads these from both channels; the base leaves them open
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Shared four-activate window
   logic [1:0][2:0]  faw_count;
   logic [1:0]       act_candidate;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic [1:0]       activate_wanted;
+  logic             priority_channel;
+  logic             priority_channel_next;
 
   sched_channel #(
     .QUEUE_DEPTH (QUEUE_DEPTH)
@@ -322,7 +323,11 @@
     .init_done       (init_done[0]),
     .idle            (core_idle[0]),
     .faw_count       (faw_count[0]),
-    .act_candidate   (act_candidate[0])
+    .act_candidate   (act_candidate[0]),
+    .other_faw_count (faw_count[1]),
+    .other_candidate (act_candidate[1]),
+    .holds_priority  (~priority_channel_next),
+    .activate_wanted (activate_wanted[0])
   );
 
   sched_channel #(
@@ -382,9 +387,34 @@
     .init_done       (init_done[1]),
     .idle            (core_idle[1]),
     .faw_count       (faw_count[1]),
-    .act_candidate   (act_candidate[1])
+    .act_candidate   (act_candidate[1]),
+    .other_faw_count (faw_count[0]),
+    .other_candidate (act_candidate[0]),
+    .holds_priority  (priority_channel_next),
+    .activate_wanted (activate_wanted[1])
   );
 
+  // Priority for the last place in the shared window
+  // Both channels read the next value, because their ready flags are computed
+  // for the next cycle. It comes from flops alone, so it adds no path between
+  // the two picks.
+  logic [1:0] activate_shown;
+  logic       priority_pass;
+
+  assign activate_shown[0] = command_valid[0] & (command_type[0] == kauri_pkg::CMD_ACT);
+  assign activate_shown[1] = command_valid[1] & (command_type[1] == kauri_pkg::CMD_ACT);
+
+  assign priority_pass         = params.mode & activate_wanted[~priority_channel] & (activate_shown[priority_channel] | ~activate_wanted[priority_channel]);
+  assign priority_channel_next = priority_channel ^ priority_pass;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      priority_channel <= 1'b0;
+    end else begin
+      priority_channel <= priority_channel_next;
+    end
+  end
+
   // Core domain outputs
   // Every output is forced to zero by the synchronizer output, which falls
   // together with rst_n, so no transfer is offered or accepted in the cycles
diff -ruN a/rtl/request_queue.sv b/rtl/request_queue.sv
--- a/rtl/request_queue.sv
+++ b/rtl/request_queue.sv
@@ -297,9 +297,10 @@
       assign entry_other_next[issued][entry]    = ready & ~row_hit & (activate_bank | precharge_bank);
     end
 
-    // A bank is closed only by the precharge of a request that stays until its activate, so a
-    // closed bank that may activate always holds a candidate.
-    assign act_candidate_next[issued] = |bank_activate_ready[issued];
+    // The other channel counts this flag as an ACT, so it must be high in every cycle with one. It
+    // therefore takes every valid entry of the bank, row hits of a bank that this cycle's
+    // precharge closes included, because with t_rp of 1 they may activate in the next cycle.
+    assign act_candidate_next[issued] = ~refresh_hold & |(bank_activate_ready[issued] & (bank_hit_next[issued] | bank_miss_next[issued]));
     assign entry_count_next[issued]   = entry_count + COUNT_WIDTH'(insert_valid) - COUNT_WIDTH'(release_now);
     assign queue_empty_next[issued]   = (entry_count_next[issued] == '0);
 
diff -ruN a/rtl/sched_channel.sv b/rtl/sched_channel.sv
--- a/rtl/sched_channel.sv
+++ b/rtl/sched_channel.sv
@@ -75,7 +75,13 @@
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
+  output logic               activate_wanted
 );
 
   // Intake to lookup
@@ -319,6 +325,10 @@
     .bank_activate_ready   (bank_activate_ready),
     .bank_precharge_ready  (bank_precharge_ready),
     .faw_count             (faw_count),
+    .other_faw_count       (other_faw_count),
+    .other_candidate       (other_candidate),
+    .holds_priority        (holds_priority),
+    .activate_wanted       (activate_wanted),
     .refresh_hold          (refresh_hold),
     .refresh_ready         (refresh_ready),
     .all_precharged        (all_precharged)
