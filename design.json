{
  "top": "ripple_fpe",
  "files": [
    "rtl/fpe_acc.sv",
    "rtl/fpe_acc_lane.sv",
    "rtl/fpe_apb.sv",
    "rtl/fpe_clock_gate.sv",
    "rtl/fpe_ctrl.sv",
    "rtl/fpe_delay.sv",
    "rtl/fpe_delay_buffer.sv",
    "rtl/fpe_diff.sv",
    "rtl/fpe_fadd.sv",
    "rtl/fpe_fmul.sv",
    "rtl/fpe_fsquare.sv",
    "rtl/fpe_fsum.sv",
    "rtl/fpe_ftoi.sv",
    "rtl/fpe_gather.sv",
    "rtl/fpe_gray_follow.sv",
    "rtl/fpe_itof.sv",
    "rtl/fpe_load.sv",
    "rtl/fpe_nbr.sv",
    "rtl/fpe_pipe.sv",
    "rtl/fpe_pred.sv",
    "rtl/fpe_ram_256x128.sv",
    "rtl/fpe_ram_256x64.sv",
    "rtl/fpe_ram_64x256.sv",
    "rtl/fpe_readback.sv",
    "rtl/fpe_reset_sync.sv",
    "rtl/fpe_result_port.sv",
    "rtl/fpe_rf_64x64.sv",
    "rtl/fpe_round_product.sv",
    "rtl/fpe_rsqrt.sv",
    "rtl/fpe_seed_rom.sv",
    "rtl/fpe_sync.sv",
    "rtl/ripple_fpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6897,
      "target_ns": 0.6897
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ripple_fpe_tb",
    "files": [
      "tb/tb_clock_source.sv",
      "tb/tb_reset_driver.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_load_source.sv",
      "tb/tb_result_sink.sv",
      "tb/tb_apb_checker.sv",
      "tb/tb_core_port_checker.sv",
      "tb/ripple_fpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+error+limit+100",
      "+test=passes +seed=2 +verilator+error+limit+100",
      "+test=backpressure +seed=3 +verilator+error+limit+100",
      "+test=arith +seed=4 +verilator+error+limit+100",
      "+test=core_reset +seed=5 +verilator+error+limit+100",
      "+test=apb_reset +seed=6 +verilator+error+limit+100",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+error+limit+100",
      "+test=crossing +seed=8 +verilator+error+limit+100",
      "+test=registers +seed=9 +verilator+error+limit+100",
      "+test=ordering +seed=10 +verilator+error+limit+100",
      "+test=passes +seed=11 +verilator+error+limit+100",
      "+test=crossing +seed=12 +verilator+error+limit+100"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fpe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ripple_fpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
