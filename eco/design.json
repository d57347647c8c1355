{
  "top": "purchase_rrt",
  "files": [
    "rtl/rrt_pkg.sv",
    "rtl/rrt_clock_gate.sv",
    "rtl/rrt_synchronizer.sv",
    "rtl/rrt_reset_synchronizer.sv",
    "rtl/rrt_sram_128x64.sv",
    "rtl/rrt_secded_encoder.sv",
    "rtl/rrt_secded_decoder.sv",
    "rtl/rrt_lane_input.sv",
    "rtl/rrt_steering.sv",
    "rtl/rrt_window.sv",
    "rtl/rrt_bank.sv",
    "rtl/rrt_verdict_return.sv",
    "rtl/rrt_hole_detector.sv",
    "rtl/rrt_skew_path.sv",
    "rtl/rrt_skew.sv",
    "rtl/rrt_ring_station.sv",
    "rtl/rrt_ring_bridge.sv",
    "rtl/rrt_hole_threshold.sv",
    "rtl/rrt_registers.sv",
    "rtl/purchase_rrt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "purchase_rrt_tb",
    "files": [
      "sim/fakeregfile_128x64.sv",
      "tb/purchase_rrt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=streams",
      "+test=edges",
      "+test=core_reset",
      "+test=hole_backpressure",
      "+test=injection",
      "+test=ring",
      "+test=skew",
      "+test=empty_flows",
      "+test=random +seed=1",
      "+test=holes",
      "+test=threshold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rrt_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/purchase_rrt.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
