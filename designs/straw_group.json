{
  "top": "straw_group",
  "files": [
    "rtl/jodhpur_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/group/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_bx",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bx_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "straw_group_tb",
    "files": [
      "tb/straw_group_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=masks",
      "+test=core_reset",
      "+test=bx_reset",
      "+test=both_resets",
      "+test=dense_edges",
      "+test=operating"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jodhpur_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/straw_group/config.mk",
    "sdc": [
      "flow/straw_group/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
