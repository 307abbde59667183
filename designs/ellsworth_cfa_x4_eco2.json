{
  "top": "ellsworth_cfa_x4",
  "files": [
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_clock_gate.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_sync.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_reset_sync.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_seed_rom.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_lane.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_hist_ram.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_divider.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_scanner.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_stats.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_analysis.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_table.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_config_sync.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/cfa_regs.sv",
    "build/ellsworth_cfa_x4_eco2/src/rtl/x4/ellsworth_cfa_x4.sv"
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
      "build/ellsworth_cfa_x4_eco2/src/model/cfa_model_pkg.sv",
      "build/ellsworth_cfa_x4_eco2/src/tb/x4/ellsworth_cfa_x4_tb.sv"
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
  "model": "build/ellsworth_cfa_x4_eco2/src/model/cfa_model_pkg.sv",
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
