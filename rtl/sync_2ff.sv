// Two-stage synchronizer for one level or toggle from another clock domain
module sync_2ff (
    input  logic clk,
    input  logic rst,
    input  logic d,
    output logic q
);

    logic stage1;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1 <= 1'b0;
            q <= 1'b0;
        end else begin
            stage1 <= d;
            q <= stage1;
        end
    end

endmodule
