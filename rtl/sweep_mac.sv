// Gauss-Seidel row sum E = b*2^17 - sum of A[i][j]*u[j], one matrix word a cycle
module sweep_mac (
    input  logic               clk,
    input  logic               rst,
    input  logic               in_load,
    input  logic [47:0]        in_rhs,
    input  logic               in_valid,
    input  logic               in_conj,
    input  logic [35:0]        in_matrix,
    input  logic [35:0]        in_solution,
    input  logic               in_last,
    input  logic               in_sweep_end,
    input  logic [4:0]         in_row,
    output logic signed [41:0] error_real,
    output logic signed [41:0] error_imag,
    output logic               error_done,
    output logic               error_sweep_end,
    output logic [4:0]         error_row
);

    // operands
    logic signed [17:0] a_real;
    logic signed [17:0] a_imag;
    logic signed [17:0] u_real;
    logic signed [17:0] u_imag;
    logic signed [23:0] rhs_real;
    logic signed [23:0] rhs_imag;

    always_ff @(posedge clk) begin
        a_real <= in_matrix[17:0];
        a_imag <= in_matrix[35:18];
        u_real <= in_solution[17:0];
        u_imag <= in_solution[35:18];
        if (in_load) begin
            rhs_real <= in_rhs[23:0];
            rhs_imag <= in_rhs[47:24];
        end
    end

    typedef struct packed {
        logic       load;
        logic       valid;
        logic       last;
        logic       sweep_end;
        logic [4:0] row;
    } token_t;

    token_t operand_token;
    token_t product_token;
    token_t term_token;
    logic   operand_conj;
    logic   product_conj;

    always_ff @(posedge clk) begin
        if (rst) begin
            operand_token <= '0;
            product_token <= '0;
            term_token <= '0;
        end else begin
            operand_token <= '{in_load, in_valid, in_last, in_sweep_end, in_row};
            product_token <= operand_token;
            term_token <= product_token;
        end
    end

    always_ff @(posedge clk) begin
        operand_conj <= in_conj;
        product_conj <= operand_conj;
    end

    // Each 18x18 product is split on u into a signed high and an unsigned low half, so the
    // multiply fits two stages: half products here, their sum in the next stage.
    logic signed [8:0]  u_real_high;
    logic signed [9:0]  u_real_low;
    logic signed [8:0]  u_imag_high;
    logic signed [9:0]  u_imag_low;

    assign u_real_high = u_real[17:9];
    assign u_real_low = {1'b0, u_real[8:0]};
    assign u_imag_high = u_imag[17:9];
    assign u_imag_low = {1'b0, u_imag[8:0]};

    logic signed [26:0] rr_high;
    logic signed [27:0] rr_low;
    logic signed [26:0] ii_high;
    logic signed [27:0] ii_low;
    logic signed [26:0] ri_high;
    logic signed [27:0] ri_low;
    logic signed [26:0] ir_high;
    logic signed [27:0] ir_low;

    always_ff @(posedge clk) begin
        rr_high <= a_real * u_real_high;
        rr_low <= a_real * u_real_low;
        ii_high <= a_imag * u_imag_high;
        ii_low <= a_imag * u_imag_low;
        ri_high <= a_real * u_imag_high;
        ri_low <= a_real * u_imag_low;
        ir_high <= a_imag * u_real_high;
        ir_low <= a_imag * u_real_low;
    end

    // complex term, conjugated for entries below the diagonal
    logic signed [35:0] rr;
    logic signed [35:0] ii;
    logic signed [35:0] ri;
    logic signed [35:0] ir;
    logic signed [35:0] term_real;
    logic signed [35:0] term_imag;

    assign rr = (36'(rr_high) <<< 9) + 36'(rr_low);
    assign ii = (36'(ii_high) <<< 9) + 36'(ii_low);
    assign ri = (36'(ri_high) <<< 9) + 36'(ri_low);
    assign ir = (36'(ir_high) <<< 9) + 36'(ir_low);

    always_ff @(posedge clk) begin
        if (product_conj) begin
            term_real <= rr + ii;
            term_imag <= ri - ir;
        end else begin
            term_real <= rr - ii;
            term_imag <= ri + ir;
        end
    end

    // accumulate
    always_ff @(posedge clk) begin
        if (term_token.load) begin
            error_real <= 42'(rhs_real) <<< 17;
            error_imag <= 42'(rhs_imag) <<< 17;
        end else if (term_token.valid) begin
            error_real <= error_real - 42'(term_real);
            error_imag <= error_imag - 42'(term_imag);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            error_done <= 1'b0;
            error_sweep_end <= 1'b0;
            error_row <= '0;
        end else begin
            error_done <= term_token.last;
            error_sweep_end <= term_token.last && term_token.sweep_end;
            error_row <= term_token.row;
        end
    end

endmodule
