{
  "top": "kauri_sched",
  "files": [
    "rtl/kauri_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/port_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_32x46.sv",
    "rtl/regfile_64x64.sv",
    "rtl/request_intake.sv",
    "rtl/metadata_lookup.sv",
    "rtl/miss_buffer.sv",
    "rtl/request_queue.sv",
    "rtl/bank_state.sv",
    "rtl/command_select.sv",
    "rtl/completion_merge.sv",
    "rtl/sched_channel.sv",
    "rtl/apb_registers.sv",
    "rtl/parameter_sync.sv",
    "rtl/kauri_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kauri_sched_tb",
    "files": [
      "tb/kauri_tb_pkg.sv",
      "tb/apb_driver.sv",
      "tb/dram_timing_monitor.sv",
      "tb/l2_request_driver.sv",
      "tb/metadata_memory_agent.sv",
      "tb/port_rule_checker.sv",
      "tb/request_scoreboard.sv",
      "tb/phy_refresh_agent.sv",
      "tb/kauri_sched_tb.sv",
      "model/kauri_sched_model.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency,write_rate",
      "+test=timing_small",
      "+test=timing_large",
      "+test=write_merge",
      "+test=set_interlock,replay_order",
      "+test=row_hit_race",
      "+test=blocked",
      "+test=fill_order",
      "+test=resets,reset_keeps_writes,reset_edges,reset_pulse",
      "+test=age_limit,overdue",
      "+test=refresh"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kauri_sched_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/kauri_sched_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
