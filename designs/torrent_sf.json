{
  "top": "torrent_sf",
  "files": [
    "rtl/common/tsf_pkg.sv",
    "rtl/common/tsf_clock_gate.sv",
    "rtl/common/tsf_sync.sv",
    "rtl/common/tsf_sram_tag.sv",
    "rtl/common/tsf_sram_age.sv",
    "rtl/common/tsf_sram_tracker.sv",
    "rtl/common/tsf_sram_dbuf.sv",
    "rtl/bank/tsf_bank_ingress.sv",
    "rtl/bank/tsf_bank_clear.sv",
    "rtl/bank/tsf_park_queue.sv",
    "rtl/bank/tsf_tag_pipeline.sv",
    "rtl/bank/tsf_victim_pool.sv",
    "rtl/bank/tsf_victim_scanner.sv",
    "rtl/bank/tsf_waiting_grants.sv",
    "rtl/bank/tsf_bank.sv",
    "rtl/top/tsf_reset_control.sv",
    "rtl/top/tsf_lookup_ingress.sv",
    "rtl/top/tsf_order_window.sv",
    "rtl/top/tsf_probe_scheduler.sv",
    "rtl/top/tsf_recall_tracker.sv",
    "rtl/top/tsf_mesh_link.sv",
    "rtl/top/tsf_dirty_buffer.sv",
    "rtl/top/tsf_writeback.sv",
    "rtl/top/tsf_event_counters.sv",
    "rtl/top/tsf_config_cdc.sv",
    "rtl/top/tsf_ahb_slave.sv",
    "rtl/top/torrent_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsf_tb",
    "files": [
      "tb/tsf_tb_util.sv",
      "tb/tsf_ref_model.sv",
      "tb/tsf_caches.sv",
      "tb/tsf_scoreboard.sv",
      "tb/tsf_mesh.sv",
      "tb/tsf_hn_driver.sv",
      "tb/tsf_ahb_master.sv",
      "tb/tsf_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=interleave",
      "+test=same_set",
      "+test=pool_races",
      "+test=recall_races",
      "+test=dirty_stall",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb_limits",
      "+test=hot_sets",
      "+test=ack_window",
      "+test=parity"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "tsf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/torrent_sf.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
