// conj(a)*b multiply-accumulate of 12-bit complex samples for the forming passes
module complex_mac (
    input  logic               clk,
    input  logic               rst,
    input  logic               in_valid,
    input  logic               in_first,
    input  logic               in_last,
    input  logic [23:0]        in_conj,
    input  logic [23:0]        in_plain,
    output logic signed [35:0] sum_real,
    output logic signed [35:0] sum_imag,
    output logic               sum_done
);

    // operands
    logic signed [11:0] a_real;
    logic signed [11:0] a_imag;
    logic signed [11:0] b_real;
    logic signed [11:0] b_imag;
    logic               operand_valid;
    logic               operand_first;
    logic               operand_last;

    always_ff @(posedge clk) begin
        a_real <= in_conj[11:0];
        a_imag <= in_conj[23:12];
        b_real <= in_plain[11:0];
        b_imag <= in_plain[23:12];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
        end else begin
            operand_valid <= in_valid;
            operand_first <= in_first;
            operand_last <= in_last;
        end
    end

    // products
    logic signed [23:0] product_rr;
    logic signed [23:0] product_ii;
    logic signed [23:0] product_ri;
    logic signed [23:0] product_ir;
    logic               product_valid;
    logic               product_first;
    logic               product_last;

    always_ff @(posedge clk) begin
        product_rr <= a_real * b_real;
        product_ii <= a_imag * b_imag;
        product_ri <= a_real * b_imag;
        product_ir <= a_imag * b_real;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
        end else begin
            product_valid <= operand_valid;
            product_first <= operand_first;
            product_last <= operand_last;
        end
    end

    // accumulate
    logic signed [35:0] start_real;
    logic signed [35:0] start_imag;
    logic signed [35:0] term_real;
    logic signed [35:0] term_imag;

    assign start_real = product_first ? 36'sd0 : sum_real;
    assign start_imag = product_first ? 36'sd0 : sum_imag;
    assign term_real = product_valid ? 36'(product_rr) + 36'(product_ii) : 36'sd0;
    assign term_imag = product_valid ? 36'(product_ri) - 36'(product_ir) : 36'sd0;

    always_ff @(posedge clk) begin
        sum_real <= start_real + term_real;
        sum_imag <= start_imag + term_imag;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_done <= 1'b0;
        end else begin
            sum_done <= product_last;
        end
    end

endmodule
