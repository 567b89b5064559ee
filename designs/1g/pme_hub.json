{
  "top": "pme_hub",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/hub_config.sv",
    "rtl/hub_context.sv",
    "rtl/hub_flight.sv",
    "rtl/hub_intake.sv",
    "rtl/hub_report.sv",
    "rtl/pme_hub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pme_hub_tb",
    "files": [
      "tb/pme_hub_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=directed +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +period_ns=1.0",
      "+test=random +seed=3 +period_ns=1.0",
      "+test=random +seed=4 +period_ns=1.0",
      "+test=chains +seed=1 +period_ns=1.0",
      "+test=chains +seed=2 +period_ns=1.0",
      "+test=reset +seed=1 +period_ns=1.0",
      "+test=reset +seed=2 +period_ns=1.0",
      "+test=workload +period_ns=1.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1g/pme_hub/config.mk",
    "sdc": [
      "constraints/1g/pme_hub.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA-accelerated pattern matching over streams of events (master thesis, ETH Zurich, 2009)"
    ]
  }
}
