// LMS step for the four taps of one group, on the gated LMS clock.
// Each beat brings its error o[n], the transmit samples x[n-1-k] of its group and its STEP.
// Two complex multipliers form o[n] * conj(x) plus the rounding constant, two taps each over two
// cycles. The sum is shifted right by STEP and clamped to 19 bits, which is all that the
// saturating add in the filter needs.
module lms_update (
    input  logic        clk,
    input  logic        rst,
    input  logic        wake,
    input  logic        in_valid,
    input  logic [31:0] in_error,
    input  logic [95:0] in_history,
    input  logic [4:0]  in_step,
    input  logic [2:0]  in_slot,
    output logic        delta_valid,
    output logic        delta_phase,
    output logic [2:0]  delta_slot,
    output logic [37:0] delta_low,
    output logic [37:0] delta_high
);

    localparam int P_WIDTH = 33;

    logic                      clear;
    logic                      operand_valid;
    logic                      operand_phase;
    logic [31:0]               error_q;
    logic [4:0]                step_low;
    logic [4:0]                step_high;
    logic [13:0]               mask_low;
    logic [13:0]               mask_high;
    logic [13:0]               upper_mask;
    logic [2:0]                slot_q;
    logic signed [P_WIDTH-1:0] round_q;
    logic [23:0]               x_low;
    logic [23:0]               x_high;
    logic                      product_valid;
    logic                      product_phase;
    logic                      sum_valid;
    logic                      sum_phase;
    logic signed [P_WIDTH-1:0] low_re;
    logic signed [P_WIDTH-1:0] low_im;
    logic signed [P_WIDTH-1:0] high_re;
    logic signed [P_WIDTH-1:0] high_im;

    // The clamp is found from the unshifted value, beside the shifter: value >>> step leaves the
    // 19-bit range exactly when a bit from 18 + step up differs from the sign.
    function automatic logic [18:0] shift_clamp(input logic signed [P_WIDTH-1:0] value,
                                                input logic [4:0] step,
                                                input logic [13:0] mask);
        logic [18:0] shifted;
        logic        above;
        logic        below;
        shifted = 19'(value >>> step);
        above = !value[P_WIDTH-1] && (value[31:18] & mask) != 14'd0;
        below = value[P_WIDTH-1] && (value[31:18] | ~mask) != 14'h3fff;
        if (above) begin
            return 19'h3ffff;
        end else if (below) begin
            return 19'h40000;
        end else begin
            return shifted;
        end
    endfunction

    // A gate that reopens finds the valid flags as it left them, so its first edge clears them.
    assign clear = rst || wake;

    // operands, taps 0 and 2 first, then 1 and 3
    always_ff @(posedge clk) begin
        if (clear) begin
            operand_valid <= 1'b0;
            operand_phase <= 1'b0;
        end else begin
            operand_valid <= in_valid || (operand_valid && !operand_phase);
            operand_phase <= !in_valid && operand_valid && !operand_phase;
        end
    end

    // bits 18 + step and up
    always_comb begin
        for (int j = 0; j < 14; j++) begin
            upper_mask[j] = 5'(j) >= in_step;
        end
    end

    // Each multiplier gets its own copy of the step, to halve the fanout into the shifters.
    always_ff @(posedge clk) begin
        if (in_valid) begin
            error_q <= in_error;
            step_low <= in_step;
            step_high <= in_step;
            mask_low <= upper_mask;
            mask_high <= upper_mask;
            slot_q <= in_slot;
            round_q <= in_step == 5'd0 ? '0 : P_WIDTH'(1) << (in_step - 5'd1);
        end
    end

    always_ff @(posedge clk) begin
        x_low <= in_valid ? in_history[23:0] : in_history[47:24];
        x_high <= in_valid ? in_history[71:48] : in_history[95:72];
    end

    // products with the rounding constant
    complex_multiplier #(
        .A_WIDTH  (16),
        .B_WIDTH  (12),
        .P_WIDTH  (P_WIDTH),
        .CONJUGATE(1'b1)
    ) u_multiplier_low (
        .clk (clk),
        .a_re(error_q[15:0]),
        .a_im(error_q[31:16]),
        .b_re(x_low[11:0]),
        .b_im(x_low[23:12]),
        .c_re(round_q),
        .c_im(round_q),
        .p_re(low_re),
        .p_im(low_im)
    );

    complex_multiplier #(
        .A_WIDTH  (16),
        .B_WIDTH  (12),
        .P_WIDTH  (P_WIDTH),
        .CONJUGATE(1'b1)
    ) u_multiplier_high (
        .clk (clk),
        .a_re(error_q[15:0]),
        .a_im(error_q[31:16]),
        .b_re(x_high[11:0]),
        .b_im(x_high[23:12]),
        .c_re(round_q),
        .c_im(round_q),
        .p_re(high_re),
        .p_im(high_im)
    );

    always_ff @(posedge clk) begin
        if (clear) begin
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
            sum_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_phase <= operand_phase;
        sum_phase <= product_phase;
    end

    // step shift and clamp
    always_ff @(posedge clk) begin
        if (clear) begin
            delta_valid <= 1'b0;
        end else begin
            delta_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        delta_phase <= sum_phase;
        delta_slot <= slot_q;
        delta_low <= {shift_clamp(low_im, step_low, mask_low), shift_clamp(low_re, step_low, mask_low)};
        delta_high <= {shift_clamp(high_im, step_high, mask_high), shift_clamp(high_re, step_high, mask_high)};
    end

endmodule
