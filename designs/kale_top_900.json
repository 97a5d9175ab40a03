{
  "top": "kale_top",
  "files": [
    "rtl/kale_pkg.sv",
    "rtl/kale_clock_gate.sv",
    "rtl/kale_ledger_ram.sv",
    "rtl/kale_table_ram.sv",
    "rtl/kale_estimator_close.sv",
    "rtl/kale_rate_estimators.sv",
    "rtl/kale_charge_pipeline.sv",
    "rtl/kale_reclaim_pipeline.sv",
    "rtl/kale_admission_loop.sv",
    "rtl/kale_partition_config.sv",
    "rtl/kale_partition.sv",
    "rtl/kale_sync.sv",
    "rtl/kale_reset_sync.sv",
    "rtl/kale_pool_accountant.sv",
    "rtl/kale_refill.sv",
    "rtl/kale_register_port.sv",
    "rtl/kale_register_core.sv",
    "rtl/kale_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kale_tb",
    "files": [
      "model/kale_model_partition.sv",
      "model/kale_model_register_side.sv",
      "model/kale_model.sv",
      "tb/kale_tb.sv"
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
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kale_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "kale_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kale_top.func.sdc"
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