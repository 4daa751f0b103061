{
  "top": "jodhpur_src",
  "files": [
    "rtl/jodhpur_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/group/*.sv",
    "rtl/top/*.sv"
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
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "jodhpur_src_tb",
    "files": [
      "tb/jodhpur_src_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_sweep_trigger +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_sweep_config +verilator+rand+reset+2 +verilator+seed+5",
      "+test=frame_buffer",
      "+test=counter_reset",
      "+test=burst",
      "+test=config",
      "+test=numbers",
      "+test=crossing_count",
      "+test=age_limit",
      "+test=parity"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jodhpur_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "straw_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jodhpur_src/config.mk",
    "sdc": [
      "flow/jodhpur_src/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
