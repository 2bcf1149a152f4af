rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/clock_sequencer.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/complex_multiplier.sv
rtl/complex_mac.sv
rtl/sweep_mac.sv
rtl/reciprocal_divider.sv
rtl/solution_scale.sv
rtl/stream_input.sv
rtl/clip_detector.sv
rtl/lms_update.sv
rtl/cancel_filter.sv
rtl/reacq_solver.sv
rtl/snapshot_unit.sv
rtl/apb_registers.sv
rtl/config_sync.sv
rtl/apolda_sic.sv
