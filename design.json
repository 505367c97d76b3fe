{
  "top": "sru",
  "files": [
    "rtl/sru_pkg.sv",
    "rtl/sru_clock_gate.sv",
    "rtl/sru_sync.sv",
    "rtl/sru_reset_sync.sv",
    "rtl/sru_resets.sv",
    "rtl/sru_ram_64x64.sv",
    "rtl/sru_ram_128x64.sv",
    "rtl/sru_fp32_add.sv",
    "rtl/sru_pack.sv",
    "rtl/sru_transpose.sv",
    "rtl/sru_hazard.sv",
    "rtl/sru_ingress_queue.sv",
    "rtl/sru_ingress.sv",
    "rtl/sru_xbar_l2b.sv",
    "rtl/sru_add_lane.sv",
    "rtl/sru_bank.sv",
    "rtl/sru_xbar_b2l.sv",
    "rtl/sru_drain.sv",
    "rtl/sru_ahb_regs.sv",
    "rtl/sru_cdc.sv",
    "rtl/sru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sru_tb",
    "files": [
      "tb/sru_tb_pkg.sv",
      "tb/sru_tb_ahb_checker.sv",
      "tb/sru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard_gaps",
      "+test=interleave",
      "+test=beat_errors",
      "+test=abandon_abort",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=ahb_regs",
      "+test=drain_switch",
      "+test=back_to_back",
      "+test=overlap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sru_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
