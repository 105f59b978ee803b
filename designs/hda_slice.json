{
  "top": "hda_slice",
  "files": [
    "rtl/lib/hda_clock_gate.v",
    "rtl/lib/hda_ram_256x128.v",
    "rtl/lib/hda_rf_128x64.v",
    "rtl/lib/hda_rf_32x46.v",
    "rtl/slice/hda_slice.v",
    "rtl/slice/hda_slice_accum.v",
    "rtl/slice/hda_slice_control.v",
    "rtl/slice/hda_slice_greeks.v",
    "rtl/slice/hda_slice_input.v",
    "rtl/slice/hda_slice_intensity.v",
    "rtl/slice/hda_slice_lane.v",
    "rtl/slice/hda_slice_lanes.v",
    "rtl/slice/hda_slice_packer.v",
    "rtl/slice/hda_slice_pipeline.v",
    "rtl/slice/hda_slice_position.v",
    "rtl/slice/hda_slice_product.v",
    "rtl/slice/hda_slice_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hda_tb",
    "files": [
      "rtl/lib/hda_ram_128x64.v",
      "rtl/lib/hda_reset_sync.v",
      "rtl/lib/hda_clock_mux.v",
      "rtl/top/hda_top.v",
      "rtl/top/hda_top_axil.v",
      "rtl/top/hda_top_clear.v",
      "rtl/top/hda_top_counters.v",
      "rtl/top/hda_top_dispatch.v",
      "rtl/top/hda_top_epoch.v",
      "rtl/top/hda_top_fifo.v",
      "rtl/top/hda_top_fill_queue.v",
      "rtl/top/hda_top_greeks.v",
      "rtl/top/hda_top_hedge.v",
      "rtl/top/hda_top_hedge_lane.v",
      "rtl/top/hda_top_ingress.v",
      "rtl/top/hda_top_param.v",
      "rtl/top/hda_top_param_copy.v",
      "rtl/top/hda_top_requote.v",
      "tb/hda_bench_pkg.sv",
      "tb/hda_model.sv",
      "tb/hda_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=ladder_ends",
      "+test=same_underlying",
      "+test=forwarding",
      "+test=epochs",
      "+test=backpressure",
      "+test=limits",
      "+test=params",
      "+test=resets",
      "+test=reset_min",
      "+test=fill_rate",
      "+test=axil_core_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hda_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/hda_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}