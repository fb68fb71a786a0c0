{
  "top": "unimak_cse",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/rev_tie.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/node_map.sv",
    "rtl/pix_in.sv",
    "rtl/in_curve.sv",
    "rtl/simplex_sort.sv",
    "rtl/vertex_addr.sv",
    "rtl/node_banks.sv",
    "rtl/return_xbar.sv",
    "rtl/ink_lane.sv",
    "rtl/ink_limiter.sv",
    "rtl/out_curve.sv",
    "rtl/ink_out.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_bridge.sv",
    "rtl/cfg_regs.sv",
    "rtl/unimak_cse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "presetn",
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
    "top": "unimak_cse_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/stream_checker.sv",
      "tb/ahb_checker.sv",
      "tb/unimak_cse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=tables",
      "+test=edges",
      "+test=nodes",
      "+test=preset",
      "+test=hreset",
      "+test=resets +seed=3",
      "+test=status",
      "+test=testmode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/unimak_cse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/unimak_cse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
