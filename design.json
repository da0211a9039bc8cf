{
  "top": "coconut_dcu",
  "files": [
    "rtl/dcu_pkg.sv",
    "rtl/coconut_dcu.sv",
    "rtl/dcu_booth_recode.sv",
    "rtl/dcu_clock_gate.sv",
    "rtl/dcu_evaluator.sv",
    "rtl/dcu_issue.sv",
    "rtl/dcu_multiply_add.sv",
    "rtl/dcu_output.sv",
    "rtl/dcu_reg_bank.sv",
    "rtl/dcu_reg_port.sv",
    "rtl/dcu_reset_sync.sv",
    "rtl/dcu_set_loader.sv",
    "rtl/dcu_settling.sv",
    "rtl/dcu_shaping.sv",
    "rtl/dcu_shot_queue.sv",
    "rtl/dcu_sram_1p_256x16.sv",
    "rtl/dcu_sram_1p_256x32.sv",
    "rtl/dcu_sram_1p_256x64.sv",
    "rtl/dcu_sram_2p_256x32.sv",
    "rtl/dcu_subfield.sv",
    "rtl/dcu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "coconut_dcu_tb",
    "files": [
      "tb/dcu_tb_pkg.sv",
      "tb/coconut_dcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=fields +seed=2",
      "+test=fieldrate +seed=3",
      "+test=regs +seed=4",
      "+test=queue +seed=5",
      "+test=reset_clk +seed=6",
      "+test=reset_cfg +seed=7",
      "+test=reset_both +seed=8",
      "+test=extremes +seed=9",
      "+test=vectors",
      "+test=reset_cfg +seed=17 +slow_clk_ns=16",
      "+test=test_mode +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dcu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/coconut_dcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shots_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
