{
  "top": "furlong",
  "files": [
    "rtl/furlong_pkg.sv",
    "rtl/furlong.sv",
    "rtl/furlong_clock_gate.sv",
    "rtl/furlong_correspondence_builder.sv",
    "rtl/furlong_frame_loader.sv",
    "rtl/furlong_homography_output.sv",
    "rtl/furlong_hypothesis_engine.sv",
    "rtl/furlong_inlier_counter.sv",
    "rtl/furlong_matrix_pivot.sv",
    "rtl/furlong_matrix_store.sv",
    "rtl/furlong_pixel_pipe.sv",
    "rtl/furlong_popcount.sv",
    "rtl/furlong_query_lane.sv",
    "rtl/furlong_reciprocal.sv",
    "rtl/furlong_register_bridge.sv",
    "rtl/furlong_registers.sv",
    "rtl/furlong_reset_pipe.sv",
    "rtl/furlong_result_collector.sv",
    "rtl/furlong_sampler.sv",
    "rtl/furlong_sequencer.sv",
    "rtl/furlong_solver_multiplier.sv",
    "rtl/furlong_solver_normalize.sv",
    "rtl/furlong_solver_update.sv",
    "rtl/furlong_sram_256x128.sv",
    "rtl/furlong_sram_256x256.sv",
    "rtl/furlong_sram_256x64.sv",
    "rtl/furlong_stream_source.sv",
    "rtl/furlong_sync.sv",
    "rtl/furlong_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "furlong_tb",
    "files": [
      "tb/models/*.v",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_sweep",
      "+test=core_reset +seed=1",
      "+test=cfg_reset +seed=2",
      "+test=both_resets +seed=3",
      "+test=pixel +seed=4",
      "+test=case +case=sizes",
      "+test=stalls +case=sizes +seed=5",
      "+test=case +case=streams:ratio:groups",
      "+test=stalls +case=streams:winners +seed=6",
      "+test=case +case=solver:winners:tiny"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/furlong_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "furlong_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth_top/config.mk",
    "sdc": [
      "constraints/furlong_func.sdc",
      "constraints/furlong_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
