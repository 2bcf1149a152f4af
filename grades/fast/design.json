{
  "top": "apolda_sic",
  "files": [
    "build/eco/hangover/src/rtl/sync_2ff.sv",
    "build/eco/hangover/src/rtl/reset_sync.sv",
    "build/eco/hangover/src/rtl/clock_mux.sv",
    "build/eco/hangover/src/rtl/clock_gate.sv",
    "build/eco/hangover/src/rtl/clock_sequencer.sv",
    "build/eco/hangover/src/rtl/sram_256x32.sv",
    "build/eco/hangover/src/rtl/sram_256x64.sv",
    "build/eco/hangover/src/rtl/complex_multiplier.sv",
    "build/eco/hangover/src/rtl/complex_mac.sv",
    "build/eco/hangover/src/rtl/sweep_mac.sv",
    "build/eco/hangover/src/rtl/reciprocal_divider.sv",
    "build/eco/hangover/src/rtl/solution_scale.sv",
    "build/eco/hangover/src/rtl/stream_input.sv",
    "build/eco/hangover/src/rtl/clip_detector.sv",
    "build/eco/hangover/src/rtl/lms_update.sv",
    "build/eco/hangover/src/rtl/cancel_filter.sv",
    "build/eco/hangover/src/rtl/reacq_solver.sv",
    "build/eco/hangover/src/rtl/snapshot_unit.sv",
    "build/eco/hangover/src/rtl/apb_registers.sv",
    "build/eco/hangover/src/rtl/config_sync.sv",
    "build/eco/hangover/src/rtl/apolda_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/eco/hangover/src/tb/apolda_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=smoke +then=hangover_flag",
      "+test=lms",
      "+test=clip_solve +then=hangover_reacq",
      "+test=solve_fullscale +then=hangover_discard",
      "+test=drops_and_pending",
      "+test=resets",
      "+test=frames +then=hangover_field",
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
      "constraints/apolda_sic_fast.func.sdc"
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
