{
  "top": "fogbow_iqc",
  "files": [
    "rtl/fogbow_pkg.sv",
    "rtl/fogbow_clock_gate.sv",
    "rtl/fogbow_reset_sync.sv",
    "rtl/fogbow_sram_256x128.sv",
    "rtl/fogbow_sram_256x64.sv",
    "rtl/fogbow_sram_128x64.sv",
    "rtl/fogbow_ahb_slave.sv",
    "rtl/fogbow_regs.sv",
    "rtl/fogbow_capture.sv",
    "rtl/fogbow_corr_lane.sv",
    "rtl/fogbow_correlator.sv",
    "rtl/fogbow_accumulator.sv",
    "rtl/fogbow_regfile.sv",
    "rtl/fogbow_msub_lane.sv",
    "rtl/fogbow_rsqrt.sv",
    "rtl/fogbow_solver_load.sv",
    "rtl/fogbow_solver.sv",
    "rtl/fogbow_tap_output.sv",
    "rtl/fogbow_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "fogbow_tb",
    "files": [
      "tb/fogbow_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sequence",
      "+test=midreset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=bus",
      "+test=handshake",
      "+test=spacing",
      "+test=extreme",
      "+test=extreme_load",
      "+test=extreme_load +cases=tests/cases/load_ties",
      "+test=saturate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fogbow_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
