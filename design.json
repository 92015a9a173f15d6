{
  "top": "sbr_router",
  "files": [
    "rtl/sbr_pkg.sv",
    "rtl/sbr_skid.sv",
    "rtl/sbr_sync2.sv",
    "rtl/sbr_clock_gate.sv",
    "rtl/sbr_mem_128x64.sv",
    "rtl/sbr_mem_64x256.sv",
    "rtl/sbr_mem_256x128.sv",
    "rtl/sbr_mem_rf_128x64.sv",
    "rtl/sbr_bist_engine.sv",
    "rtl/sbr_header_pkg.sv",
    "rtl/sbr_header_build.sv",
    "rtl/sbr_header_payload.sv",
    "rtl/sbr_header_align.sv",
    "rtl/sbr_header_egress.sv",
    "rtl/sbr_header.sv",
    "rtl/sbr_top_fifo.sv",
    "rtl/sbr_top_config.sv",
    "rtl/sbr_top_ingress.sv",
    "rtl/sbr_top_dispatch.sv",
    "rtl/sbr_top_merge.sv",
    "rtl/sbr_top_feedback.sv",
    "rtl/sbr_top_counters.sv",
    "rtl/sbr_top_reset.sv",
    "rtl/sbr_top_mbist.sv",
    "rtl/sbr_top_tck.sv",
    "rtl/sbr_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/sbr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/sbr_router/config.mk", "sdc": ["flow/sdc/sbr_router.sdc"]},
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
