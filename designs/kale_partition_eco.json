{
  "top": "kale_partition",
  "files": [
    "build/eco/src/rtl/kale_pkg.sv",
    "build/eco/src/rtl/kale_clock_gate.sv",
    "build/eco/src/rtl/kale_ledger_ram.sv",
    "build/eco/src/rtl/kale_table_ram.sv",
    "build/eco/src/rtl/kale_estimator_close.sv",
    "build/eco/src/rtl/kale_rate_estimators.sv",
    "build/eco/src/rtl/kale_charge_pipeline.sv",
    "build/eco/src/rtl/kale_reclaim_pipeline.sv",
    "build/eco/src/rtl/kale_admission_loop.sv",
    "build/eco/src/rtl/kale_partition_config.sv",
    "build/eco/src/rtl/kale_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kale_tb",
    "files": [
      "build/eco/src/rtl/kale_sync.sv",
      "build/eco/src/rtl/kale_reset_sync.sv",
      "build/eco/src/rtl/kale_pool_accountant.sv",
      "build/eco/src/rtl/kale_refill.sv",
      "build/eco/src/rtl/kale_register_port.sv",
      "build/eco/src/rtl/kale_register_core.sv",
      "build/eco/src/rtl/kale_top.sv",
      "build/eco/src/model/kale_model_partition.sv",
      "build/eco/src/model/kale_model_register_side.sv",
      "build/eco/src/model/kale_model.sv",
      "build/eco/src/tb/kale_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_queue",
      "+test=access",
      "+test=exhaustion",
      "+test=limits",
      "+test=resets",
      "+test=estimators",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=hold_off",
      "+test=hold_resets"
    ],
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/kale_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kale_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}