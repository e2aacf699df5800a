{
  "top": "sqa",
  "files": [
    "rtl/sqa.sv",
    "rtl/sqa_acs.sv",
    "rtl/sqa_apb.sv",
    "rtl/sqa_bmu.sv",
    "rtl/sqa_capture.sv",
    "rtl/sqa_edge.sv",
    "rtl/sqa_equalizer.sv",
    "rtl/sqa_error_count.sv",
    "rtl/sqa_errors.sv",
    "rtl/sqa_histogram.sv",
    "rtl/sqa_levels.sv",
    "rtl/sqa_regs.sv",
    "rtl/sqa_results.sv",
    "rtl/sqa_reversal.sv",
    "rtl/sqa_sync_search.sv",
    "rtl/sqa_tentative.sv",
    "rtl/sqa_traceback.sv",
    "rtl/ihp/sqa_clock_gate.sv",
    "rtl/ihp/sqa_reset_sync.sv",
    "rtl/ihp/sqa_sram_sp_256x32.sv",
    "rtl/ihp/sqa_sram_sp_512x16.sv",
    "rtl/ihp/sqa_sram_tp_512x32.sv",
    "rtl/ihp/sqa_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "sqa_tb",
    "files": [
      "tb/sqa_tb_pkg.sv",
      "tb/sqa_tb.sv",
      "tb/sqa_tb_apb.sv",
      "tb/sqa_tb_capture.sv",
      "tb/sqa_tb_ecc.sv",
      "tb/sqa_tb_results.sv",
      "tb/sqa_tb_samples.sv",
      "tb/sqa_tb_hist_clear.sv",
      "tb/sqa_tb_reset_width.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=ecc_early",
      "+test=ecc_late",
      "+test=edges",
      "+test=dump",
      "+test=hist_repeat",
      "+test=gaps",
      "+test=registers",
      "+test=converge",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sqa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
