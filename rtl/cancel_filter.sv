// Echo estimate, cancelled output, tap registers and the LMS apply, on the ungated clock.
// The estimate of beat n is formed in the frame after beat n-1 is accepted, from the history that
// beat n will see: each of the TAPS/4 complex multipliers takes one tap of its group per cycle, so the
// sum is ready four cycles later and waits in the estimate register for beat n. The update of beat n
// comes back from lms_update into one of three holding slots and is added to its taps as beat n+3 is
// accepted, in the same edge that shifts the history, so the next estimate sees it.
//
// Latency: out_tvalid rises six edges after the edge that samples the beat at the pins (L = 6).
// The snapshot stream (snap_valid and the rest) is valid two edges after that edge.
module cancel_filter #(
    parameter int TAPS = 16
) (
    input  logic        clk,
    input  logic        clk_lms,
    input  logic        rst,
    input  logic        beat_valid,
    input  logic [23:0] beat_tx,
    input  logic [23:0] beat_rx,
    input  logic        clip_valid,
    input  logic        clip_flag,
    input  logic        clip_burst_end,
    input  logic        cfg_lms_en,
    input  logic [4:0]  cfg_step,
    output logic        out_tvalid,
    output logic [31:0] out_tdata,
    output logic        out_tuser,
    output logic        snap_valid,
    output logic [23:0] snap_tx,
    output logic [23:0] snap_rx,
    output logic        snap_flag,
    output logic        burst_end,
    input  logic [4:0]  tap_rd_index,
    output logic [35:0] tap_rd_data,
    input  logic        reseed_valid,
    input  logic [4:0]  reseed_index,
    input  logic [35:0] reseed_data,
    input  logic        solver_clock_on,
    output logic        lms_need,
    input  logic        lms_clock_on
);

    localparam int G = TAPS / 4;
    localparam int ACC_WIDTH = 33;
    localparam int SUM_WIDTH = 36;
    localparam int LMS_BUSY_CYCLES = 12;

    logic [35:0]                 taps [TAPS];
    logic [23:0]                 history [TAPS + 1];
    logic [37:0]                 hold [3][4];

    logic [2:0]                  group;
    logic [G-1:0]                apply_select;
    logic [2:0]                  slot;
    logic [2:0]                  frame_group;
    logic [2:0]                  frame_slot;
    logic [4:0]                  frame_step;
    logic                        frame_lms_en;
    logic [23:0]                 rx_hold;
    logic [4:1]                  beat_delay;

    logic                        reseed_write;
    logic [35:0]                 applied [4];
    logic [35:0]                 tap_read;

    logic                        sequence_running;
    logic                        sequence_from_beat;
    logic                        sequence_last;
    logic [1:0]                  sequence_phase;
    logic                        refresh_pending;
    logic                        operand_valid;
    logic [1:0]                  operand_phase;
    logic [35:0]                 operand_tap [G];
    logic [23:0]                 operand_x [G];
    logic                        product_valid;
    logic [1:0]                  product_phase;
    logic                        acc_ready;
    logic signed [ACC_WIDTH-1:0] acc_re [G];
    logic signed [ACC_WIDTH-1:0] acc_im [G];
    logic signed [SUM_WIDTH-1:0] sum_re;
    logic signed [SUM_WIDTH-1:0] sum_im;
    logic signed [22:0]          estimate_re;
    logic signed [22:0]          estimate_im;
    logic [15:0]                 cancelled_re;
    logic [15:0]                 cancelled_im;

    logic [3:0]                  lms_busy;
    logic                        lms_on_q;
    logic                        lms_wake;
    logic                        lms_valid;
    logic [31:0]                 lms_error;
    logic [95:0]                 lms_group_history;
    logic [95:0]                 lms_history;
    logic [4:0]                  lms_step;
    logic [2:0]                  lms_slot;
    logic                        delta_valid;
    logic                        delta_phase;
    logic [2:0]                  delta_slot;
    logic [37:0]                 delta_low;
    logic [37:0]                 delta_high;
    logic                        delta_write;

    function automatic logic [17:0] add_saturate_18(input logic [17:0] tap, input logic [18:0] delta);
        logic signed [19:0] total;
        total = signed'({{2{tap[17]}}, tap}) + signed'({delta[18], delta});
        if (total > 20'sd131071) begin
            return 18'h1ffff;
        end else if (total < -20'sd131072) begin
            return 18'h20000;
        end else begin
            return total[17:0];
        end
    endfunction

    function automatic logic [15:0] cancel_saturate_16(input logic [11:0] sample,
                                                       input logic signed [22:0] estimate);
        logic signed [23:0] difference;
        difference = signed'({{8{sample[11]}}, sample, 4'b0000}) - estimate;
        if (difference > 24'sd32767) begin
            return 16'h7fff;
        end else if (difference < -24'sd32768) begin
            return 16'h8000;
        end else begin
            return difference[15:0];
        end
    endfunction

    // group n mod G, apply group (n-3) mod G and slot n mod 3 of the next beat
    always_ff @(posedge clk) begin
        if (rst) begin
            group <= 3'd0;
            apply_select <= G'(1) << (G - 3);
            slot <= 3'b001;
        end else if (beat_valid) begin
            group <= group == 3'(G - 1) ? 3'd0 : group + 3'd1;
            apply_select <= {apply_select[G-2:0], apply_select[G-1]};
            slot <= {slot[1:0], slot[2]};
        end
    end

    // beat context, held for the frame
    always_ff @(posedge clk) begin
        if (beat_valid) begin
            frame_group <= group;
            frame_slot <= slot;
            frame_step <= cfg_step;
            frame_lms_en <= cfg_lms_en;
            rx_hold <= beat_rx;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_delay <= 4'd0;
        end else begin
            beat_delay <= {beat_delay[3:1], beat_valid};
        end
    end

    // transmit history, x[n-1-j] in history[j] until beat n is accepted
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int j = 0; j <= TAPS; j++) begin
                history[j] <= '0;
            end
        end else if (beat_valid) begin
            history[0] <= beat_tx;
            for (int j = 1; j <= TAPS; j++) begin
                history[j] <= history[j - 1];
            end
        end
    end

    // snapshot stream
    assign snap_valid = clip_valid;
    assign snap_tx = history[0];
    assign snap_rx = rx_hold;
    assign snap_flag = clip_flag;
    assign burst_end = clip_burst_end;

    // Apply of the update of beat n-3. The group to apply is kept one-hot, which keeps the select
    // off the path from the tap registers through the adders and back.
    for (genvar i = 0; i < 4; i++) begin : apply_lane
        logic [35:0] current;
        logic [37:0] delta;

        always_comb begin
            current = '0;
            for (int g = 0; g < G; g++) begin
                current = current | (taps[4 * g + i] & {36{apply_select[g]}});
            end
        end

        always_comb begin
            delta = '0;
            for (int s = 0; s < 3; s++) begin
                delta = delta | (hold[s][i] & {38{slot[s]}});
            end
        end

        assign applied[i] = {add_saturate_18(current[35:18], delta[37:19]),
                             add_saturate_18(current[17:0], delta[18:0])};
    end

    // tap registers, a reseed beats an apply of the same tap
    assign reseed_write = reseed_valid && solver_clock_on;

    for (genvar k = 0; k < TAPS; k++) begin : tap_cell
        always_ff @(posedge clk) begin
            if (rst) begin
                taps[k] <= '0;
            end else if (reseed_write && reseed_index == 5'(k)) begin
                taps[k] <= reseed_data;
            end else if (beat_valid && apply_select[k / 4]) begin
                taps[k] <= applied[k % 4];
            end
        end
    end

    // tap read port, 0 past the last tap
    always_comb begin
        tap_read = '0;
        for (int k = 0; k < TAPS; k++) begin
            if (tap_rd_index == 5'(k)) begin
                tap_read = taps[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        tap_rd_data <= tap_read;
    end

    // Estimate sequencing. A beat starts four tap cycles that always run to the end. A reseed
    // restarts them from the new taps, after a running beat sequence, so that a beat that comes
    // long after a reseed is not left with an estimate of the old taps.
    assign sequence_last = sequence_phase == 2'd3;

    always_ff @(posedge clk) begin
        if (rst) begin
            sequence_running <= 1'b0;
            sequence_from_beat <= 1'b0;
            sequence_phase <= 2'd0;
            refresh_pending <= 1'b0;
        end else if (beat_valid) begin
            sequence_running <= 1'b1;
            sequence_from_beat <= 1'b1;
            sequence_phase <= 2'd0;
            refresh_pending <= 1'b0;
        end else if (sequence_running && sequence_from_beat) begin
            sequence_running <= !sequence_last;
            sequence_phase <= sequence_phase + 2'd1;
            refresh_pending <= refresh_pending || reseed_write;
        end else if (refresh_pending || reseed_write) begin
            sequence_running <= 1'b1;
            sequence_from_beat <= 1'b0;
            sequence_phase <= 2'd0;
            refresh_pending <= 1'b0;
        end else if (sequence_running) begin
            sequence_running <= !sequence_last;
            sequence_phase <= sequence_phase + 2'd1;
        end
    end

    // operand select
    always_ff @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            acc_ready <= 1'b0;
        end else begin
            operand_valid <= sequence_running;
            product_valid <= operand_valid;
            acc_ready <= product_valid && product_phase == 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        operand_phase <= sequence_phase;
        product_phase <= operand_phase;
    end

    // products, accumulated over the four taps of each group
    for (genvar g = 0; g < G; g++) begin : group_lane
        logic signed [ACC_WIDTH-1:0] carry_re;
        logic signed [ACC_WIDTH-1:0] carry_im;

        always_ff @(posedge clk) begin
            for (int p = 0; p < 4; p++) begin
                if (sequence_phase == 2'(p)) begin
                    operand_tap[g] <= taps[4 * g + p];
                    operand_x[g] <= history[4 * g + p];
                end
            end
        end

        assign carry_re = product_phase == 2'd0 ? '0 : acc_re[g];
        assign carry_im = product_phase == 2'd0 ? '0 : acc_im[g];

        complex_multiplier #(
            .A_WIDTH  (18),
            .B_WIDTH  (12),
            .P_WIDTH  (ACC_WIDTH),
            .CONJUGATE(1'b0)
        ) u_multiplier (
            .clk (clk),
            .a_re(operand_tap[g][17:0]),
            .a_im(operand_tap[g][35:18]),
            .b_re(operand_x[g][11:0]),
            .b_im(operand_x[g][23:12]),
            .c_re(carry_re),
            .c_im(carry_im),
            .p_re(acc_re[g]),
            .p_im(acc_im[g])
        );
    end

    // y = (acc + 4096) >>> 13
    always_comb begin
        sum_re = SUM_WIDTH'(4096);
        sum_im = SUM_WIDTH'(4096);
        for (int g = 0; g < G; g++) begin
            sum_re = sum_re + SUM_WIDTH'(acc_re[g]);
            sum_im = sum_im + SUM_WIDTH'(acc_im[g]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            estimate_re <= '0;
            estimate_im <= '0;
        end else if (acc_ready) begin
            estimate_re <= sum_re[35:13];
            estimate_im <= sum_im[35:13];
        end
    end

    // cancelled sample, port registers and the error copy for the LMS
    assign cancelled_re = cancel_saturate_16(rx_hold[11:0], estimate_re);
    assign cancelled_im = cancel_saturate_16(rx_hold[23:12], estimate_im);

    always_ff @(posedge clk) begin
        if (rst) begin
            out_tvalid <= 1'b0;
            out_tdata <= '0;
            out_tuser <= 1'b0;
        end else begin
            out_tvalid <= beat_delay[4];
            if (beat_delay[4]) begin
                out_tdata <= {cancelled_im, cancelled_re};
                out_tuser <= clip_flag;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lms_valid <= 1'b0;
        end else begin
            lms_valid <= beat_delay[4] && frame_lms_en && !clip_flag;
        end
    end

    // x[n-1-k] of the four taps of the group of beat n
    always_comb begin
        lms_group_history = '0;
        for (int g = 0; g < G; g++) begin
            if (frame_group == 3'(g)) begin
                for (int i = 0; i < 4; i++) begin
                    lms_group_history[24 * i +: 24] = history[4 * g + i + 1];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_delay[4]) begin
            lms_error <= {cancelled_im, cancelled_re};
            lms_step <= frame_step;
            lms_slot <= frame_slot;
            lms_history <= lms_group_history;
        end
    end

    // LMS gate request. The last delta of a beat is written into its slot at the eleventh edge
    // after beat_valid and the gate follows lms_need one cycle late, so twelve cycles leave a
    // margin of two.
    always_ff @(posedge clk) begin
        if (rst) begin
            lms_busy <= 4'd0;
        end else if (beat_valid && cfg_lms_en) begin
            lms_busy <= 4'(LMS_BUSY_CYCLES);
        end else if (lms_busy != 4'd0) begin
            lms_busy <= lms_busy - 4'd1;
        end
    end

    assign lms_need = cfg_lms_en || lms_busy != 4'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            lms_on_q <= 1'b0;
        end else begin
            lms_on_q <= lms_clock_on;
        end
    end

    assign lms_wake = lms_clock_on && !lms_on_q;

    lms_update u_lms_update (
        .clk        (clk_lms),
        .rst        (rst),
        .wake       (lms_wake),
        .in_valid   (lms_valid),
        .in_error   (lms_error),
        .in_history (lms_history),
        .in_step    (lms_step),
        .in_slot    (lms_slot),
        .delta_valid(delta_valid),
        .delta_phase(delta_phase),
        .delta_slot (delta_slot),
        .delta_low  (delta_low),
        .delta_high (delta_high)
    );

    // holding slots, cleared as they are applied
    assign delta_write = delta_valid && lms_clock_on;

    for (genvar s = 0; s < 3; s++) begin : hold_slot
        for (genvar i = 0; i < 4; i++) begin : hold_lane
            always_ff @(posedge clk) begin
                if (rst) begin
                    hold[s][i] <= '0;
                end else if (delta_write && delta_slot[s] && delta_phase == 1'(i % 2)) begin
                    hold[s][i] <= i < 2 ? delta_low : delta_high;
                end else if (beat_valid && slot[s]) begin
                    hold[s][i] <= '0;
                end
            end
        end
    end

    // Deltas reach a slot between its clear and its next apply.
    assert property (@(posedge clk) disable iff (rst)
        !(delta_write && beat_valid && (delta_slot & slot) != 3'd0));

    // Beat sequences are never cut short, because beats are at least four cycles apart.
    assert property (@(posedge clk) disable iff (rst)
        !(beat_valid && sequence_running && sequence_from_beat && !sequence_last));

    // The gate closes only with the LMS pipeline empty.
    assert property (@(posedge clk) disable iff (rst) !(delta_valid && !lms_clock_on));

endmodule
