// u[i] = sat_18((E*Q[i] + 2^33) >>> 34), real and imaginary parts
module solution_scale (
    input  logic               clk,
    input  logic               rst,
    input  logic               in_valid,
    input  logic               in_sweep_end,
    input  logic [4:0]         in_row,
    input  logic signed [41:0] in_error_real,
    input  logic signed [41:0] in_error_imag,
    input  logic [20:0]        in_reciprocal,
    output logic               out_valid,
    output logic               out_sweep_end,
    output logic [4:0]         out_row,
    output logic [35:0]        out_solution
);

    // Q is at least 2^17, so any |E| of 2^34 or more saturates u either way. Clamping E to
    // 35 bits here keeps the multiplier at 35x21 without changing a result.
    function automatic logic signed [34:0] clamp_error(input logic signed [41:0] error);
        if (error > 42'sd17179869183) begin
            return 35'sd17179869183;
        end
        if (error < -42'sd17179869184) begin
            return -35'sd17179869184;
        end
        return error[34:0];
    endfunction

    function automatic logic [17:0] saturate_18(input logic signed [22:0] value);
        if (value > 23'sd131071) begin
            return 18'h1ffff;
        end
        if (value < -23'sd131072) begin
            return 18'h20000;
        end
        return value[17:0];
    endfunction

    typedef struct packed {
        logic       valid;
        logic       sweep_end;
        logic [4:0] row;
    } token_t;

    token_t clamp_token;
    token_t real_token;
    token_t imag_token;
    token_t round_token;

    always_ff @(posedge clk) begin
        if (rst) begin
            clamp_token <= '0;
            real_token <= '0;
            imag_token <= '0;
            round_token <= '0;
        end else begin
            clamp_token <= '{in_valid, in_sweep_end, in_row};
            real_token <= clamp_token;
            imag_token <= real_token;
            round_token <= imag_token;
        end
    end

    // clamp
    logic signed [34:0] error_real;
    logic signed [34:0] error_imag;
    logic [20:0]        reciprocal;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            error_real <= clamp_error(in_error_real);
            error_imag <= clamp_error(in_error_imag);
            reciprocal <= in_reciprocal;
        end
    end

    // A row comes only every TAPS cycles, so one multiplier takes the real part and then the
    // imaginary part. It works on 7-bit slices of Q.
    logic signed [34:0] error_part;
    logic signed [7:0]  slice_low;
    logic signed [7:0]  slice_mid;
    logic signed [7:0]  slice_high;

    assign error_part = real_token.valid ? error_imag : error_real;
    assign slice_low = {1'b0, reciprocal[6:0]};
    assign slice_mid = {1'b0, reciprocal[13:7]};
    assign slice_high = {1'b0, reciprocal[20:14]};

    logic signed [42:0] partial_low;
    logic signed [42:0] partial_mid;
    logic signed [42:0] partial_high;

    always_ff @(posedge clk) begin
        partial_low <= error_part * slice_low;
        partial_mid <= error_part * slice_mid;
        partial_high <= error_part * slice_high;
    end

    // sum and round
    localparam logic signed [56:0] HALF = 57'sd1 <<< 33;

    logic signed [56:0] sum;
    logic signed [22:0] rounded;
    logic signed [22:0] real_rounded;
    logic signed [22:0] imag_rounded;

    assign sum = 57'(partial_low) + (57'(partial_mid) <<< 7) + (57'(partial_high) <<< 14) + HALF;
    assign rounded = 23'(sum >>> 34);

    always_ff @(posedge clk) begin
        if (real_token.valid) begin
            real_rounded <= rounded;
        end
        if (imag_token.valid) begin
            imag_rounded <= rounded;
        end
    end

    assign out_valid = round_token.valid;
    assign out_sweep_end = round_token.sweep_end;
    assign out_row = round_token.row;
    assign out_solution = {saturate_18(imag_rounded), saturate_18(real_rounded)};

endmodule
