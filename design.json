{
  "top": "apolda_sic",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_sequencer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/complex_multiplier.sv",
    "rtl/complex_mac.sv",
    "rtl/sweep_mac.sv",
    "rtl/reciprocal_divider.sv",
    "rtl/solution_scale.sv",
    "rtl/stream_input.sv",
    "rtl/clip_detector.sv",
    "rtl/lms_update.sv",
    "rtl/cancel_filter.sv",
    "rtl/reacq_solver.sv",
    "rtl/snapshot_unit.sv",
    "rtl/apb_registers.sv",
    "rtl/config_sync.sv",
    "rtl/apolda_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "apolda_sic_tb",
    "files": [
      "tb/apolda_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=lms",
      "+test=clip_solve",
      "+test=solve_fullscale",
      "+test=drops_and_pending",
      "+test=resets",
      "+test=frames",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_reset",
      "+test=lms_toggle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/apolda_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/apolda_sic.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
