{
  "top": "wgr_top",
  "files": [
    "rtl/wgr_pkg.sv",
    "rtl/wgr_clock_gate.sv",
    "rtl/wgr_sync.sv",
    "rtl/wgr_reset_sync.sv",
    "rtl/wgr_sram_256x128.sv",
    "rtl/wgr_sram_256x32.sv",
    "rtl/wgr_slice.sv",
    "rtl/wgr_xbar.sv",
    "rtl/wgr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "wgr_tb", "files": ["tb/wgr_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/wgr_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/wgr_top.mk", "sdc": ["constraints/wgr_top.sdc"]},
  "goal": {"figure": "bench_port_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
