{
  "top": "sqa",
  "files": [
    "build/eco1/src/rtl/sqa.sv",
    "build/eco1/src/rtl/sqa_acs.sv",
    "build/eco1/src/rtl/sqa_apb.sv",
    "build/eco1/src/rtl/sqa_bmu.sv",
    "build/eco1/src/rtl/sqa_capture.sv",
    "build/eco1/src/rtl/sqa_edge.sv",
    "build/eco1/src/rtl/sqa_equalizer.sv",
    "build/eco1/src/rtl/sqa_error_count.sv",
    "build/eco1/src/rtl/sqa_errors.sv",
    "build/eco1/src/rtl/sqa_histogram.sv",
    "build/eco1/src/rtl/sqa_levels.sv",
    "build/eco1/src/rtl/sqa_regs.sv",
    "build/eco1/src/rtl/sqa_results.sv",
    "build/eco1/src/rtl/sqa_reversal.sv",
    "build/eco1/src/rtl/sqa_sync_search.sv",
    "build/eco1/src/rtl/sqa_tentative.sv",
    "build/eco1/src/rtl/sqa_traceback.sv",
    "build/eco1/src/rtl/ihp/sqa_clock_gate.sv",
    "build/eco1/src/rtl/ihp/sqa_reset_sync.sv",
    "build/eco1/src/rtl/ihp/sqa_sram_sp_256x32.sv",
    "build/eco1/src/rtl/ihp/sqa_sram_sp_512x16.sv",
    "build/eco1/src/rtl/ihp/sqa_sram_tp_512x32.sv",
    "build/eco1/src/rtl/ihp/sqa_sync.sv"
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
      "build/eco1/src/tb/sqa_tb_pkg.sv",
      "build/eco1/src/tb/sqa_tb.sv",
      "build/eco1/src/tb/sqa_tb_apb.sv",
      "build/eco1/src/tb/sqa_tb_capture.sv",
      "build/eco1/src/tb/sqa_tb_ecc.sv",
      "build/eco1/src/tb/sqa_tb_results.sv",
      "build/eco1/src/tb/sqa_tb_samples.sv",
      "build/eco1/src/tb/sqa_tb_hist_clear.sv",
      "build/eco1/src/tb/sqa_tb_reset_width.sv",
      "build/eco1/src/tb/sqa_tb_reset_sweep.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
    "timescale": "1ns/1ps",
    "defines": {
      "SQA_CASES": "\"build/eco1/src/tests/cases\""
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/sqa_model.py",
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
