{
  "top": "geo_assembler",
  "files": [
    "rtl/ga_pkg.sv",
    "rtl/ga_adder.sv",
    "rtl/ga_banks.sv",
    "rtl/ga_clock_gate.sv",
    "rtl/ga_clock_mux.sv",
    "rtl/ga_clock_select.sv",
    "rtl/ga_clocking.sv",
    "rtl/ga_core_regs.sv",
    "rtl/ga_egress.sv",
    "rtl/ga_gather.sv",
    "rtl/ga_ingress.sv",
    "rtl/ga_lane.sv",
    "rtl/ga_lanes.sv",
    "rtl/ga_rate_ctrl.sv",
    "rtl/ga_regs.sv",
    "rtl/ga_reset_sync.sv",
    "rtl/ga_row_tracker.sv",
    "rtl/ga_sequencer.sv",
    "rtl/ga_sram_256x128.sv",
    "rtl/ga_sram_256x64.sv",
    "rtl/ga_sram_64x28.sv",
    "rtl/ga_sync.sv",
    "rtl/ga_transposer.sv",
    "rtl/geo_assembler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_lo",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "geo_assembler_tb",
    "files": [
      "tb/geo_assembler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_full",
      "+test=workload_reduced",
      "+test=rate_switch",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=interleave",
      "+test=drop_timeout_flush",
      "+test=bad_packets",
      "+test=apb_errors",
      "+test=geometry",
      "+test=seam_commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/geo_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/full.sdc"
    ]
  },
  "goal": {
    "figure": "lab_pixels_per_lane_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
