// Q = min(floor(2^34 / D), 2^21 - 1), two quotient bits a cycle, done 11 cycles after start
module reciprocal_divider (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [16:0] divisor,
    output logic        done,
    output logic [20:0] reciprocal
);

    // Divisors up to 2^13 give 2^21 or more and are clamped. For the others the quotient
    // has 21 bits. We run 22 steps from a remainder of 2^34 / 2^22 = 2^12, which is below D,
    // and the first quotient bit falls off the top.
    localparam logic [16:0] CLAMP_LIMIT = 17'd8192;
    localparam logic [16:0] FIRST_REMAINDER = 17'd4096;

    logic [16:0] divisor_hold;
    logic [16:0] remainder;
    logic [20:0] quotient;
    logic [3:0]  steps_left;
    logic        busy;
    logic        clamp;

    // two restoring steps
    logic [17:0] first_trial;
    logic [16:0] first_remainder;
    logic        first_bit;
    logic [17:0] second_trial;
    logic [16:0] second_remainder;
    logic        second_bit;

    always_comb begin
        first_trial = {remainder, 1'b0} - {1'b0, divisor_hold};
        first_bit = !first_trial[17];
        first_remainder = first_bit ? first_trial[16:0] : {remainder[15:0], 1'b0};
        second_trial = {first_remainder, 1'b0} - {1'b0, divisor_hold};
        second_bit = !second_trial[17];
        second_remainder = second_bit ? second_trial[16:0] : {first_remainder[15:0], 1'b0};
    end

    always_ff @(posedge clk) begin
        if (start) begin
            divisor_hold <= divisor;
            remainder <= FIRST_REMAINDER;
            quotient <= '0;
            clamp <= divisor <= CLAMP_LIMIT;
        end else if (busy) begin
            remainder <= second_remainder;
            quotient <= {quotient[18:0], first_bit, second_bit};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            steps_left <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                steps_left <= 4'd11;
            end else if (busy) begin
                steps_left <= steps_left - 4'd1;
                if (steps_left == 4'd1) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    assign reciprocal = clamp ? 21'h1fffff : quotient;

endmodule
