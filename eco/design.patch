diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "kauri_sched",
   "files": [
-    "rtl/kauri_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sync_bit.sv",
-    "rtl/reset_sync.sv",
-    "rtl/port_gate.sv",
-    "rtl/sram_256x64.sv",
-    "rtl/sram_256x128.sv",
-    "rtl/regfile_32x46.sv",
-    "rtl/regfile_64x64.sv",
-    "rtl/request_intake.sv",
-    "rtl/metadata_lookup.sv",
-    "rtl/miss_buffer.sv",
-    "rtl/request_queue.sv",
-    "rtl/bank_state.sv",
-    "rtl/command_select.sv",
-    "rtl/completion_merge.sv",
-    "rtl/sched_channel.sv",
-    "rtl/apb_registers.sv",
-    "rtl/parameter_sync.sv",
-    "rtl/kauri_sched.sv"
+    "build/eco/src/rtl/kauri_pkg.sv",
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/sync_bit.sv",
+    "build/eco/src/rtl/reset_sync.sv",
+    "build/eco/src/rtl/port_gate.sv",
+    "build/eco/src/rtl/sram_256x64.sv",
+    "build/eco/src/rtl/sram_256x128.sv",
+    "build/eco/src/rtl/regfile_32x46.sv",
+    "build/eco/src/rtl/regfile_64x64.sv",
+    "build/eco/src/rtl/request_intake.sv",
+    "build/eco/src/rtl/metadata_lookup.sv",
+    "build/eco/src/rtl/miss_buffer.sv",
+    "build/eco/src/rtl/request_queue.sv",
+    "build/eco/src/rtl/bank_state.sv",
+    "build/eco/src/rtl/command_select.sv",
+    "build/eco/src/rtl/completion_merge.sv",
+    "build/eco/src/rtl/sched_channel.sv",
+    "build/eco/src/rtl/apb_registers.sv",
+    "build/eco/src/rtl/parameter_sync.sv",
+    "build/eco/src/rtl/kauri_sched.sv"
   ],
   "inc": [],
   "clocks": [
@@ -50,37 +50,38 @@
   "bench": {
     "top": "kauri_sched_tb",
     "files": [
-      "tb/kauri_tb_pkg.sv",
-      "tb/apb_driver.sv",
-      "tb/dram_timing_monitor.sv",
-      "tb/l2_request_driver.sv",
-      "tb/metadata_memory_agent.sv",
-      "tb/port_rule_checker.sv",
-      "tb/request_scoreboard.sv",
-      "tb/phy_refresh_agent.sv",
-      "tb/kauri_sched_tb.sv",
-      "model/kauri_sched_model.sv"
+      "build/eco/src/tb/kauri_tb_pkg.sv",
+      "build/eco/src/tb/apb_driver.sv",
+      "build/eco/src/tb/dram_timing_monitor.sv",
+      "build/eco/src/tb/activate_window_monitor.sv",
+      "build/eco/src/tb/l2_request_driver.sv",
+      "build/eco/src/tb/metadata_memory_agent.sv",
+      "build/eco/src/tb/port_rule_checker.sv",
+      "build/eco/src/tb/request_scoreboard.sv",
+      "build/eco/src/tb/phy_refresh_agent.sv",
+      "build/eco/src/tb/kauri_sched_tb.sv",
+      "build/eco/src/model/kauri_sched_model.sv"
     ],
     "inc": [],
     "data": [],
-    "seconds": 20,
+    "seconds": 25,
     "plusargs": [
       "+test=workload",
       "+test=latency,write_rate",
       "+test=timing_small",
       "+test=timing_large",
-      "+test=write_merge",
+      "+test=write_merge,fill_order",
       "+test=set_interlock,replay_order",
-      "+test=row_hit_race",
-      "+test=blocked",
-      "+test=fill_order",
+      "+test=blocked,row_hit_race",
       "+test=resets,reset_keeps_writes,reset_edges,reset_pulse",
-      "+test=age_limit,overdue",
-      "+test=refresh"
+      "+test=refresh,age_limit,overdue",
+      "+test=eco_throughput,eco_latency",
+      "+test=eco_window",
+      "+test=eco_mode,eco_resets"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/kauri_sched_model.sv",
+  "model": "build/eco/src/model/kauri_sched_model.sv",
   "macros": [
     "fakeram_256x64",
     "fakeram_256x128",
