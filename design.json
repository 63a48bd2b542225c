{
  "top": "rde_top",
  "files": [
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/slice/slice_input.sv",
    "rtl/slice/slice_decoder.sv",
    "rtl/slice/slice_scheduler.sv",
    "rtl/slice/slice_lane.sv",
    "rtl/slice/slice_lanes.sv",
    "rtl/slice/slice_encoder.sv",
    "rtl/slice/slice_out_queue.sv",
    "rtl/slice/rde_slice.sv",
    "rtl/top/rde_reset.sv",
    "rtl/top/rde_ingress.sv",
    "rtl/top/rde_job_table.sv",
    "rtl/top/rde_steer.sv",
    "rtl/top/rde_egress.sv",
    "rtl/top/rde_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "rde_tb",
    "files": [
      "tb/rde_model.sv",
      "tb/rde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=modes +seed=1",
      "+test=modes +seed=2",
      "+test=saturation +seed=8",
      "+test=config +seed=3",
      "+test=backpressure +seed=4",
      "+test=gaps +seed=5",
      "+test=reset +seed=6",
      "+test=reset +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rde_model.sv",
  "macros": [
    "rde_slice",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rde_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
