{
  "top": "tnr",
  "files": [
    "rtl/tnr_pkg.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_div_pipe.sv",
    "rtl/tnr_lane_csa.sv",
    "rtl/tnr_lane_fifo.sv",
    "rtl/tnr_mesh_mul.sv",
    "rtl/tnr_sram_256x128.sv",
    "rtl/tnr_sram_256x64.sv",
    "rtl/tnr_sync.sv",
    "rtl/tnr_walk_box.sv",
    "rtl/tnr_walk_coeff.sv",
    "rtl/tnr_walk_fetch.sv",
    "rtl/tnr_walk_fifo.sv",
    "rtl/tnr_walk_lookup.sv",
    "rtl/tnr_walk_parts.sv",
    "rtl/tnr_walk_ready.sv",
    "rtl/tnr_walk_slowest.sv",
    "rtl/tnr_xbar_fill.sv",
    "rtl/tnr_xbar_queue.sv",
    "rtl/tnr_cache_ctrl.sv",
    "rtl/tnr_cfg_snap.sv",
    "rtl/tnr_clock_ctrl.sv",
    "rtl/tnr_feat_accum.sv",
    "rtl/tnr_feat_in.sv",
    "rtl/tnr_homography.sv",
    "rtl/tnr_mesh_solver.sv",
    "rtl/tnr_pix_in.sv",
    "rtl/tnr_pix_out.sv",
    "rtl/tnr_ring_node.sv",
    "rtl/tnr_tap_xbar.sv",
    "rtl/tnr_warp_lane.sv",
    "rtl/tnr_warp_map.sv",
    "rtl/tnr_xform_buf.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tnr_tb",
    "files": [
      "tb/tnr_model_pkg.sv",
      "tb/tnr_tb_pkg.sv",
      "tb/tnr_tb_stream_source.sv",
      "tb/tnr_tb_stream_sink.sv",
      "tb/tnr_tb_axi_memory.sv",
      "tb/tnr_tb_ring_master.sv",
      "tb/tnr_tb_scoreboard.sv",
      "tb/tnr_tb_port_checker.sv",
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=misses",
      "+test=resets",
      "+test=ring",
      "+test=wide",
      "+test=b2b",
      "+test=extreme",
      "+test=altbase",
      "+test=dense",
      "+test=handover"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tnr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}