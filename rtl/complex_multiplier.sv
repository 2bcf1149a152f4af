// Two-stage complex multiply-add, p = a * b + c, or a * conj(b) + c; c enters at the second stage
module complex_multiplier #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 12,
    parameter int P_WIDTH = 33,
    parameter bit CONJUGATE = 1'b0
) (
    input  logic                      clk,
    input  logic signed [A_WIDTH-1:0] a_re,
    input  logic signed [A_WIDTH-1:0] a_im,
    input  logic signed [B_WIDTH-1:0] b_re,
    input  logic signed [B_WIDTH-1:0] b_im,
    input  logic signed [P_WIDTH-1:0] c_re,
    input  logic signed [P_WIDTH-1:0] c_im,
    output logic signed [P_WIDTH-1:0] p_re,
    output logic signed [P_WIDTH-1:0] p_im
);

    // Each b is split into a signed upper half and an unsigned lower half. The first stage sums
    // the partial products of each half, and the second joins the halves, which evens out the
    // depth of the two stages.
    localparam int LOW_WIDTH = B_WIDTH / 2;
    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
    localparam int LOW_SUM_WIDTH = A_WIDTH + LOW_WIDTH + 2;
    localparam int HIGH_SUM_WIDTH = A_WIDTH + HIGH_WIDTH + 1;

    logic signed [LOW_WIDTH:0]          b_re_low;
    logic signed [LOW_WIDTH:0]          b_im_low;
    logic signed [HIGH_WIDTH-1:0]       b_re_high;
    logic signed [HIGH_WIDTH-1:0]       b_im_high;
    logic signed [LOW_SUM_WIDTH-1:0]    re_low;
    logic signed [LOW_SUM_WIDTH-1:0]    im_low;
    logic signed [HIGH_SUM_WIDTH-1:0]   re_high;
    logic signed [HIGH_SUM_WIDTH-1:0]   im_high;

    assign b_re_low = signed'({1'b0, b_re[LOW_WIDTH-1:0]});
    assign b_im_low = signed'({1'b0, b_im[LOW_WIDTH-1:0]});
    assign b_re_high = b_re[B_WIDTH-1:LOW_WIDTH];
    assign b_im_high = b_im[B_WIDTH-1:LOW_WIDTH];

    // partial sums
    if (CONJUGATE) begin : conjugate_b
        always_ff @(posedge clk) begin
            re_low <= LOW_SUM_WIDTH'(a_re * b_re_low) + LOW_SUM_WIDTH'(a_im * b_im_low);
            im_low <= LOW_SUM_WIDTH'(a_im * b_re_low) - LOW_SUM_WIDTH'(a_re * b_im_low);
            re_high <= HIGH_SUM_WIDTH'(a_re * b_re_high) + HIGH_SUM_WIDTH'(a_im * b_im_high);
            im_high <= HIGH_SUM_WIDTH'(a_im * b_re_high) - HIGH_SUM_WIDTH'(a_re * b_im_high);
        end
    end else begin : plain_b
        always_ff @(posedge clk) begin
            re_low <= LOW_SUM_WIDTH'(a_re * b_re_low) - LOW_SUM_WIDTH'(a_im * b_im_low);
            im_low <= LOW_SUM_WIDTH'(a_im * b_re_low) + LOW_SUM_WIDTH'(a_re * b_im_low);
            re_high <= HIGH_SUM_WIDTH'(a_re * b_re_high) - HIGH_SUM_WIDTH'(a_im * b_im_high);
            im_high <= HIGH_SUM_WIDTH'(a_im * b_re_high) + HIGH_SUM_WIDTH'(a_re * b_im_high);
        end
    end

    // join the halves and add c
    always_ff @(posedge clk) begin
        p_re <= (P_WIDTH'(re_high) <<< LOW_WIDTH) + P_WIDTH'(re_low) + c_re;
        p_im <= (P_WIDTH'(im_high) <<< LOW_WIDTH) + P_WIDTH'(im_low) + c_im;
    end

endmodule
