{
  "top": "spb_top",
  "files": [
    "rtl/spb_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/hit_sram.sv",
    "rtl/hit_fifo.sv",
    "rtl/skid_register.sv",
    "rtl/crossing_timer.sv",
    "rtl/dt_feeder.sv",
    "rtl/rpc_feeder.sv",
    "rtl/dt_reader.sv",
    "rtl/rpc_reader.sv",
    "rtl/cluster_history.sv",
    "rtl/matcher_lane.sv",
    "rtl/rpc_matcher.sv",
    "rtl/sp_output.sv",
    "rtl/axi_regs.sv",
    "rtl/config_bus.sv",
    "rtl/status_counters.sv",
    "rtl/tile_counters.sv",
    "rtl/hit_window.sv",
    "rtl/candidate_former.sv",
    "rtl/fit_lane.sv",
    "rtl/segment_queue.sv",
    "rtl/crossing_table.sv",
    "rtl/tile_config.sv",
    "rtl/fit_tile.sv",
    "rtl/spb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spb_tb",
    "files": [
      "sim/fakeram7_256x32.sv",
      "model/spb_model_pkg.sv",
      "tb/spb_bench_pkg.sv",
      "tb/spb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets,first_bc0",
      "+test=stall",
      "+test=burst,fifo_wait",
      "+test=review",
      "+test=commit",
      "+test=orbit",
      "+test=rpc",
      "+test=axi",
      "+test=random",
      "+test=fitted"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spb_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fit_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spb/settings.tcl",
    "sdc": [
      "constraints/spb/func.sdc"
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
