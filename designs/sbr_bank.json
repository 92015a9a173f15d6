{
  "top": "sbr_bank",
  "files": ["rtl/sbr_pkg.sv", "rtl/sbr_skid.sv", "rtl/sbr_sync2.sv", "rtl/sbr_clock_gate.sv", "rtl/sbr_mem_128x64.sv", "rtl/sbr_mem_64x256.sv", "rtl/sbr_mem_256x128.sv", "rtl/sbr_mem_rf_128x64.sv", "rtl/sbr_bist_engine.sv", "rtl/sbr_header_pkg.sv", "rtl/sbr_header_build.sv", "rtl/sbr_header_payload.sv", "rtl/sbr_header_align.sv", "rtl/sbr_header_egress.sv", "rtl/sbr_header.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/sbr_model.py",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/sbr_bank/config.mk", "sdc": ["flow/sdc/sbr_bank.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
