{
  "top": "hinterland_lwr",
  "files": [
    "rtl/lwr_pkg.sv",
    "rtl/hinterland_lwr.sv",
    "rtl/lwr_accumulator.sv",
    "rtl/lwr_capture.sv",
    "rtl/lwr_clk_buf.sv",
    "rtl/lwr_clk_gate.sv",
    "rtl/lwr_clk_mux.sv",
    "rtl/lwr_clocks.sv",
    "rtl/lwr_correlator.sv",
    "rtl/lwr_deconvolver.sv",
    "rtl/lwr_regs.sv",
    "rtl/lwr_report.sv",
    "rtl/lwr_reset_sync.sv",
    "rtl/lwr_resets.sv",
    "rtl/lwr_sequence.sv",
    "rtl/lwr_sram_1p_1024x32.sv",
    "rtl/lwr_sram_1p_1024x64.sv",
    "rtl/lwr_sram_2p_1024x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 5,
      "target_ns": 5
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hinterland_lwr_tb",
    "files": [
      "tb/hinterland_lwr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drops",
      "+test=registers",
      "+test=reset_core +seed=1",
      "+test=reset_cfg +seed=2",
      "+test=reset_both +seed=3",
      "+test=phases",
      "+test=far",
      "+test=single",
      "+test=stop_start",
      "+test=abort_last",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lwr_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hinterland_lwr_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
