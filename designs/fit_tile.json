{
  "top": "fit_tile",
  "files": [
    "rtl/spb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/hit_window.sv",
    "rtl/candidate_former.sv",
    "rtl/fit_lane.sv",
    "rtl/segment_queue.sv",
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
    "top": "spb_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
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
      "rtl/spb_top.sv",
      "sim/fakeram7_256x32.sv",
      "model/spb_model_pkg.sv",
      "tb/spb_bench_pkg.sv",
      "tb/spb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_tile0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=stall",
      "+test=burst",
      "+test=review",
      "+test=commit",
      "+test=orbit",
      "+test=rpc",
      "+test=axi",
      "+test=random"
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
