{
  "top": "ripple_fpe",
  "files": [
    "rtl/fpe_sync.sv",
    "rtl/fpe_reset_sync.sv",
    "rtl/fpe_clock_gate.sv",
    "rtl/fpe_ram_256x128.sv",
    "rtl/fpe_ram_64x256.sv",
    "rtl/fpe_ram_256x64.sv",
    "rtl/fpe_rf_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/fpe_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ripple_fpe_func.sdc"]},
  "goal": {"figure": "bench_sweep_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
