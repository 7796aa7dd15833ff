{
  "top": "haarlem_dfe",
  "files": [
    "rtl/haarlem_dfe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sample_ingress.sv",
    "rtl/history_bank.sv",
    "rtl/correlator.sv",
    "rtl/peak_picker.sv",
    "rtl/slicer.sv",
    "rtl/ff_fb_filter.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/lane_multiplier.sv",
    "rtl/rls_lane.sv",
    "rtl/rls_gain.sv",
    "rtl/symbol_sequencer.sv",
    "rtl/cdc_handshake.sv",
    "rtl/core_access.sv",
    "rtl/reg_file.sv",
    "rtl/haarlem_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "haarlem_dfe_tb",
    "files": [
      "tb/reg_port_master.sv",
      "tb/port_checker.sv",
      "tb/haarlem_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rotations",
      "+test=fade",
      "+test=fullscale",
      "+test=fourarrivals",
      "+test=arithmetic",
      "+test=channels",
      "+test=modchange",
      "+test=retrain",
      "+test=starve +seed=3",
      "+test=resets +seed=5",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/haarlem_dfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 212
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
