{
  "top": "ellsworth_cfa_x4",
  "files": [
    "rtl/cfa_clock_gate.sv",
    "rtl/cfa_sync.sv",
    "rtl/cfa_reset_sync.sv",
    "rtl/cfa_seed_rom.sv",
    "rtl/cfa_lane.sv",
    "rtl/cfa_hist_ram.sv",
    "rtl/cfa_divider.sv",
    "rtl/cfa_scanner.sv",
    "rtl/cfa_stats.sv",
    "rtl/cfa_analysis.sv",
    "rtl/cfa_table.sv",
    "rtl/cfa_config_sync.sv",
    "rtl/cfa_regs.sv",
    "rtl/x4/ellsworth_cfa_x4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.501,
      "target_ns": 7.501
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ellsworth_cfa_x4_tb",
    "files": [
      "model/cfa_model_pkg.sv",
      "tb/x4/ellsworth_cfa_x4_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=frames",
      "+test=columns",
      "+test=saturation",
      "+test=registers",
      "+test=commit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ellsworth_cfa_x4.mk",
    "sdc": [
      "constraints/ellsworth_cfa.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
