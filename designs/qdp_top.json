{
  "top": "qdp_top",
  "files": [
    "rtl/lib/qdp_clock_gate.sv",
    "rtl/lib/qdp_sync2.sv",
    "rtl/lib/qdp_reset_sync.sv",
    "rtl/lib/sram_128x64.sv",
    "rtl/lib/sram_64x64.sv",
    "rtl/part/fp32_sub.sv",
    "rtl/part/deriv_unit.sv",
    "rtl/part/layer_convert.sv",
    "rtl/part/part_ingress.sv",
    "rtl/part/part_sequencer.sv",
    "rtl/part/lane_xbar.sv",
    "rtl/part/bank_scheduler.sv",
    "rtl/part/staging_buffer.sv",
    "rtl/part/link_tx.sv",
    "rtl/part/qdp_part.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/cfg_fanout.sv",
    "rtl/top/link_rx.sv",
    "rtl/top/issue_order.sv",
    "rtl/top/egress_buffer.sv",
    "rtl/top/port_tx.sv",
    "rtl/top/qdp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qdp_top_tb",
    "files": [
      "tb/qdp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fine",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset_phases",
      "+test=core_reset_phases +core_reset_ns=25",
      "+test=reset_mid_warp",
      "+test=resets",
      "+test=fp_corners"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qdpmodel/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "qdp_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qdp_top/config.mk",
    "sdc": [
      "flow/sdc/qdp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coarse_sample_cycles",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
