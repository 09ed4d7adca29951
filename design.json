{
  "top": "skylark_iqc",
  "files": [
    "rtl/iqc_sync.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sram_512x32.sv",
    "rtl/iqc_sram_512x64.sv",
    "rtl/iqc_butterfly.sv",
    "rtl/iqc_cadd.sv",
    "rtl/iqc_capture.sv",
    "rtl/iqc_cluster.sv",
    "rtl/iqc_cluster_accumulate.sv",
    "rtl/iqc_cluster_extract.sv",
    "rtl/iqc_cluster_solve.sv",
    "rtl/iqc_cmac.sv",
    "rtl/iqc_fft.sv",
    "rtl/iqc_recip.sv",
    "rtl/iqc_regbank.sv",
    "rtl/iqc_regfile.sv",
    "rtl/iqc_regport.sv",
    "rtl/iqc_sequencer.sv",
    "rtl/iqc_taps.sv",
    "rtl/iqc_twiddle.sv",
    "rtl/skylark_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "skylark_iqc_tb",
    "files": [
      "tb/skylark_iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=calib",
      "+test=delays",
      "+test=count",
      "+test=saturate",
      "+test=solve_range",
      "+test=singular",
      "+test=registers",
      "+test=cfg_reset",
      "+test=core_reset",
      "+test=gaps",
      "+test=done_busy"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/skylark_iqc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fold_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
