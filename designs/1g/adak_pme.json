{
  "top": "adak_pme",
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
    "rtl/pme_slice.sv",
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
    "rtl/1g/cycle_bounds.sv",
    "rtl/1g/adak_pme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adak_pme_tb",
    "files": [
      "tb/adak_pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "pme_slice",
    "pme_hub",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/1g/adak_pme.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA-accelerated pattern matching over streams of events (master thesis, ETH Zurich, 2009)"
    ]
  }
}
