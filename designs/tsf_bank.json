{
  "top": "tsf_bank",
  "files": [
    "rtl/common/tsf_pkg.sv",
    "rtl/common/tsf_clock_gate.sv",
    "rtl/common/tsf_sram_tag.sv",
    "rtl/common/tsf_sram_age.sv",
    "rtl/bank/tsf_bank_clear.sv",
    "rtl/bank/tsf_bank_ingress.sv",
    "rtl/bank/tsf_park_queue.sv",
    "rtl/bank/tsf_tag_pipeline.sv",
    "rtl/bank/tsf_victim_pool.sv",
    "rtl/bank/tsf_victim_scanner.sv",
    "rtl/bank/tsf_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tsf_tb",
    "files": [
      "tb/tsf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/settings.tcl",
    "sdc": [
      "constraints/tsf_bank.sdc"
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
