// SRAM chip enables and regional clocks against the work that needs them, bound into the block
// beside the testbench. Each rule reports its first miss only, so one run can list several.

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
    bit [3:0] reported = '0;

    task automatic miss(input int rule, input string text);
        if (!reported[rule]) begin
            reported[rule] = 1'b1;
            $error("%s", text);
        end
    endtask

    always @(posedge clk) begin
        if (rst || solver_idle) begin
            if (!rst && ce) begin
                miss(0, "matrix RAM enabled while the solver is idle");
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
                miss(1, $sformatf("matrix RAM enabled for %0d writes in a solve, expected %0d", writes, ENTRIES));
            end
            if (!solve_aborted && reads != TAPS + int'(sweeps) * TAPS * TAPS) begin
                miss(2, $sformatf("matrix RAM enabled for %0d reads in a solve of %0d sweeps, expected %0d",
                                  reads, sweeps, TAPS + int'(sweeps) * TAPS * TAPS));
            end
            if (solve_aborted && reads != TAPS) begin
                miss(3, $sformatf("matrix RAM enabled for %0d reads in an aborted solve, expected %0d", reads, TAPS));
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
    bit [4:0] reported = '0;

    task automatic miss(input int rule, input string text);
        if (!reported[rule]) begin
            reported[rule] = 1'b1;
            $error("set %s: %s", NAME, text);
        end
    endtask

    always @(posedge clk) begin
        if (!rst) begin
            if (ce[0] != ce[2] || ce[1] != ce[3]) begin
                miss(0, "transmit and receive macros of one half enabled apart");
            end
            if (ce[0] && ce[1]) begin
                miss(1, "both halves enabled at one edge");
            end
            if (|ce && sequencer_idle) begin
                miss(2, "snapshot RAM enabled while the sequencer is idle");
            end
            if (|ce && we && fill_set != SET) begin
                miss(3, $sformatf("snapshot RAM written while set %s fills", fill_set ? "B" : "A"));
            end
            if (|ce && !we && !(solve_go && fill_set == SET && set_rd_en && ce[1] == set_rd_upper)) begin
                miss(4, "snapshot RAM enabled with no write and no solver read of it");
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

// regional clocks, at the edges of the core clock root
module clock_enable_check #(
    parameter int LMS_STOP_EDGES = 16
) (
    input logic       root,
    input logic       rst,
    input logic       clk_lms,
    input logic       clk_set_a,
    input logic       clk_set_b,
    input logic       clk_solver,
    input logic       lms_en,
    input logic       solving,
    input logic       solved_set,
    input logic [1:0] set_written
);

    int lms_off_edges = 0;
    bit solving_before = 1'b0;
    int edges [4] = '{default: 0};
    bit [7:0] reported = '0;

    task automatic miss(input int rule, input string text);
        if (!reported[rule]) begin
            reported[rule] = 1'b1;
            $error("%s", text);
        end
    endtask

    // state one root edge back
    always @(posedge root) begin
        solving_before <= solving;
        if (rst || lms_en) begin
            lms_off_edges <= 0;
        end else if (lms_off_edges <= LMS_STOP_EDGES) begin
            lms_off_edges <= lms_off_edges + 1;
        end
    end

    always @(posedge clk_lms) begin
        edges[0] <= edges[0] + 1;
        if (!root) begin
            miss(0, "LMS clock rose apart from the core clock");
        end
        if (!rst && lms_off_edges > LMS_STOP_EDGES) begin
            miss(1, $sformatf("LMS clock still running %0d edges after LMS_EN was cleared", lms_off_edges));
        end
    end

    always @(posedge clk_set_a) begin
        edges[1] <= edges[1] + 1;
        if (!root) begin
            miss(2, "set A clock rose apart from the core clock");
        end
        if (!rst && !set_written[0] && !((solving || solving_before) && !solved_set)) begin
            miss(3, "set A clock ran with no write into set A and no solve of it");
        end
    end

    always @(posedge clk_set_b) begin
        edges[2] <= edges[2] + 1;
        if (!root) begin
            miss(4, "set B clock rose apart from the core clock");
        end
        if (!rst && !set_written[1] && !((solving || solving_before) && solved_set)) begin
            miss(5, "set B clock ran with no write into set B and no solve of it");
        end
    end

    always @(posedge clk_solver) begin
        edges[3] <= edges[3] + 1;
        if (!root) begin
            miss(6, "solver clock rose apart from the core clock");
        end
        if (!rst && !solving && !solving_before) begin
            miss(7, "solver clock ran with no solve in progress");
        end
    end

    final begin
        $display("RAM ENABLES clocks: edges LMS %0d, set A %0d, set B %0d, solver %0d",
                 edges[0], edges[1], edges[2], edges[3]);
    end

endmodule

bind apolda_sic clock_enable_check u_clock_enable_check (
    .root        (core_clk_root),
    .rst         (rst),
    .clk_lms     (clk_lms),
    .clk_set_a   (clk_set_a),
    .clk_set_b   (clk_set_b),
    .clk_solver  (clk_solver),
    .lms_en      (cfg_lms_en),
    .solving     (status_solving),
    .solved_set  (status_set),
    .set_written ({(u_snapshot_unit.u_set_b_tx_lo.u_macro.ce_in || u_snapshot_unit.u_set_b_tx_hi.u_macro.ce_in)
                       && u_snapshot_unit.u_set_b_tx_lo.u_macro.we_in,
                   (u_snapshot_unit.u_set_a_tx_lo.u_macro.ce_in || u_snapshot_unit.u_set_a_tx_hi.u_macro.ce_in)
                       && u_snapshot_unit.u_set_a_tx_lo.u_macro.we_in})
);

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
