{
  "top": "furlong_tile",
  "files": [
    "rtl/furlong_pkg.sv",
    "rtl/furlong_clock_gate.sv",
    "rtl/furlong_hypothesis_engine.sv",
    "rtl/furlong_inlier_counter.sv",
    "rtl/furlong_matrix_pivot.sv",
    "rtl/furlong_matrix_store.sv",
    "rtl/furlong_popcount.sv",
    "rtl/furlong_query_lane.sv",
    "rtl/furlong_reciprocal.sv",
    "rtl/furlong_solver_multiplier.sv",
    "rtl/furlong_solver_normalize.sv",
    "rtl/furlong_solver_update.sv",
    "rtl/furlong_tile.sv"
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
    "top": "furlong_tb",
    "files": [
      "rtl/furlong.sv",
      "rtl/furlong_correspondence_builder.sv",
      "rtl/furlong_frame_loader.sv",
      "rtl/furlong_homography_output.sv",
      "rtl/furlong_pixel_pipe.sv",
      "rtl/furlong_register_bridge.sv",
      "rtl/furlong_registers.sv",
      "rtl/furlong_reset_pipe.sv",
      "rtl/furlong_result_collector.sv",
      "rtl/furlong_sampler.sv",
      "rtl/furlong_sequencer.sv",
      "rtl/furlong_sram_256x128.sv",
      "rtl/furlong_sram_256x256.sv",
      "rtl/furlong_sram_256x64.sv",
      "rtl/furlong_stream_source.sv",
      "rtl/furlong_sync.sv",
      "tb/models/*.v",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=core_reset +seed=1",
      "+test=case +case=solver:winners:tiny",
      "+test=case +case=streams:ratio:groups"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/furlong_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/furlong_tile/config.mk",
    "sdc": [
      "constraints/furlong_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
