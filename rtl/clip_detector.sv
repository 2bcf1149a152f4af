// Clip flag of each receive beat, held for four beats after the last sample near full scale
module clip_detector (
    input  logic        clk,
    input  logic        rst,
    input  logic        beat_valid,
    input  logic [23:0] beat_rx,
    input  logic [10:0] cfg_guard,
    output logic        flag_valid,
    output logic        flag,
    output logic        burst_end
);

    logic signed [11:0] sample_re;
    logic signed [11:0] sample_im;
    logic signed [11:0] upper;
    logic signed [11:0] lower;
    logic               near_re;
    logic               near_im;
    logic               raw;
    logic [3:0]         raw_history;
    logic               flag_next;

    // guard thresholds, 2047 - GUARD and -2048 + GUARD
    assign upper = signed'(12'h7ff - {1'b0, cfg_guard});
    assign lower = signed'(12'h800 + {1'b0, cfg_guard});

    assign sample_re = signed'(beat_rx[11:0]);
    assign sample_im = signed'(beat_rx[23:12]);

    assign near_re = sample_re >= upper || sample_re <= lower;
    assign near_im = sample_im >= upper || sample_im <= lower;
    assign raw = near_re || near_im;

    // hangover
    assign flag_next = raw || raw_history != 4'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            raw_history <= 4'd0;
            flag <= 1'b0;
            flag_valid <= 1'b0;
            burst_end <= 1'b0;
        end else begin
            flag_valid <= beat_valid;
            burst_end <= beat_valid && flag && !flag_next;
            if (beat_valid) begin
                raw_history <= {raw_history[2:0], raw};
                flag <= flag_next;
            end
        end
    end

endmodule
