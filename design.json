{
  "top": "brander_sem",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clocked_reset.sv",
    "rtl/history_ram.sv",
    "rtl/cal_ram.sv",
    "rtl/event_ram.sv",
    "rtl/sample_input.sv",
    "rtl/hit_fifo.sv",
    "rtl/shaper_lane.sv",
    "rtl/hit_arbiter.sv",
    "rtl/calibrator.sv",
    "rtl/time_counter.sv",
    "rtl/window_collector.sv",
    "rtl/cluster_builder.sv",
    "rtl/cluster_sorter.sv",
    "rtl/match_matrix.sv",
    "rtl/pair_assigner.sv",
    "rtl/event_buffer.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bridge.sv",
    "rtl/brander_sem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brander_sem_tb",
    "files": [
      "tb/reg_port_checker.sv",
      "tb/event_stream_checker.sv",
      "tb/brander_sem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=range",
      "+test=clusters",
      "+test=clamp",
      "+test=window_max",
      "+test=fifo_drop",
      "+test=warmup_tail",
      "+test=registers",
      "+test=slot_slips",
      "+test=resets",
      "+test=backpressure +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/brander_sem.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brander_sem.sdc"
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
