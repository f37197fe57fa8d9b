{
  "top": "wgr_xbar",
  "files": [
    "rtl/wgr_pkg.sv",
    "rtl/wgr_clock_gate.sv",
    "rtl/wgr_rr_arbiter.sv",
    "rtl/wgr_xbar_input.sv",
    "rtl/wgr_xbar_allocator.sv",
    "rtl/wgr_xbar_output.sv",
    "rtl/wgr_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wgr_tb",
    "files": [
      "rtl/wgr_sync.sv",
      "rtl/wgr_reset_sync.sv",
      "rtl/wgr_sram_256x128.sv",
      "rtl/wgr_sram_256x32.sv",
      "rtl/wgr_slice_nodemap.sv",
      "rtl/wgr_slice_ingress.sv",
      "rtl/wgr_slice_inflight.sv",
      "rtl/wgr_slice_bank.sv",
      "rtl/wgr_slice_sched.sv",
      "rtl/wgr_slice_delivery.sv",
      "rtl/wgr_slice_cfg.sv",
      "rtl/wgr_slice.sv",
      "rtl/wgr_apb_frontend.sv",
      "rtl/wgr_regs.sv",
      "rtl/wgr_pressure.sv",
      "rtl/wgr_d2d_adapter.sv",
      "rtl/wgr_top.sv",
      "tb/wgr_tb_pkg.sv",
      "tb/wgr_tb_source.sv",
      "tb/wgr_tb_sink.sv",
      "tb/wgr_tb_peer.sv",
      "tb/wgr_tb_apb.sv",
      "tb/wgr_tb_scoreboard.sv",
      "tb/wgr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 34,
    "plusargs": [
      "+test=workload",
      "+test=steer",
      "+test=ordered",
      "+test=stall",
      "+test=counters",
      "+test=boundary",
      "+test=link",
      "+test=core_reset",
      "+test=apb",
      "+test=hotspot",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_xbar"
  },
  "spec": "doc/specification.rst",
  "model": "model/wgr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wgr_xbar.mk",
    "sdc": [
      "constraints/wgr_xbar.sdc"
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
