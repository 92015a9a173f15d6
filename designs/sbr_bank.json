{
  "top": "sbr_bank",
  "files": [
    "rtl/sbr_pkg.sv",
    "rtl/sbr_skid.sv",
    "rtl/sbr_clock_gate.sv",
    "rtl/sbr_mem_128x64.sv",
    "rtl/sbr_mem_64x256.sv",
    "rtl/sbr_mem_rf_128x64.sv",
    "rtl/sbr_bist_engine.sv",
    "rtl/sbr_bank_pkg.sv",
    "rtl/sbr_bank_leg.sv",
    "rtl/sbr_bank_pipe.sv",
    "rtl/sbr_bank_issue.sv",
    "rtl/sbr_bank_bitmap.sv",
    "rtl/sbr_bank_counters.sv",
    "rtl/sbr_bank_fbq.sv",
    "rtl/sbr_bank_rsp.sv",
    "rtl/sbr_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sbr_tb",
    "files": [
      "rtl/sbr_sync2.sv",
      "rtl/sbr_mem_256x128.sv",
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
      "rtl/sbr_router.sv",
      "tb/sbr_tb_pkg.sv",
      "tb/sbr_stream_check.sv",
      "tb/sbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/basic.in",
      "tests/cases/basic.exp",
      "tests/cases/config_order.in",
      "tests/cases/config_order.exp",
      "tests/cases/reports.in",
      "tests/cases/reports.exp",
      "tests/cases/spacing.in",
      "tests/cases/spacing.exp",
      "tests/cases/protocol.in",
      "tests/cases/protocol.exp",
      "tests/cases/pressure.in",
      "tests/cases/pressure.exp",
      "tests/cases/probe.in",
      "tests/cases/probe.exp",
      "tests/cases/windows.in",
      "tests/cases/windows.exp"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +mem_fault=u_bank0.u_ctx_a,u_bank1.u_win_mn,u_bank2.u_bmp_1,u_header.u_pay_lo",
      "+test=mbist_fault +mem_fault_kind=coupling +mem_fault=u_bank3.u_ctx_b,u_bank2.u_win_sn,u_bank1.u_bmp_0,u_header.u_peer,u_header.u_pay_hi",
      "+test=cases +cases=basic,config_order,protocol",
      "+test=cases +cases=reports,spacing,pressure,probe,windows",
      "+test=cases +cases=basic,config_order,reports,spacing,protocol,pressure,probe,windows +ready=70",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=test_mode",
      "+test=mbist_handshake"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "model/sbr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sbr_bank/config.mk",
    "sdc": [
      "flow/sdc/sbr_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
