{
  "top": "lpf_top",
  "files": [
    "sim/fakeregfile_128x64.sv",
    "sim/fakeram7_256x32.sv",
    "rtl/lpf_spine_pkg.sv",
    "rtl/lpf_clock_gate.sv",
    "rtl/lpf_sync.sv",
    "rtl/lpf_reset_sync.sv",
    "rtl/lpf_stride_ram.sv",
    "rtl/lpf_tag_ram.sv",
    "rtl/lpf_cand_queue.sv",
    "rtl/lpf_config_core.sv",
    "rtl/lpf_config_ring.sv",
    "rtl/lpf_counts.sv",
    "rtl/lpf_drain.sv",
    "rtl/lpf_epoch.sv",
    "rtl/lpf_grant.sv",
    "rtl/lpf_inflight.sv",
    "rtl/lpf_req_port.sv",
    "rtl/lpf_ring_node.sv",
    "rtl/lpf_ring_regs.sv",
    "rtl/lpf_slice_demand_queue.sv",
    "rtl/lpf_slice_stream.sv",
    "rtl/lpf_slice_streams.sv",
    "rtl/lpf_slice_tags.sv",
    "rtl/lpf_slice_train.sv",
    "rtl/lpf_slice_write_buffer.sv",
    "rtl/lpf_status.sv",
    "rtl/lpf_slice.sv",
    "rtl/lpf_spine.sv",
    "rtl/lpf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "lpf_top_tb",
    "files": [
      "model/lpf_model_pkg.sv",
      "tb/lpf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stride",
      "+test=tags",
      "+test=quota",
      "+test=throttle",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=tagstress",
      "+test=stream_break"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lpf_model_pkg.sv",
  "macros": [
    "lpf_slice",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpf_top/config.mk",
    "sdc": [
      "constraints/lpf_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Predictor-Directed Stream Buffers (Sherwood, Sair and Calder)",
      "Stream-based Memory Specialization for General Purpose Processors (Wang and Nowatzki)"
    ]
  }
}