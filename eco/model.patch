diff -ruN a/model/kauri_sched_model.sv b/model/kauri_sched_model.sv
--- a/model/kauri_sched_model.sv
+++ b/model/kauri_sched_model.sv
@@ -259,6 +259,10 @@
   int              overdue_entry   [2];
   logic [1:0]      refresh_history [2];
   logic            refresh_ack     [2];
+  logic [2:0]      window_share    [2];
+  logic            priority_channel;
+  logic            priority_holder;
+  logic            shared_window;
 
   // Next state
 
@@ -289,6 +293,8 @@
   logic            overdue_next       [2];
   int              overdue_entry_next [2];
   logic            refresh_ack_next   [2];
+  logic [2:0]      window_share_next  [2];
+  logic            priority_channel_next;
 
   // Metadata macros, written after all reads of the cycle
   logic [15:0]     tag_macro  [2][256][4];
@@ -302,6 +308,8 @@
   int              pick_index      [2];
   logic [1:0]      pick_kind       [2];
   logic [15:0]     bank_waiting    [2];
+  logic            window_open     [2];
+  logic            activate_wanted [2];
   logic            forced_write    [2];
   logic            combine_written [2];
 
@@ -406,13 +414,73 @@
     return install.valid && install.channel == 1'(channel) && install.line[7:0] == set;
   endfunction
 
+  // Four-activate window
+  // With the mode bit of the last cycle set, a channel counts its own busy slots, and the other
+  // channel's busy slots and may-activate flag of the last cycle (window_share). The flag is an
+  // ACT candidate of this cycle's pick, worked out here for the next cycle's share from the state
+  // as this cycle began. The last place goes to the channel that the priority flop named in the
+  // last cycle (priority_holder).
+
+  task automatic judge_window();
+    int   own_busy [2];
+
+    for (int c = 0; c < 2; c++) begin
+      own_busy[c] = 0;
+      for (int s = 0; s < 4; s++)
+        own_busy[c] += int'(timers[c].faw[s] != 6'd0);
+    end
+
+    for (int c = 0; c < 2; c++) begin
+      int   combined;
+      logic may_activate;
+
+      combined = own_busy[c] + int'(window_share[1 - c]);
+      if (shared_window)
+        window_open[c] = combined < 3 || (combined == 3 && priority_holder == 1'(c));
+      else
+        window_open[c] = own_busy[c] < 4;
+
+      may_activate       = 1'b0;
+      activate_wanted[c] = 1'b0;
+      for (int i = 0; i < QUEUE_DEPTH; i++) begin
+        bank_t bank;
+        if (!queue[c][i].valid || queue[c][i].row_hit)
+          continue;
+        activate_wanted[c] = 1'b1;
+        if (queue[c][i].predecessor_valid || (overdue[c] && i != overdue_entry[c]))
+          continue;
+        bank = banks[c][queue[c][i].bank];
+        if (bank.state == BANK_CLOSED
+            && bank.activate == 6'd0
+            && timers[c].rrd_long[queue[c][i].bank[3:2]] == 6'd0
+            && timers[c].rrd_short == 6'd0
+            && window_open[c])
+          may_activate = 1'b1;
+      end
+      may_activate       = may_activate && !refresh_history[c][1];
+      activate_wanted[c] = activate_wanted[c] && !refresh_history[c][0];
+
+      window_share_next[c] = 3'(own_busy[c]) + 3'(may_activate);
+    end
+  endtask
+
+  // Priority passes while the other channel holds a row miss and the holder issues an ACT in this
+  // cycle or holds no row miss
+  task automatic pass_priority();
+    logic holder;
+    holder = priority_channel;
+    priority_channel_next = priority_channel;
+    if (params.mode && activate_wanted[!holder]
+        && ((command_next[holder].valid && command_next[holder].kind == CMD_ACT) || !activate_wanted[holder]))
+      priority_channel_next = !holder;
+  endtask
+
   // Pick
 
   task automatic pick_command(int channel);
     logic [15:0] row_hit_in_bank;
     logic [15:0] row_miss_in_bank;
     logic [15:0] starving;
-    logic        faw_free;
     logic        column_found;
     logic        other_found;
     int          column_index;
@@ -454,11 +522,6 @@
       return;
     end
 
-    faw_free = 1'b0;
-    for (int s = 0; s < 4; s++)
-      if (timers[channel].faw[s] == 6'd0)
-        faw_free = 1'b1;
-
     column_found = 1'b0;
     other_found  = 1'b0;
     column_index = 0;
@@ -489,7 +552,7 @@
         if (bank.activate == 6'd0
             && timers[channel].rrd_long[group] == 6'd0
             && timers[channel].rrd_short == 6'd0
-            && faw_free) begin
+            && window_open[channel]) begin
           if (!other_found || entry.age < queue[channel][other_index].age) begin
             other_found = 1'b1;
             other_index = i;
@@ -1040,6 +1103,7 @@
       overdue_entry[c]  <= 0;
       refresh_history[c] <= '0;
       refresh_ack[c]    <= 1'b0;
+      window_share[c]   <= 3'd4;
       timers[c]         <= '{ccd_short: TIMER_MAX, rrd_short: TIMER_MAX, read_to_write: TIMER_MAX,
                              write_to_read: TIMER_MAX, ccd_long: {4{TIMER_MAX}}, rrd_long: {4{TIMER_MAX}},
                              faw: {4{TIMER_MAX}}};
@@ -1054,6 +1118,9 @@
     for (int i = 0; i < MISS_ENTRIES; i++)
       miss[i] <= '0;
     install <= '0;
+    priority_channel <= 1'b0;
+    priority_holder  <= 1'b0;
+    shared_window    <= 1'b0;
     cycle   <= '0;
 
     if (cold_reset) begin
@@ -1115,6 +1182,8 @@
         end
       end
 
+      judge_window();
+
       // Pick, issue and completions
       for (int c = 0; c < 2; c++) begin
         pick_command(c);
@@ -1122,6 +1191,7 @@
         complete_requests(c);
         acknowledge_refresh(c);
       end
+      pass_priority();
 
       // Metadata pipeline, M3 first so that M1 sees the forced write slot
       claimed = '0;
@@ -1178,6 +1248,10 @@
       overdue       <= overdue_next;
       overdue_entry <= overdue_entry_next;
       refresh_ack   <= refresh_ack_next;
+      window_share  <= window_share_next;
+      priority_channel <= priority_channel_next;
+      priority_holder  <= priority_channel;
+      shared_window <= params.mode;
       for (int c = 0; c < 2; c++)
         refresh_history[c] <= {refresh_history[c][0], refresh_request[c]};
       cycle         <= cycle + 63'd1;
