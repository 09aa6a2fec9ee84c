{
  "top": "ddf_slice",
  "files": [
    "rtl/ddf_pkg.sv",
    "rtl/ddf_clock_gate.sv",
    "rtl/ddf_sync.sv",
    "rtl/ddf_table_ram.sv",
    "rtl/ddf_buffer_ram.sv",
    "rtl/ddf_slice_fifo.sv",
    "rtl/ddf_slice_pair_fifo.sv",
    "rtl/ddf_slice_find_first.sv",
    "rtl/ddf_slice_issue.sv",
    "rtl/ddf_slice_output.sv",
    "rtl/ddf_slice_select.sv",
    "rtl/ddf_slice_table.sv",
    "rtl/ddf_slice_tracker.sv",
    "rtl/ddf_slice_verify.sv",
    "rtl/ddf_slice_way.sv",
    "rtl/ddf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ddf_tb",
    "files": [
      "rtl/ddf_top_ahb.sv",
      "rtl/ddf_top_arbiter.sv",
      "rtl/ddf_top_broadcast.sv",
      "rtl/ddf_top_counters.sv",
      "rtl/ddf_top_credit.sv",
      "rtl/ddf_top_decision.sv",
      "rtl/ddf_top_fifo.sv",
      "rtl/ddf_top_free.sv",
      "rtl/ddf_top_ingress.sv",
      "rtl/ddf_top_merge.sv",
      "rtl/ddf_top_request.sv",
      "rtl/ddf_top_request_node.sv",
      "rtl/ddf_top_reset.sv",
      "rtl/ddf_top_response.sv",
      "rtl/ddf_top_skid.sv",
      "rtl/ddf_top.sv",
      "tb/ddf_tb_pkg.sv",
      "tb/ddf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_set",
      "+test=repeated",
      "+test=verify_order",
      "+test=eviction",
      "+test=core_reset",
      "+test=registers",
      "+test=backpressure",
      "+test=fp_empty",
      "+test=parity",
      "+test=saturation"
    ],
    "instance": "dut.gen_slice[0].u_slice"
  },
  "spec": "doc/specification.rst",
  "model": "model/ddf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/ddf_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}