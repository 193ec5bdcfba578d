{
  "top": "dfe_lane",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_*.sv",
    "rtl/dfe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_in_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfe_lane_tb",
    "files": [
      "model/dfe_lane_model.sv",
      "tb/lane_slicing_pkg.sv",
      "tb/dfe_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=gaps",
      "+test=registers",
      "+test=thresholds",
      "+test=update",
      "+test=reset",
      "+test=reports",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_lane_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfe_lane_func.sdc"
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
