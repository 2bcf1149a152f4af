// Apolda-SIC echo canceller with clip recovery
module apolda_sic #(
    parameter int TAPS = 20
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    // streams
    input  logic        tx_tvalid,
    input  logic [23:0] tx_tdata,
    input  logic        rx_tvalid,
    input  logic [23:0] rx_tdata,
    output logic        out_tvalid,
    output logic [31:0] out_tdata,
    output logic        out_tuser,

    // APB4 completer
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        pready,
    output logic [31:0] prdata,
    output logic        pslverr,

    // scan
    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // clock roots
    logic core_clk_root;
    logic pclk_root;

    clock_mux u_core_clock_mux (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (core_clk_root)
    );

    clock_mux u_pclk_mux (
        .func_clk  (pclk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (pclk_root)
    );

    // resets
    logic core_reset_n;
    logic apb_reset_n;
    logic rst;
    logic apb_rst;

    reset_sync u_core_reset_sync (
        .clk        (core_clk_root),
        .rst_n      (core_rst_n),
        .rst_n_sync (core_reset_n)
    );

    reset_sync u_apb_reset_sync (
        .clk        (pclk_root),
        .rst_n      (presetn),
        .rst_n_sync (apb_reset_n)
    );

    assign rst = !core_reset_n;
    assign apb_rst = !apb_reset_n;

    // regional clock gates
    logic lms_need;
    logic set_a_need;
    logic set_b_need;
    logic solver_need;
    logic lms_clock_on;
    logic set_a_clock_on;
    logic set_b_clock_on;
    logic solver_clock_on;
    logic lms_enable;
    logic set_a_enable;
    logic set_b_enable;
    logic solver_enable;
    logic clk_lms;
    logic clk_set_a;
    logic clk_set_b;
    logic clk_solver;

    clock_sequencer u_clock_sequencer (
        .clk             (core_clk_root),
        .rst             (rst),
        .lms_need        (lms_need),
        .set_a_need      (set_a_need),
        .set_b_need      (set_b_need),
        .solver_need     (solver_need),
        .lms_clock_on    (lms_clock_on),
        .set_a_clock_on  (set_a_clock_on),
        .set_b_clock_on  (set_b_clock_on),
        .solver_clock_on (solver_clock_on),
        .lms_enable      (lms_enable),
        .set_a_enable    (set_a_enable),
        .set_b_enable    (set_b_enable),
        .solver_enable   (solver_enable)
    );

    clock_gate u_gate_lms (
        .clk         (core_clk_root),
        .enable      (lms_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_lms)
    );

    clock_gate u_gate_set_a (
        .clk         (core_clk_root),
        .enable      (set_a_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_set_a)
    );

    clock_gate u_gate_set_b (
        .clk         (core_clk_root),
        .enable      (set_b_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_set_b)
    );

    clock_gate u_gate_solver (
        .clk         (core_clk_root),
        .enable      (solver_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_solver)
    );

    // settings and status crossing
    logic        cfg_lms_en;
    logic        cfg_reacq_en;
    logic [10:0] cfg_guard;
    logic [4:0]  cfg_step;
    logic [3:0]  cfg_sweeps;
    logic        cmd_solve;
    logic        core_in_reset;
    logic        image_lms_en;
    logic        image_reacq_en;
    logic [10:0] image_guard;
    logic [4:0]  image_step;
    logic [3:0]  image_sweeps;
    logic        image_written;
    logic        solve_written;
    logic        cfg_pending;
    logic        copy_filling;
    logic        copy_solving;
    logic        copy_pending;
    logic        copy_set;
    logic [7:0]  copy_solve_count;
    logic [7:0]  copy_abort_count;
    logic [7:0]  copy_discard_count;
    logic [7:0]  copy_drop_count;
    logic [19:0] copy_solve_cycles;
    logic        status_filling;
    logic        status_solving;
    logic        status_pending;
    logic        status_set;
    logic [7:0]  solve_count;
    logic [7:0]  abort_count;
    logic [7:0]  discard_count;
    logic [19:0] solve_cycles;
    logic        drop;

    apb_registers #(
        .TAPS (TAPS)
    ) u_apb_registers (
        .clk            (pclk_root),
        .rst            (apb_rst),
        .core_in_reset  (core_in_reset),
        .paddr          (paddr),
        .pwdata         (pwdata),
        .pstrb          (pstrb),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .pready         (pready),
        .prdata         (prdata),
        .pslverr        (pslverr),
        .image_lms_en   (image_lms_en),
        .image_reacq_en (image_reacq_en),
        .image_guard    (image_guard),
        .image_step     (image_step),
        .image_sweeps   (image_sweeps),
        .image_written  (image_written),
        .solve_written  (solve_written),
        .cfg_pending    (cfg_pending),
        .status_filling (copy_filling),
        .status_solving (copy_solving),
        .status_pending (copy_pending),
        .status_set     (copy_set),
        .solve_count    (copy_solve_count),
        .abort_count    (copy_abort_count),
        .discard_count  (copy_discard_count),
        .drop_count     (copy_drop_count),
        .solve_cycles   (copy_solve_cycles)
    );

    config_sync u_config_sync (
        .pclk               (pclk_root),
        .apb_reset_n        (apb_reset_n),
        .core_rst_n         (core_rst_n),
        .core_in_reset      (core_in_reset),
        .image_lms_en       (image_lms_en),
        .image_reacq_en     (image_reacq_en),
        .image_guard        (image_guard),
        .image_step         (image_step),
        .image_sweeps       (image_sweeps),
        .image_written      (image_written),
        .solve_written      (solve_written),
        .cfg_pending        (cfg_pending),
        .copy_filling       (copy_filling),
        .copy_solving       (copy_solving),
        .copy_pending       (copy_pending),
        .copy_set           (copy_set),
        .copy_solve_count   (copy_solve_count),
        .copy_abort_count   (copy_abort_count),
        .copy_discard_count (copy_discard_count),
        .copy_drop_count    (copy_drop_count),
        .copy_solve_cycles  (copy_solve_cycles),
        .clk                (core_clk_root),
        .core_reset_n       (core_reset_n),
        .presetn            (presetn),
        .cfg_lms_en         (cfg_lms_en),
        .cfg_reacq_en       (cfg_reacq_en),
        .cfg_guard          (cfg_guard),
        .cfg_step           (cfg_step),
        .cfg_sweeps         (cfg_sweeps),
        .cmd_solve          (cmd_solve),
        .status_filling     (status_filling),
        .status_solving     (status_solving),
        .status_pending     (status_pending),
        .status_set         (status_set),
        .solve_count        (solve_count),
        .abort_count        (abort_count),
        .discard_count      (discard_count),
        .solve_cycles       (solve_cycles),
        .drop               (drop)
    );

    // stream input and clip flag
    logic        beat_valid;
    logic [23:0] beat_tx;
    logic [23:0] beat_rx;
    logic        clip_valid;
    logic        clip_flag;
    logic        clip_burst_end;

    stream_input u_stream_input (
        .clk        (core_clk_root),
        .rst        (rst),
        .tx_tvalid  (tx_tvalid),
        .tx_tdata   (tx_tdata),
        .rx_tvalid  (rx_tvalid),
        .rx_tdata   (rx_tdata),
        .beat_valid (beat_valid),
        .beat_tx    (beat_tx),
        .beat_rx    (beat_rx),
        .drop       (drop)
    );

    clip_detector u_clip_detector (
        .clk        (core_clk_root),
        .rst        (rst),
        .beat_valid (beat_valid),
        .beat_rx    (beat_rx),
        .cfg_guard  (cfg_guard),
        .flag_valid (clip_valid),
        .flag       (clip_flag),
        .burst_end  (clip_burst_end)
    );

    // cancellation filter, taps and LMS
    logic        snap_valid;
    logic [23:0] snap_tx;
    logic [23:0] snap_rx;
    logic        snap_flag;
    logic        burst_end;
    logic [4:0]  tap_rd_index;
    logic [35:0] tap_rd_data;
    logic        reseed_valid;
    logic [4:0]  reseed_index;
    logic [35:0] reseed_data;

    cancel_filter #(
        .TAPS (TAPS)
    ) u_cancel_filter (
        .clk             (core_clk_root),
        .clk_lms         (clk_lms),
        .rst             (rst),
        .beat_valid      (beat_valid),
        .beat_tx         (beat_tx),
        .beat_rx         (beat_rx),
        .clip_valid      (clip_valid),
        .clip_flag       (clip_flag),
        .clip_burst_end  (clip_burst_end),
        .cfg_lms_en      (cfg_lms_en),
        .cfg_step        (cfg_step),
        .out_tvalid      (out_tvalid),
        .out_tdata       (out_tdata),
        .out_tuser       (out_tuser),
        .snap_valid      (snap_valid),
        .snap_tx         (snap_tx),
        .snap_rx         (snap_rx),
        .snap_flag       (snap_flag),
        .burst_end       (burst_end),
        .tap_rd_index    (tap_rd_index),
        .tap_rd_data     (tap_rd_data),
        .reseed_valid    (reseed_valid),
        .reseed_index    (reseed_index),
        .reseed_data     (reseed_data),
        .solver_clock_on (solver_clock_on),
        .lms_need        (lms_need),
        .lms_clock_on    (lms_clock_on)
    );

    // snapshot sets and reacquisition
    logic        solve_go;
    logic        solve_set;
    logic [3:0]  solve_sweeps;
    logic        solve_finish;
    logic        solve_aborted;
    logic        set_rd_en;
    logic [8:0]  set_rd_addr;
    logic [24:0] set_rd_tx;
    logic [24:0] set_rd_rx;

    snapshot_unit u_snapshot_unit (
        .clk             (core_clk_root),
        .rst             (rst),
        .clk_set_a       (clk_set_a),
        .clk_set_b       (clk_set_b),
        .snap_valid      (snap_valid),
        .snap_tx         (snap_tx),
        .snap_rx         (snap_rx),
        .snap_flag       (snap_flag),
        .burst_end       (burst_end),
        .cfg_reacq_en    (cfg_reacq_en),
        .cfg_sweeps      (cfg_sweeps),
        .cmd_solve       (cmd_solve),
        .solve_go        (solve_go),
        .solve_set       (solve_set),
        .solve_sweeps    (solve_sweeps),
        .solve_finish    (solve_finish),
        .solve_aborted   (solve_aborted),
        .set_rd_en       (set_rd_en),
        .set_rd_addr     (set_rd_addr),
        .set_rd_tx       (set_rd_tx),
        .set_rd_rx       (set_rd_rx),
        .set_a_clock_on  (set_a_clock_on),
        .set_b_clock_on  (set_b_clock_on),
        .solver_clock_on (solver_clock_on),
        .set_a_need      (set_a_need),
        .set_b_need      (set_b_need),
        .solver_need     (solver_need),
        .status_filling  (status_filling),
        .status_solving  (status_solving),
        .status_pending  (status_pending),
        .status_set      (status_set),
        .solve_count     (solve_count),
        .abort_count     (abort_count),
        .discard_count   (discard_count),
        .solve_cycles    (solve_cycles)
    );

    reacq_solver #(
        .TAPS (TAPS)
    ) u_reacq_solver (
        .clk           (clk_solver),
        .rst           (rst),
        .solve_go      (solve_go),
        .solve_set     (solve_set),
        .solve_sweeps  (solve_sweeps),
        .solve_finish  (solve_finish),
        .solve_aborted (solve_aborted),
        .set_rd_en     (set_rd_en),
        .set_rd_addr   (set_rd_addr),
        .set_rd_tx     (set_rd_tx),
        .set_rd_rx     (set_rd_rx),
        .tap_rd_index  (tap_rd_index),
        .tap_rd_data   (tap_rd_data),
        .reseed_valid  (reseed_valid),
        .reseed_index  (reseed_index),
        .reseed_data   (reseed_data)
    );

    // No chain is stitched yet, so scan_out follows scan_in in shift and stays 0 in func.
    assign scan_out = {8{scan_mode}} & scan_in;

endmodule
