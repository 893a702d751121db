{
  "top": "bsa_top",
  "files": [
    "rtl/bsa_pkg.sv",
    "rtl/bsa_sync.sv",
    "rtl/bsa_reset_sync.sv",
    "rtl/bsa_clock_gate.sv",
    "rtl/bsa_sram_64x64.sv",
    "rtl/bsa_correlator.sv",
    "rtl/bsa_metric.sv",
    "rtl/bsa_peak.sv",
    "rtl/bsa_fit.sv",
    "rtl/bsa_detect.sv",
    "rtl/bsa_capture.sv",
    "rtl/bsa_buffer.sv",
    "rtl/bsa_align.sv",
    "rtl/bsa_lane.sv",
    "rtl/bsa_occupancy.sv",
    "rtl/bsa_launch.sv",
    "rtl/bsa_port.sv",
    "rtl/bsa_regport.sv",
    "rtl/bsa_regfile.sv",
    "rtl/bsa_grant.sv",
    "rtl/bsa_stats.sv",
    "rtl/bsa_feedthrough.sv",
    "rtl/bsa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsa_top_tb",
    "files": [
      "tb/bsa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=top_workload",
      "+case=top_smoke,top_lane_ages",
      "+case=top_backpressure",
      "+case=top_capacity_o0",
      "+case=top_capacity_o15",
      "+case=top_stall_two",
      "+case=top_window_edges",
      "+case=top_no_preamble",
      "+case=top_grants",
      "+case=top_reset_smp",
      "+case=top_reset_cfg",
      "+case=top_registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bsa_model.py",
  "macros": [
    "bsa_port",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsa_top/config.mk",
    "sdc": [
      "constraints/bsa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Techniques for Fast Packet Buffers",
      "Parallel Packet Buffers (Packet Switch Architectures I)"
    ]
  }
}
