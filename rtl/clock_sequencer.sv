// One enable flop per regional clock gate, with the core reset forcing every gate open
module clock_sequencer (
    input  logic clk,
    input  logic rst,
    input  logic lms_need,
    input  logic set_a_need,
    input  logic set_b_need,
    input  logic solver_need,
    output logic lms_clock_on,
    output logic set_a_clock_on,
    output logic set_b_clock_on,
    output logic solver_clock_on,
    output logic lms_enable,
    output logic set_a_enable,
    output logic set_b_enable,
    output logic solver_enable
);

    always_ff @(posedge clk) begin
        if (rst) begin
            lms_clock_on <= 1'b0;
            set_a_clock_on <= 1'b0;
            set_b_clock_on <= 1'b0;
            solver_clock_on <= 1'b0;
        end else begin
            lms_clock_on <= lms_need;
            set_a_clock_on <= set_a_need;
            set_b_clock_on <= set_b_need;
            solver_clock_on <= solver_need;
        end
    end

    // Gated regions take their synchronous reset, so every gate stays open while rst is high.
    assign lms_enable = lms_clock_on | rst;
    assign set_a_enable = set_a_clock_on | rst;
    assign set_b_enable = set_b_clock_on | rst;
    assign solver_enable = solver_clock_on | rst;

endmodule
