{
  "top": "ecc_quadrant",
  "files": [
    "build/eco1/src/rtl/ecc_pkg.sv",
    "build/eco1/src/rtl/ecc_encoder.sv",
    "build/eco1/src/rtl/ecc_syndrome.sv",
    "build/eco1/src/rtl/ecc_locator.sv",
    "build/eco1/src/rtl/ecc_corrector.sv",
    "build/eco1/src/rtl/ecc_cmd_front.sv",
    "build/eco1/src/rtl/ecc_merge_buffer.sv",
    "build/eco1/src/rtl/ecc_read_tracker.sv",
    "build/eco1/src/rtl/ecc_return_buffer.sv",
    "build/eco1/src/rtl/ecc_issue.sv",
    "build/eco1/src/rtl/ecc_tile.sv",
    "build/eco1/src/rtl/ecc_sync.sv",
    "build/eco1/src/rtl/ecc_clock_mux.sv",
    "build/eco1/src/rtl/ecc_lockup.sv",
    "build/eco1/src/rtl/ecc_reset.sv",
    "build/eco1/src/rtl/ecc_phy_regs.sv",
    "build/eco1/src/rtl/ecc_csr.sv",
    "build/eco1/src/rtl/ecc_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ecc_quadrant_tb",
    "files": [
      "build/eco1/src/tb/ecc_bench_pkg.sv",
      "build/eco1/src/tb/ecc_quadrant_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=code",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=config",
      "+test=stalls",
      "+test=reset",
      "+test=masked",
      "+test=counterexamples",
      "+test=workload",
      "+test=scan_clock",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/ecc_code.py",
  "macros": [
    "ecc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ecc_quadrant/config.mk",
    "sdc": [
      "constraints/ecc_quadrant_func.sdc"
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
