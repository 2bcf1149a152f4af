// SRAM chip enables against the accesses that need them, bound into the block beside the testbench

// matrix macro, at its own clock edges
module matrix_enable_check #(
    parameter int TAPS = 16
) (
    input logic       clk,
    input logic       rst,
    input logic       ce,
    input logic       we,
    input logic       solver_idle,
    input logic       solve_finish,
    input logic       solve_aborted,
    input logic [3:0] sweeps
);

    localparam int ENTRIES = TAPS * (TAPS + 3) / 2;

    int writes = 0;
    int reads = 0;
    int solves_checked = 0;

    always @(posedge clk) begin
        if (rst || solver_idle) begin
            if (!rst && ce) begin
                $error("matrix RAM enabled while the solver is idle");
            end
            writes <= 0;
            reads <= 0;
        end else begin
            if (ce && we) begin
                writes <= writes + 1;
            end
            if (ce && !we) begin
                reads <= reads + 1;
            end
        end

        // The finish flag is sampled in DONE, after the last access of the solve.
        if (!rst && solve_finish) begin
            if (writes != ENTRIES) begin
                $error("matrix RAM enabled for %0d writes in a solve, expected %0d", writes, ENTRIES);
            end
            if (!solve_aborted && reads != TAPS + int'(sweeps) * TAPS * TAPS) begin
                $error("matrix RAM enabled for %0d reads in a solve of %0d sweeps, expected %0d",
                       reads, sweeps, TAPS + int'(sweeps) * TAPS * TAPS);
            end
            if (solve_aborted && reads != TAPS) begin
                $error("matrix RAM enabled for %0d reads in an aborted solve, expected %0d", reads, TAPS);
            end
            solves_checked <= solves_checked + 1;
        end
    end

    final begin
        $display("RAM ENABLES matrix: solves %0d", solves_checked);
    end

endmodule

// the four macros of one snapshot set (transmit low and high, receive low and high), at the set's clock edges
module snapshot_enable_check #(
    parameter bit SET = 1'b0
) (
    input logic       clk,
    input logic       rst,
    input logic [3:0] ce,
    input logic       we,
    input logic       sequencer_idle,
    input logic       fill_set,
    input logic       solve_go,
    input logic       set_rd_en,
    input logic       set_rd_upper
);

    localparam string NAME = SET ? "B" : "A";

    int writes = 0;
    int reads = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (ce[0] != ce[2] || ce[1] != ce[3]) begin
                $error("set %s: transmit and receive macros of one half enabled apart", NAME);
            end
            if (ce[0] && ce[1]) begin
                $error("set %s: both halves enabled at one edge", NAME);
            end
            if (|ce && sequencer_idle) begin
                $error("set %s: snapshot RAM enabled while the sequencer is idle", NAME);
            end
            if (|ce && we && fill_set != SET) begin
                $error("set %s: snapshot RAM written while set %s fills", NAME, fill_set ? "B" : "A");
            end
            if (|ce && !we && !(solve_go && fill_set == SET && set_rd_en && ce[1] == set_rd_upper)) begin
                $error("set %s: snapshot RAM enabled with no write and no solver read of it", NAME);
            end
            if (|ce && we) begin
                writes <= writes + 1;
            end
            if (|ce && !we) begin
                reads <= reads + 1;
            end
        end
    end

    final begin
        $display("RAM ENABLES set %s: writes %0d, reads %0d", NAME, writes, reads);
    end

endmodule

bind reacq_solver matrix_enable_check #(
    .TAPS (TAPS)
) u_matrix_enable_check (
    .clk           (u_matrix_ram.u_macro.clk),
    .rst           (rst),
    .ce            (u_matrix_ram.u_macro.ce_in),
    .we            (u_matrix_ram.u_macro.we_in),
    .solver_idle   (state == IDLE || state == DONE),
    .solve_finish  (solve_finish),
    .solve_aborted (solve_aborted),
    .sweeps        (sweeps)
);

bind snapshot_unit snapshot_enable_check #(
    .SET (1'b0)
) u_set_a_enable_check (
    .clk            (u_set_a_tx_lo.u_macro.clk),
    .rst            (rst),
    .ce             ({u_set_a_rx_hi.u_macro.ce_in, u_set_a_rx_lo.u_macro.ce_in,
                      u_set_a_tx_hi.u_macro.ce_in, u_set_a_tx_lo.u_macro.ce_in}),
    .we             (u_set_a_tx_lo.u_macro.we_in),
    .sequencer_idle (state == IDLE),
    .fill_set       (fill_set),
    .solve_go       (solve_go),
    .set_rd_en      (set_rd_en),
    .set_rd_upper   (set_rd_addr[8])
);

bind snapshot_unit snapshot_enable_check #(
    .SET (1'b1)
) u_set_b_enable_check (
    .clk            (u_set_b_tx_lo.u_macro.clk),
    .rst            (rst),
    .ce             ({u_set_b_rx_hi.u_macro.ce_in, u_set_b_rx_lo.u_macro.ce_in,
                      u_set_b_tx_hi.u_macro.ce_in, u_set_b_tx_lo.u_macro.ce_in}),
    .we             (u_set_b_tx_lo.u_macro.we_in),
    .sequencer_idle (state == IDLE),
    .fill_set       (fill_set),
    .solve_go       (solve_go),
    .set_rd_en      (set_rd_en),
    .set_rd_upper   (set_rd_addr[8])
);
