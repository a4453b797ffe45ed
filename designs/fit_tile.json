{
  "top": "fit_tile",
  "files": [
    "rtl/spb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/hit_window.sv",
    "rtl/candidate_former.sv",
    "rtl/fit_lane.sv",
    "rtl/segment_queue.sv",
    "rtl/crossing_table.sv",
    "rtl/tile_config.sv",
    "rtl/fit_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fit_tile_tb",
    "files": [
      "model/spb_model_pkg.sv",
      "tests/fit_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=fitted",
      "+test=table",
      "+test=dense",
      "+test=steps",
      "+test=takes",
      "+test=rows",
      "+test=banks",
      "+test=lanes",
      "+test=window",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spb_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fit_tile/settings.tcl",
    "sdc": [
      "constraints/fit_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypotheses_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
