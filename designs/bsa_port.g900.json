{
  "top": "bsa_port",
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
    "rtl/bsa_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bsa_port_tb",
    "files": [
      "tb/bsa_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=port_workload",
      "+case=port_smoke",
      "+case=port_backpressure",
      "+case=port_capacity_o0,port_last_beat_127,port_last_beat_128",
      "+case=port_capacity_o15",
      "+case=port_stall_two,port_hold_release,port_hold_wrap",
      "+case=port_enable_cut",
      "+case=port_window_edges",
      "+case=port_no_preamble",
      "+case=port_restart",
      "+case=port_fit,port_fit_flat",
      "+case=port_queue_skew"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bsa_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsa_port/config.mk",
    "sdc": [
      "constraints/bsa_port.g900.func.sdc"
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
