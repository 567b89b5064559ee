{
  "top": "pme_slice",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/slice_config.sv",
    "rtl/slice_control.sv",
    "rtl/slice_fence_check.sv",
    "rtl/slice_counter.sv",
    "rtl/slice_lane.sv",
    "rtl/slice_report_queue.sv",
    "rtl/slice_stream.sv",
    "rtl/pme_slice.sv"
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
    "top": "adak_pme_tb",
    "files": [
      "rtl/hub_config.sv",
      "rtl/hub_context.sv",
      "rtl/hub_flight.sv",
      "rtl/hub_intake.sv",
      "rtl/hub_report.sv",
      "rtl/pme_hub.sv",
      "rtl/sync_2ff.sv",
      "build/1g/rtl/top_config.sv",
      "rtl/top_ingress.sv",
      "rtl/1g/top_merger.sv",
      "rtl/top_report_fifo.sv",
      "rtl/top_reset.sv",
      "rtl/top_reset_stretch.sv",
      "rtl/adak_pme.sv",
      "tb/adak_pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=b1/directed +period_ns=1.0",
      "+test=b1/counters +period_ns=1.0",
      "+test=b1/random +seed=1 +period_ns=1.0",
      "+test=b1/workload +period_ns=1.0",
      "+test=b1/clears +period_ns=1.0",
      "+test=b1/burst +period_ns=1.0",
      "+test=b1/chains +period_ns=1.0",
      "+test=b1/backpressure +period_ns=1.0",
      "+test=b1/core_reset +period_ns=1.0",
      "+test=b1/fab_reset +period_ns=1.0",
      "+test=b1/protocol +period_ns=1.0",
      "+test=b1/fence +period_ns=1.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1g/pme_slice/config.mk",
    "sdc": [
      "constraints/1g/pme_slice.flow.sdc"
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
