{
  "top": "apolda_sic",
  "files": [
    "build/resets/src/rtl/sync_2ff.sv",
    "build/resets/src/rtl/reset_sync.sv",
    "build/resets/src/rtl/clock_mux.sv",
    "build/resets/src/rtl/clock_gate.sv",
    "build/resets/src/rtl/clock_sequencer.sv",
    "build/resets/src/rtl/sram_256x32.sv",
    "build/resets/src/rtl/sram_256x64.sv",
    "build/resets/src/rtl/complex_multiplier.sv",
    "build/resets/src/rtl/complex_mac.sv",
    "build/resets/src/rtl/sweep_mac.sv",
    "build/resets/src/rtl/reciprocal_divider.sv",
    "build/resets/src/rtl/solution_scale.sv",
    "build/resets/src/rtl/stream_input.sv",
    "build/resets/src/rtl/clip_detector.sv",
    "build/resets/src/rtl/lms_update.sv",
    "build/resets/src/rtl/cancel_filter.sv",
    "build/resets/src/rtl/reacq_solver.sv",
    "build/resets/src/rtl/snapshot_unit.sv",
    "build/resets/src/rtl/apb_registers.sv",
    "build/resets/src/rtl/config_sync.sv",
    "build/resets/src/rtl/apolda_sic.sv"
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
      "build/resets/src/tb/apolda_sic_tb.sv"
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
      "+test=resets +then=hangover_write",
      "+test=frames +then=hangover_field",
      "+test=core_reset +then=core_reset_write_edge",
      "+test=apb_reset +then=apb_reset_access",
      "+test=short_reset +then=hangover_write_rule",
      "+test=lms_toggle +then=apb_reset_transfer_edge"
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
      "constraints/apolda_sic_resets.func.sdc"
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
