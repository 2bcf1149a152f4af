// Reset synchronizer, asserted at once by rst_n and released on the second clock edge after it rises
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst_n_sync
);

    logic stage1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            rst_n_sync <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            rst_n_sync <= stage1;
        end
    end

endmodule
