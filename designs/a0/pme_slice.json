{
  "top": "pme_slice",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/a0/slice_config.sv",
    "rtl/a0/slice_control.sv",
    "rtl/slice_fence_check.sv",
    "rtl/a0/slice_lane.sv",
    "rtl/slice_report_queue.sv",
    "rtl/a0/slice_stream.sv",
    "rtl/a0/pme_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "rtl/a0/top_config.sv",
      "rtl/top_ingress.sv",
      "rtl/top_merger.sv",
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
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=clears",
      "+test=burst",
      "+test=chains",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=protocol",
      "+test=fence"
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
    "config": "flow/pme_slice/config.mk",
    "sdc": [
      "constraints/pme_slice.flow.sdc"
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
