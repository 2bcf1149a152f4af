// Settings and status crossings between pclk and the core clock. Each direction is a request and
// acknowledge toggle pair through two-stage synchronizers, and the word is held still while the
// request is open. Each reset is seen by both domains through its own reset synchronizer, and every
// toggle is held at 0 while either domain is in reset. The settings image is sent again as soon as
// the pclk side comes out of reset, so a reset of one domain alone always ends in the same state.
module config_sync (
    // pclk side
    input  logic        pclk,
    input  logic        apb_reset_n,
    input  logic        core_rst_n,
    output logic        core_in_reset,
    input  logic        image_lms_en,
    input  logic        image_reacq_en,
    input  logic [10:0] image_guard,
    input  logic [4:0]  image_step,
    input  logic [3:0]  image_sweeps,
    input  logic        image_written,
    input  logic        solve_written,
    output logic        cfg_pending,
    output logic        copy_filling,
    output logic        copy_solving,
    output logic        copy_pending,
    output logic        copy_set,
    output logic [7:0]  copy_solve_count,
    output logic [7:0]  copy_abort_count,
    output logic [7:0]  copy_discard_count,
    output logic [7:0]  copy_drop_count,
    output logic [19:0] copy_solve_cycles,

    // core side
    input  logic        clk,
    input  logic        core_reset_n,
    input  logic        presetn,
    output logic        cfg_lms_en,
    output logic        cfg_reacq_en,
    output logic [10:0] cfg_guard,
    output logic [4:0]  cfg_step,
    output logic [3:0]  cfg_sweeps,
    output logic        cmd_solve,
    input  logic        status_filling,
    input  logic        status_solving,
    input  logic        status_pending,
    input  logic        status_set,
    input  logic [7:0]  solve_count,
    input  logic [7:0]  abort_count,
    input  logic [7:0]  discard_count,
    input  logic [19:0] solve_cycles,
    input  logic        drop
);

    // reset of the other domain, caught however short
    logic core_reset_pclk_n;
    logic apb_reset_core_n;

    reset_sync u_core_reset_pclk (
        .clk        (pclk),
        .rst_n      (core_rst_n),
        .rst_n_sync (core_reset_pclk_n)
    );

    reset_sync u_apb_reset_core (
        .clk        (clk),
        .rst_n      (presetn),
        .rst_n_sync (apb_reset_core_n)
    );

    // pclk side of the link
    logic pclk_link_rst;

    assign core_in_reset = !core_reset_pclk_n;
    assign pclk_link_rst = !apb_reset_n || !core_reset_pclk_n;

    // The core side stays in reset until both pclk-side reset synchronizers have released, seen
    // through synchronizers of its own. Otherwise a core reset shorter than a pclk period could end
    // while the pclk toggles still hold their old values, and the core would take a stale request.
    logic core_side_rst;
    logic apb_up_seen;
    logic core_up_seen;
    logic core_link_rst;

    assign core_side_rst = !core_reset_n || !apb_reset_core_n;

    sync_2ff u_apb_up_sync (
        .clk (clk),
        .rst (core_side_rst),
        .d   (apb_reset_n),
        .q   (apb_up_seen)
    );

    sync_2ff u_core_up_sync (
        .clk (clk),
        .rst (core_side_rst),
        .d   (core_reset_pclk_n),
        .q   (core_up_seen)
    );

    assign core_link_rst = core_side_rst || !apb_up_seen || !core_up_seen;

    // settings, pclk to core
    localparam int SETTINGS_WIDTH = 23;

    logic                      settings_req;
    logic                      settings_ack;
    logic                      settings_ack_seen;
    logic                      settings_dirty;
    logic                      solve_queued;
    logic                      settings_launch;
    logic [SETTINGS_WIDTH-1:0] settings_word;

    sync_2ff u_settings_ack_sync (
        .clk (pclk),
        .rst (pclk_link_rst),
        .d   (settings_ack),
        .q   (settings_ack_seen)
    );

    assign settings_launch = settings_dirty && settings_req == settings_ack_seen;
    assign cfg_pending = pclk_link_rst || settings_dirty || settings_req != settings_ack_seen;

    // The image is dirty out of reset, so it is sent as soon as the link comes up.
    always_ff @(posedge pclk) begin
        if (pclk_link_rst) begin
            settings_req <= 1'b0;
            settings_dirty <= 1'b1;
            solve_queued <= 1'b0;
        end else begin
            if (settings_launch) begin
                settings_req <= !settings_req;
            end
            settings_dirty <= image_written || (settings_dirty && !settings_launch);
            solve_queued <= solve_written || (solve_queued && !settings_launch);
        end
    end

    always_ff @(posedge pclk) begin
        if (settings_launch) begin
            settings_word <= {solve_queued, image_sweeps, image_step, image_guard, image_reacq_en,
                              image_lms_en};
        end
    end

    logic settings_req_seen;
    logic settings_take;

    sync_2ff u_settings_req_sync (
        .clk (clk),
        .rst (core_link_rst),
        .d   (settings_req),
        .q   (settings_req_seen)
    );

    assign settings_take = !core_link_rst && settings_req_seen != settings_ack;

    always_ff @(posedge clk) begin
        if (core_link_rst) begin
            settings_ack <= 1'b0;
            cmd_solve <= 1'b0;
        end else begin
            settings_ack <= settings_req_seen;
            cmd_solve <= settings_take && settings_word[22];
        end
    end

    // Settings follow the core reset only. A reset of the register file reaches them through
    // the reset image that it sends afterwards.
    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            cfg_lms_en <= 1'b0;
            cfg_reacq_en <= 1'b1;
            cfg_guard <= 11'd16;
            cfg_step <= 5'd14;
            cfg_sweeps <= 4'd8;
        end else if (settings_take) begin
            cfg_lms_en <= settings_word[0];
            cfg_reacq_en <= settings_word[1];
            cfg_guard <= settings_word[12:2];
            cfg_step <= settings_word[17:13];
            cfg_sweeps <= settings_word[21:18];
        end
    end

    // drop count
    logic [7:0] drop_count;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            drop_count <= 8'd0;
        end else if (drop) begin
            drop_count <= drop_count + 8'd1;
        end
    end

    // status, core to pclk, sent again as soon as the last copy is acknowledged
    localparam int STATUS_WIDTH = 56;

    logic                    status_req;
    logic                    status_ack;
    logic                    status_ack_seen;
    logic                    status_launch;
    logic [STATUS_WIDTH-1:0] status_word;

    sync_2ff u_status_ack_sync (
        .clk (clk),
        .rst (core_link_rst),
        .d   (status_ack),
        .q   (status_ack_seen)
    );

    assign status_launch = status_req == status_ack_seen;

    always_ff @(posedge clk) begin
        if (core_link_rst) begin
            status_req <= 1'b0;
        end else if (status_launch) begin
            status_req <= !status_req;
        end
    end

    always_ff @(posedge clk) begin
        if (status_launch) begin
            status_word <= {solve_cycles, drop_count, discard_count, abort_count, solve_count,
                            status_set, status_pending, status_solving, status_filling};
        end
    end

    logic status_req_seen;
    logic status_take;

    sync_2ff u_status_req_sync (
        .clk (pclk),
        .rst (pclk_link_rst),
        .d   (status_req),
        .q   (status_req_seen)
    );

    assign status_take = status_req_seen != status_ack;

    always_ff @(posedge pclk) begin
        if (pclk_link_rst) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_req_seen;
        end
    end

    always_ff @(posedge pclk) begin
        if (pclk_link_rst) begin
            copy_filling <= 1'b0;
            copy_solving <= 1'b0;
            copy_pending <= 1'b0;
            copy_set <= 1'b0;
            copy_solve_count <= 8'd0;
            copy_abort_count <= 8'd0;
            copy_discard_count <= 8'd0;
            copy_drop_count <= 8'd0;
            copy_solve_cycles <= 20'd0;
        end else if (status_take) begin
            copy_filling <= status_word[0];
            copy_solving <= status_word[1];
            copy_pending <= status_word[2];
            copy_set <= status_word[3];
            copy_solve_count <= status_word[11:4];
            copy_abort_count <= status_word[19:12];
            copy_discard_count <= status_word[27:20];
            copy_drop_count <= status_word[35:28];
            copy_solve_cycles <= status_word[55:36];
        end
    end

endmodule
