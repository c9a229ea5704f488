{
  "top": "det_top",
  "files": [
    "rtl/common/det_clock_gate.v",
    "rtl/common/det_sync.v",
    "rtl/common/det_sram_2048x39.v",
    "rtl/common/det_sram_256x64.v",
    "rtl/tile/det_acs.v",
    "rtl/tile/det_acs_compare.v",
    "rtl/tile/det_acs_state.v",
    "rtl/tile/det_branch_metric.v",
    "rtl/tile/det_coefficients.v",
    "rtl/tile/det_prior_store.v",
    "rtl/tile/det_reliability.v",
    "rtl/tile/det_survivor.v",
    "rtl/tile/det_tile.v",
    "rtl/tile/det_tile_feed.v",
    "rtl/top/det_feeder.v",
    "rtl/top/det_gearbox.v",
    "rtl/top/det_input.v",
    "rtl/top/det_llr_collect.v",
    "rtl/top/det_output.v",
    "rtl/top/det_prior_dist.v",
    "rtl/top/det_reorder.v",
    "rtl/top/det_reset.v",
    "rtl/top/det_ring.v",
    "rtl/top/det_ring_station.v",
    "rtl/top/det_sample_buffer.v",
    "rtl/top/det_scheduler.v",
    "rtl/top/det_top.v",
    "rtl/top/det_top_regs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "det_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "det_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "det_top_tb",
    "files": [
      "tb/det_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rerun",
      "+test=sizes",
      "+test=gaps",
      "+test=det_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=extremes",
      "+test=collide",
      "+test=blank_tail",
      "+test=start_budget",
      "+test=ring_pulse"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nemophila_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "det_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/det_top/setup.tcl",
    "sdc": [
      "constraints/det_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
