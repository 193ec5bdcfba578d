{
  "top": "dfe_array8",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/lane_*.sv",
    "rtl/dfe_lane.sv",
    "rtl/top_*.sv",
    "rtl/dfe_array.sv",
    "rtl/dfe_array8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_array_tb",
    "files": [
      "model/dfe_lane_model.sv",
      "model/dfe_array_model.sv",
      "tb/dfe_array_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=top_registers",
      "+test=lane_registers",
      "+test=adaptation",
      "+test=frames",
      "+test=sequencer",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=resets",
      "+test=lane_tables",
      "+test=lane_fields",
      "+test=saturation"
    ],
    "defines": [
      "DFE_ARRAY_TB_LANES=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_array_model.sv",
  "macros": [
    "dfe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfe_array_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
