// Two snapshot sets and the reacquisition sequencer that fills them. A burst end or SOLVE starts a
// fill of 512 beats at the next beat with a clear flag, and the closed set is either discarded for
// more than 64 flagged rows and refilled, or handed to the solver. Requests that come during a fill
// or solve are kept as one pending request for after the solve. Each beat is written two edges
// after it arrives so that the set's clock gate can open, and solver reads return through
// per-macro registers on the set's gated clock.
module snapshot_unit (
    input  logic        clk,
    input  logic        rst,
    input  logic        clk_set_a,
    input  logic        clk_set_b,

    // beat stream, sampled three edges after the beat's edge at the pins
    input  logic        snap_valid,
    input  logic [23:0] snap_tx,
    input  logic [23:0] snap_rx,
    input  logic        snap_flag,
    input  logic        burst_end,

    // settings
    input  logic        cfg_reacq_en,
    input  logic [3:0]  cfg_sweeps,
    input  logic        cmd_solve,

    // solver
    output logic        solve_go,
    output logic        solve_set,
    output logic [3:0]  solve_sweeps,
    input  logic        solve_finish,
    input  logic        solve_aborted,
    input  logic        set_rd_en,
    input  logic [8:0]  set_rd_addr,
    output logic [24:0] set_rd_tx,
    output logic [24:0] set_rd_rx,

    // clock gates
    input  logic        set_a_clock_on,
    input  logic        set_b_clock_on,
    input  logic        solver_clock_on,
    output logic        set_a_need,
    output logic        set_b_need,
    output logic        solver_need,

    // status
    output logic        status_filling,
    output logic        status_solving,
    output logic        status_pending,
    output logic        status_set,
    output logic [7:0]  solve_count,
    output logic [7:0]  abort_count,
    output logic [7:0]  discard_count,
    output logic [19:0] solve_cycles
);

    // SOLVE_CYCLES runs from the pin edge of the 512th beat, which is three edges before we see it
    // close, to the edge that writes the last tap, which is the edge that samples solve_finish.
    // Loading SNAP_LATENCY + 1 at the close makes the count at that edge come out exact.
    localparam int SNAP_LATENCY = 3;
    localparam logic [19:0] CLOSE_COUNT = 20'(SNAP_LATENCY + 1);

    typedef enum logic [1:0] {
        IDLE,
        FILL,
        REFILL_WAIT,
        SOLVING
    } state_t;

    state_t      state;
    logic        armed;
    logic        pending;
    logic        next_set;
    logic        fill_set;
    logic [8:0]  fill_row;
    logic [6:0]  flagged_rows;
    logic [19:0] cycle_count;

    logic        request;
    logic        start;
    logic        take;
    logic        close;
    logic        too_many_flags;
    logic        finish;

    // requests and fill start
    assign request = (snap_valid && burst_end && cfg_reacq_en) || cmd_solve;
    assign start = snap_valid && !snap_flag
                   && (state == REFILL_WAIT || (state == IDLE && (armed || pending || request)));
    assign take = start || (state == FILL && snap_valid);
    assign close = state == FILL && snap_valid && fill_row == 9'd511;
    assign too_many_flags = flagged_rows > 7'd64 || (flagged_rows == 7'd64 && snap_flag);
    assign finish = state == SOLVING && solve_finish && solver_clock_on;

    // sequencer
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE, REFILL_WAIT: begin
                    if (start) begin
                        state <= FILL;
                    end
                end
                FILL: begin
                    if (close) begin
                        state <= too_many_flags ? REFILL_WAIT : SOLVING;
                    end
                end
                SOLVING: begin
                    if (finish) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // An idle request waits in armed for a beat with a clear flag. A refill leaves pending alone,
    // so a request from the discarded fill is still served after the refill's solve.
    always_ff @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
        end else if (start) begin
            armed <= 1'b0;
        end else if (request && state == IDLE) begin
            armed <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
        end else if (start && state == IDLE) begin
            pending <= 1'b0;
        end else if (request && (state == FILL || state == SOLVING)) begin
            pending <= 1'b1;
        end
    end

    // set selection, A first, alternating except for a refill
    always_ff @(posedge clk) begin
        if (rst) begin
            next_set <= 1'b0;
            fill_set <= 1'b0;
        end else if (start && state == IDLE) begin
            next_set <= !next_set;
            fill_set <= next_set;
        end
    end

    // row and flag counts
    always_ff @(posedge clk) begin
        if (rst) begin
            fill_row <= 9'd0;
        end else if (take) begin
            fill_row <= fill_row + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            flagged_rows <= 7'd0;
        end else if (state == FILL && snap_valid && snap_flag && flagged_rows != 7'd65) begin
            flagged_rows <= flagged_rows + 7'd1;
        end
    end

    // solve hand-off
    assign solve_go = state == SOLVING;
    assign solve_set = fill_set;

    always_ff @(posedge clk) begin
        if (rst) begin
            solve_sweeps <= 4'd8;
        end else if (close) begin
            solve_sweeps <= cfg_sweeps;
        end
    end

    // event counts and solve length
    always_ff @(posedge clk) begin
        if (close) begin
            cycle_count <= CLOSE_COUNT;
        end else if (state == SOLVING) begin
            cycle_count <= cycle_count + 20'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            solve_count <= 8'd0;
            abort_count <= 8'd0;
            discard_count <= 8'd0;
            solve_cycles <= 20'd0;
        end else begin
            if (close && too_many_flags) begin
                discard_count <= discard_count + 8'd1;
            end
            if (finish && solve_aborted) begin
                abort_count <= abort_count + 8'd1;
            end
            if (finish && !solve_aborted) begin
                solve_count <= solve_count + 8'd1;
                solve_cycles <= cycle_count;
            end
        end
    end

    assign status_filling = state == FILL;
    assign status_solving = state == SOLVING;
    assign status_pending = pending;
    assign status_set = fill_set;

    // write staging
    logic        write_pending;
    logic        write_now;
    logic [8:0]  write_row;
    logic [24:0] write_tx;
    logic [24:0] write_rx;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
            write_now <= 1'b0;
        end else begin
            write_pending <= take;
            write_now <= write_pending;
        end
    end

    // Loaded on every beat, so the wide enable does not wait for the fill decision.
    always_ff @(posedge clk) begin
        if (snap_valid) begin
            write_row <= fill_row;
            write_tx <= {snap_flag, snap_tx};
            write_rx <= {snap_flag, snap_rx};
        end
    end

    // gate requests
    assign set_a_need = !fill_set && (write_pending || solve_go);
    assign set_b_need = fill_set && (write_pending || solve_go);
    assign solver_need = solve_go;

    // macro access, fill writes and solver reads never overlap
    logic       read_now;
    logic [8:0] access_row;
    logic       access_a;
    logic       access_b;
    logic       ce_a_low;
    logic       ce_a_high;
    logic       ce_b_low;
    logic       ce_b_high;

    assign read_now = set_rd_en && solve_go;
    assign access_row = write_now ? write_row : set_rd_addr;
    assign access_a = !fill_set && (write_now || read_now);
    assign access_b = fill_set && (write_now || read_now);
    assign ce_a_low = access_a && !access_row[8];
    assign ce_a_high = access_a && access_row[8];
    assign ce_b_low = access_b && !access_row[8];
    assign ce_b_high = access_b && access_row[8];

    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] a_tx_low_rdata;
    logic [31:0] a_tx_high_rdata;
    logic [31:0] a_rx_low_rdata;
    logic [31:0] a_rx_high_rdata;
    logic [31:0] b_tx_low_rdata;
    logic [31:0] b_tx_high_rdata;
    logic [31:0] b_rx_low_rdata;
    logic [31:0] b_rx_high_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_256x32 u_set_a_tx_lo (
        .clk   (clk_set_a),
        .ce    (ce_a_low),
        .we    (write_now),
        .addr  (access_row[7:0]),
        .wdata ({7'd0, write_tx}),
        .rdata (a_tx_low_rdata)
    );

    sram_256x32 u_set_a_tx_hi (
        .clk   (clk_set_a),
        .ce    (ce_a_high),
        .we    (write_now),
        .addr  (access_row[7:0]),
        .wdata ({7'd0, write_tx}),
        .rdata (a_tx_high_rdata)
    );

    sram_256x32 u_set_a_rx_lo (
        .clk   (clk_set_a),
        .ce    (ce_a_low),
        .we    (write_now),
        .addr  (access_row[7:0]),
        .wdata ({7'd0, write_rx}),
        .rdata (a_rx_low_rdata)
    );

    sram_256x32 u_set_a_rx_hi (
        .clk   (clk_set_a),
        .ce    (ce_a_high),
        .we    (write_now),
        .addr  (access_row[7:0]),
        .wdata ({7'd0, write_rx}),
        .rdata (a_rx_high_rdata)
    );

    sram_256x32 u_set_b_tx_lo (
        .clk   (clk_set_b),
        .ce    (ce_b_low),
        .we    (write_now),
        .addr  (access_row[7:0]),
        .wdata ({7'd0, write_tx}),
        .rdata (b_tx_low_rdata)
    );

    sram_256x32 u_set_b_tx_hi (
        .clk   (clk_set_b),
        .ce    (ce_b_high),
        .we    (write_now),
        .addr  (access_row[7:0]),
        .wdata ({7'd0, write_tx}),
        .rdata (b_tx_high_rdata)
    );

    sram_256x32 u_set_b_rx_lo (
        .clk   (clk_set_b),
        .ce    (ce_b_low),
        .we    (write_now),
        .addr  (access_row[7:0]),
        .wdata ({7'd0, write_rx}),
        .rdata (b_rx_low_rdata)
    );

    sram_256x32 u_set_b_rx_hi (
        .clk   (clk_set_b),
        .ce    (ce_b_high),
        .we    (write_now),
        .addr  (access_row[7:0]),
        .wdata ({7'd0, write_rx}),
        .rdata (b_rx_high_rdata)
    );

    // read return, one register per macro on the set's own clock
    logic        read_a_low;
    logic        read_a_high;
    logic        read_b_low;
    logic        read_b_high;
    logic        read_upper;
    logic        read_upper_late;
    logic [24:0] a_tx_low_word;
    logic [24:0] a_tx_high_word;
    logic [24:0] a_rx_low_word;
    logic [24:0] a_rx_high_word;
    logic [24:0] b_tx_low_word;
    logic [24:0] b_tx_high_word;
    logic [24:0] b_rx_low_word;
    logic [24:0] b_rx_high_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_a_low <= 1'b0;
            read_a_high <= 1'b0;
            read_b_low <= 1'b0;
            read_b_high <= 1'b0;
        end else begin
            read_a_low <= read_now && !fill_set && !set_rd_addr[8];
            read_a_high <= read_now && !fill_set && set_rd_addr[8];
            read_b_low <= read_now && fill_set && !set_rd_addr[8];
            read_b_high <= read_now && fill_set && set_rd_addr[8];
        end
    end

    always_ff @(posedge clk) begin
        read_upper <= set_rd_addr[8];
        read_upper_late <= read_upper;
    end

    always_ff @(posedge clk_set_a) begin
        if (read_a_low) begin
            a_tx_low_word <= a_tx_low_rdata[24:0];
            a_rx_low_word <= a_rx_low_rdata[24:0];
        end
        if (read_a_high) begin
            a_tx_high_word <= a_tx_high_rdata[24:0];
            a_rx_high_word <= a_rx_high_rdata[24:0];
        end
    end

    always_ff @(posedge clk_set_b) begin
        if (read_b_low) begin
            b_tx_low_word <= b_tx_low_rdata[24:0];
            b_rx_low_word <= b_rx_low_rdata[24:0];
        end
        if (read_b_high) begin
            b_tx_high_word <= b_tx_high_rdata[24:0];
            b_rx_high_word <= b_rx_high_rdata[24:0];
        end
    end

    always_comb begin
        case ({fill_set, read_upper_late})
            2'b00: begin
                set_rd_tx = a_tx_low_word;
                set_rd_rx = a_rx_low_word;
            end
            2'b01: begin
                set_rd_tx = a_tx_high_word;
                set_rd_rx = a_rx_high_word;
            end
            2'b10: begin
                set_rd_tx = b_tx_low_word;
                set_rd_rx = b_rx_low_word;
            end
            default: begin
                set_rd_tx = b_tx_high_word;
                set_rd_rx = b_rx_high_word;
            end
        endcase
    end

    // gate coverage of every solver edge and every macro access
    solver_clocked: assert property (@(posedge clk) disable iff (rst) solve_go |=> solver_clock_on);
    set_a_solve_clocked: assert property (@(posedge clk) disable iff (rst)
                                          solve_go && !fill_set |=> set_a_clock_on);
    set_b_solve_clocked: assert property (@(posedge clk) disable iff (rst)
                                          solve_go && fill_set |=> set_b_clock_on);
    set_a_access_clocked: assert property (@(posedge clk) disable iff (rst)
                                           access_a |-> set_a_clock_on);
    set_b_access_clocked: assert property (@(posedge clk) disable iff (rst)
                                           access_b |-> set_b_clock_on);
    set_a_return_clocked: assert property (@(posedge clk) disable iff (rst)
                                           read_a_low || read_a_high |-> set_a_clock_on);
    set_b_return_clocked: assert property (@(posedge clk) disable iff (rst)
                                           read_b_low || read_b_high |-> set_b_clock_on);

    // reads only during a solve, never in a write cycle
    read_in_solve: assert property (@(posedge clk) disable iff (rst) set_rd_en |-> solve_go);
    read_write_apart: assert property (@(posedge clk) disable iff (rst) !(write_now && read_now));

endmodule
