// Reacquisition solver, on the solver's gated clock. We stream the closed set through a
// window of TAPS+1 rows in TAPS(TAPS+3)/4 passes, alternately forward and backward so that
// each pass starts on the rows the last one left, and each pass forms two entries of R or p
// on the two complex MACs in 512-TAPS cycles (37,712 cycles in all at 16 taps).
// Then we take the shift from the largest diagonal, read the diagonals back for their
// reciprocals at 17 cycles a tap, and copy in the taps through the filter's read port.
// Each sweep reads one matrix word a cycle, TAPS words a row with the u[i-1] term last, so
// the sweeps run back to back in TAPS^2 cycles each, and the reseed then writes u in TAPS
// cycles with solve_finish high beside the last tap (40,088 cycles after solve_go rises at
// 16 taps and 8 sweeps).
module reacq_solver #(
    parameter int TAPS = 16
) (
    input  logic        clk,
    input  logic        rst,

    // snapshot unit
    input  logic        solve_go,
    // the snapshot unit steers the read port to the set
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        solve_set,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]  solve_sweeps,
    output logic        solve_finish,
    output logic        solve_aborted,
    output logic        set_rd_en,
    output logic [8:0]  set_rd_addr,
    // the row flag is taken from the receive word
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [24:0] set_rd_tx,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [24:0] set_rd_rx,

    // cancellation filter
    output logic [4:0]  tap_rd_index,
    input  logic [35:0] tap_rd_data,
    output logic        reseed_valid,
    output logic [4:0]  reseed_index,
    output logic [35:0] reseed_data
);

    localparam int ENTRIES = TAPS * (TAPS + 3) / 2;

    typedef logic [$clog2(TAPS)-1:0]     tap_index_t;

    localparam logic [4:0] LAST_TAP = 5'(TAPS - 1);
    localparam logic [7:0] ENTRY_COUNT = 8'(ENTRIES);
    localparam logic [8:0] FIRST_USED_ROW = 9'(TAPS);
    localparam logic [8:0] LAST_ROW = 9'd511;
    localparam logic [8:0] UPWARD_START = 9'(TAPS + 1);
    localparam logic [8:0] DOWNWARD_START = 9'(510 - TAPS);

    typedef enum logic [2:0] {
        IDLE,
        FORM,
        SHIFT,
        RECIP,
        LOAD,
        SWEEP,
        RESEED,
        DONE
    } state_t;

    // One forming entry is the sum of conj(slot[conj_slot]) * slot[plain slot], where slot 0
    // is rs[m] and slot k is xs[m-k]. The plain slot is column_slot for R and 0 for p.
    // Entries run column by column (R[0][j] .. R[j][j], then p[j]), which is also their order
    // in the matrix macro, so the write address is a plain count.
    typedef struct packed {
        logic [4:0] conj_slot;
        logic [4:0] column_slot;
        logic       is_rhs;
    } entry_t;

    localparam entry_t FIRST_ENTRY = '{5'd1, 5'd1, 1'b0};

    // window positions of an entry's operands
    typedef struct packed {
        logic [4:0] conj_index;
        logic [4:0] plain_index;
        logic       plain_rx;
    } operand_select_t;

    typedef struct packed {
        logic shift;
        logic backward;
        logic product;
        logic first;
        logic last;
    } row_tag_t;

    typedef struct packed {
        logic product;
        logic first;
        logic last;
    } product_tag_t;

    typedef enum logic [1:0] {
        READ_NONE,
        READ_DIAGONAL,
        READ_RHS,
        READ_MATRIX
    } read_kind_t;

    typedef struct packed {
        read_kind_t kind;
        logic       conj;
        logic       last;
        logic       sweep_end;
        logic [4:0] column;
        logic [4:0] row;
    } read_token_t;

    typedef struct packed {
        logic       flag;
        logic [23:0] rx;
        logic [23:0] tx;
    } window_row_t;

    function automatic entry_t next_entry(input entry_t entry);
        entry_t result;
        result = entry;
        if (entry.is_rhs) begin
            result.conj_slot = 5'd1;
            result.column_slot = entry.column_slot + 5'd1;
            result.is_rhs = 1'b0;
        end else if (entry.conj_slot == entry.column_slot) begin
            result.is_rhs = 1'b1;
        end else begin
            result.conj_slot = entry.conj_slot + 5'd1;
        end
        return result;
    endfunction

    function automatic operand_select_t select_for(input entry_t entry);
        operand_select_t result;
        result.conj_index = 5'(TAPS) - entry.conj_slot;
        result.plain_index = 5'(TAPS) - entry.column_slot;
        result.plain_rx = entry.is_rhs;
        return result;
    endfunction

    // Column j of the matrix macro holds R[0][j] .. R[j][j] and then p[j], from j(j+3)/2 up.
    function automatic logic [7:0] column_base(input logic [4:0] column);
        logic [8:0] product;
        product = 9'(column) * (9'(column) + 9'd3);
        return 8'(product >> 1);
    endfunction

    function automatic logic [31:0] stored_part(input logic signed [35:0] sum);
        logic signed [35:0] quarter;
        quarter = sum >>> 2;
        if (quarter > 36'sd2147483647) begin
            return 32'h7fffffff;
        end
        if (quarter < -36'sd2147483648) begin
            return 32'h80000000;
        end
        return quarter[31:0];
    endfunction

    function automatic logic [17:0] ssat_18(input logic signed [31:0] value);
        if (value > 32'sd131071) begin
            return 18'h1ffff;
        end
        if (value < -32'sd131071) begin
            return 18'h20001;
        end
        return value[17:0];
    endfunction

    function automatic logic [23:0] ssat_24(input logic signed [31:0] value);
        if (value > 32'sd8388607) begin
            return 24'h7fffff;
        end
        if (value < -32'sd8388607) begin
            return 24'h800001;
        end
        return value[23:0];
    endfunction

    // least S with (dmax >>> S) < 2^17
    function automatic logic [3:0] shift_for(input logic [30:0] dmax);
        logic [3:0] shift;
        shift = 4'd0;
        for (int position = 17; position <= 30; position++) begin
            if (dmax[position]) begin
                shift = 4'(position - 16);
            end
        end
        return shift;
    endfunction

    state_t      state;
    logic [3:0]  sweeps;
    logic        start;

    logic        forming_done;
    logic        divider_done;
    logic [20:0] reciprocal;
    logic [4:0]  recip_index;
    logic        recip_issued;
    logic        recip_zero;
    logic [16:0] diag_value;
    logic        diag_is_zero;
    logic [4:0]  load_index;
    logic        sweep_reading;
    logic        scale_valid;
    logic        scale_sweep_end;
    // the top bit is unused below 17 taps
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]  scale_row;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [35:0] scale_solution;
    logic [4:0]  reseed_count;

    assign start = state == IDLE && solve_go;
    assign diag_is_zero = diag_value == 17'd0;

    // sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            sweeps <= 4'd1;
            recip_index <= '0;
            recip_issued <= 1'b0;
            recip_zero <= 1'b0;
            load_index <= '0;
            reseed_count <= '0;
            solve_finish <= 1'b0;
            solve_aborted <= 1'b0;
        end else begin
            solve_finish <= 1'b0;
            solve_aborted <= 1'b0;
            unique case (state)
                IDLE: begin
                    if (solve_go) begin
                        state <= FORM;
                        sweeps <= solve_sweeps;
                    end
                end
                FORM: begin
                    if (forming_done) begin
                        state <= SHIFT;
                    end
                end
                SHIFT: begin
                    state <= RECIP;
                    recip_index <= '0;
                    recip_issued <= 1'b0;
                    recip_zero <= 1'b0;
                end
                RECIP: begin
                    recip_issued <= 1'b1;
                    if (divider_done) begin
                        recip_issued <= 1'b0;
                        recip_zero <= recip_zero || diag_is_zero;
                        recip_index <= recip_index + 5'd1;
                        if (recip_index == LAST_TAP) begin
                            if (recip_zero || diag_is_zero) begin
                                state <= DONE;
                                solve_finish <= 1'b1;
                                solve_aborted <= 1'b1;
                            end else begin
                                state <= LOAD;
                                load_index <= '0;
                            end
                        end
                    end
                end
                LOAD: begin
                    load_index <= load_index + 5'd1;
                    if (load_index == LAST_TAP) begin
                        state <= SWEEP;
                    end
                end
                SWEEP: begin
                    if (scale_valid && scale_sweep_end) begin
                        state <= RESEED;
                        reseed_count <= '0;
                    end
                end
                RESEED: begin
                    reseed_count <= reseed_count + 5'd1;
                    if (reseed_count == LAST_TAP) begin
                        state <= DONE;
                        solve_finish <= 1'b1;
                    end
                end
                DONE: begin
                    // go stays high until the snapshot unit has seen the finish
                    if (!solve_go) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // forming reads
    logic        form_active;
    logic        form_turn;
    logic        form_backward;
    logic [8:0]  form_row;
    entry_t      form_first;
    entry_t      form_second;
    logic        form_end_row;
    logic        form_last_pass;
    row_tag_t    tag_issued;
    row_tag_t    tag_sent;
    row_tag_t    tag_arriving;
    product_tag_t tag_product;

    assign form_end_row = form_backward ? form_row == 9'd0 : form_row == LAST_ROW;
    assign form_last_pass = form_second.is_rhs && form_second.column_slot == 5'(TAPS);

    always_ff @(posedge clk) begin
        if (rst) begin
            form_active <= 1'b0;
            form_turn <= 1'b0;
            form_backward <= 1'b0;
            form_row <= '0;
            form_first <= FIRST_ENTRY;
            form_second <= next_entry(FIRST_ENTRY);
            set_rd_en <= 1'b0;
            set_rd_addr <= '0;
            tag_issued <= '0;
        end else begin
            set_rd_en <= 1'b0;
            tag_issued <= '0;
            if (start) begin
                form_active <= 1'b1;
                form_turn <= 1'b0;
                form_backward <= 1'b0;
                form_row <= '0;
                form_first <= FIRST_ENTRY;
                form_second <= next_entry(FIRST_ENTRY);
            end else if (form_active && form_turn) begin
                // The window already holds the rows of the new pass's first product.
                tag_issued.product <= 1'b1;
                tag_issued.first <= 1'b1;
                form_turn <= 1'b0;
            end else if (form_active) begin
                set_rd_en <= 1'b1;
                set_rd_addr <= form_row;
                tag_issued.shift <= 1'b1;
                tag_issued.backward <= form_backward;
                tag_issued.product <= form_backward || form_row >= FIRST_USED_ROW;
                tag_issued.first <= !form_backward && form_row == FIRST_USED_ROW;
                tag_issued.last <= form_end_row;
                if (!form_end_row) begin
                    form_row <= form_backward ? form_row - 9'd1 : form_row + 9'd1;
                end else if (form_last_pass) begin
                    form_active <= 1'b0;
                end else begin
                    form_first <= next_entry(form_second);
                    form_second <= next_entry(next_entry(form_second));
                    form_backward <= !form_backward;
                    form_turn <= 1'b1;
                    form_row <= form_backward ? UPWARD_START : DOWNWARD_START;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tag_sent <= '0;
            tag_arriving <= '0;
            tag_product <= '0;
        end else begin
            tag_sent <= tag_issued;
            tag_arriving <= tag_sent;
            tag_product <= '{tag_arriving.product, tag_arriving.first, tag_arriving.last};
        end
    end

    // Window of rows b .. b+TAPS at positions 0 .. TAPS. The product is always for row
    // m = b+TAPS, so operand positions do not depend on the direction of the pass.
    window_row_t window [0:TAPS];
    window_row_t incoming;

    assign incoming = '{set_rd_rx[24], set_rd_rx[23:0], set_rd_tx[23:0]};

    always_ff @(posedge clk) begin
        if (tag_arriving.shift) begin
            if (tag_arriving.backward) begin
                window[0] <= incoming;
                for (int position = 1; position <= TAPS; position++) begin
                    window[position] <= window[position - 1];
                end
            end else begin
                window[TAPS] <= incoming;
                for (int position = 0; position < TAPS; position++) begin
                    window[position] <= window[position + 1];
                end
            end
        end
    end

    // operand selection
    operand_select_t select_a;
    operand_select_t select_b;

    always_ff @(posedge clk) begin
        if (start) begin
            select_a <= select_for(FIRST_ENTRY);
            select_b <= select_for(next_entry(FIRST_ENTRY));
        end else if (tag_product.last) begin
            select_a <= select_for(form_first);
            select_b <= select_for(form_second);
        end
    end

    logic        mac_valid;
    logic        mac_first;
    logic        mac_last;
    logic [23:0] conj_a;
    logic [23:0] plain_a;
    logic [23:0] conj_b;
    logic [23:0] plain_b;

    assign mac_valid = tag_product.product && !window[TAPS].flag;
    assign mac_first = tag_product.product && tag_product.first;
    assign mac_last = tag_product.product && tag_product.last;
    always_comb begin
        conj_a = '0;
        plain_a = '0;
        conj_b = '0;
        plain_b = '0;
        for (int position = 0; position < TAPS; position++) begin
            if (select_a.conj_index == 5'(position)) begin
                conj_a = window[position].tx;
            end
            if (select_a.plain_index == 5'(position)) begin
                plain_a = window[position].tx;
            end
            if (select_b.conj_index == 5'(position)) begin
                conj_b = window[position].tx;
            end
            if (select_b.plain_index == 5'(position)) begin
                plain_b = window[position].tx;
            end
        end
        if (select_a.plain_rx) begin
            plain_a = window[TAPS].rx;
        end
        if (select_b.plain_rx) begin
            plain_b = window[TAPS].rx;
        end
    end

    logic signed [35:0] sum_a_real;
    logic signed [35:0] sum_a_imag;
    logic signed [35:0] sum_b_real;
    logic signed [35:0] sum_b_imag;
    logic               sum_done;
    /* verilator lint_off UNUSEDSIGNAL */
    logic               sum_b_done;
    /* verilator lint_on UNUSEDSIGNAL */

    complex_mac u_mac_a (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (mac_valid),
        .in_first   (mac_first),
        .in_last    (mac_last),
        .in_conj    (conj_a),
        .in_plain   (plain_a),
        .sum_real   (sum_a_real),
        .sum_imag   (sum_a_imag),
        .sum_done   (sum_done)
    );

    complex_mac u_mac_b (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (mac_valid),
        .in_first   (mac_first),
        .in_last    (mac_last),
        .in_conj    (conj_b),
        .in_plain   (plain_b),
        .sum_real   (sum_b_real),
        .sum_imag   (sum_b_imag),
        .sum_done   (sum_b_done)
    );

    // matrix macro port
    logic        ram_ce;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;
    logic [7:0]  write_count;
    logic        write_pending;
    logic [63:0] write_hold;
    logic        matrix_read;
    logic [7:0]  matrix_read_address;
    read_token_t matrix_read_token;
    read_token_t token_issued;
    read_token_t token_reading;
    read_token_t token_word;

    // The accumulators hold a pass's sums for one cycle only, so entry A goes to the macro
    // at once and entry B waits a cycle in write_hold.
    always_ff @(posedge clk) begin
        if (rst) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
            ram_addr <= '0;
            write_count <= '0;
            write_pending <= 1'b0;
            token_issued <= '0;
        end else begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
            write_pending <= 1'b0;
            token_issued <= '0;
            if (start) begin
                write_count <= '0;
            end else if (sum_done || write_pending) begin
                ram_ce <= 1'b1;
                ram_we <= 1'b1;
                ram_addr <= write_count;
                write_count <= write_count + 8'd1;
                write_pending <= sum_done;
            end else if (matrix_read) begin
                ram_ce <= 1'b1;
                ram_addr <= matrix_read_address;
                token_issued <= matrix_read_token;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sum_done) begin
            ram_wdata <= {stored_part(sum_a_imag), stored_part(sum_a_real)};
            write_hold <= {stored_part(sum_b_imag), stored_part(sum_b_real)};
        end else begin
            ram_wdata <= write_hold;
        end
    end

    assign forming_done = write_count == ENTRY_COUNT && !write_pending && !ram_we;

    sram_256x64 u_matrix_ram (
        .clk    (clk),
        .ce     (ram_ce),
        .we     (ram_we),
        .addr   (ram_addr),
        .wdata  (ram_wdata),
        .rdata  (ram_rdata)
    );

    // largest diagonal, taken as the diagonal words are written
    logic [7:0]  diag_address;
    logic [4:0]  diag_step;
    logic [30:0] dmax;
    logic [3:0]  shift_amount;

    always_ff @(posedge clk) begin
        if (start) begin
            diag_address <= '0;
            diag_step <= 5'd3;
            dmax <= '0;
        end else if (ram_we && ram_addr == diag_address) begin
            diag_address <= diag_address + 8'(diag_step);
            diag_step <= diag_step + 5'd1;
            if (ram_wdata[30:0] > dmax) begin
                dmax <= ram_wdata[30:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == SHIFT) begin
            shift_amount <= shift_for(dmax);
        end
    end

    // The macro output goes straight into matrix_word, and the scaling to A and b happens
    // in the next cycle.
    logic [63:0] matrix_word;

    always_ff @(posedge clk) begin
        matrix_word <= ram_rdata;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            token_reading <= '0;
            token_word <= '0;
        end else begin
            token_reading <= token_issued;
            token_word <= token_reading;
        end
    end

    logic signed [31:0] shifted_real;
    logic signed [31:0] shifted_imag;
    logic [17:0]        matrix_real;
    logic [17:0]        matrix_imag;
    logic [23:0]        rhs_real;
    logic [23:0]        rhs_imag;

    assign shifted_real = $signed(matrix_word[31:0]) >>> shift_amount;
    assign shifted_imag = $signed(matrix_word[63:32]) >>> shift_amount;
    assign matrix_real = ssat_18(shifted_real);
    assign matrix_imag = ssat_18(shifted_imag);
    assign rhs_real = ssat_24(shifted_real);
    assign rhs_imag = ssat_24(shifted_imag);

    // reciprocals
    logic diag_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            diag_ready <= 1'b0;
        end else begin
            diag_ready <= token_word.kind == READ_DIAGONAL;
        end
    end

    always_ff @(posedge clk) begin
        if (token_word.kind == READ_DIAGONAL) begin
            diag_value <= matrix_real[16:0];
        end
    end

    reciprocal_divider u_divider (
        .clk        (clk),
        .rst        (rst),
        .start      (diag_ready),
        .divisor    (diag_value),
        .done       (divider_done),
        .reciprocal (reciprocal)
    );

    logic [20:0] q_file [0:TAPS-1];

    always_ff @(posedge clk) begin
        if (state == RECIP && divider_done) begin
            q_file[tap_index_t'(recip_index)] <= reciprocal;
        end
    end

    // tap copy through the filter's read port, data one cycle after the index
    logic       load_issued;
    logic [4:0] load_issued_index;
    logic       load_arrived;
    // the top bit is unused below 17 taps
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] load_arrived_index;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        if (rst) begin
            tap_rd_index <= '0;
            load_issued <= 1'b0;
            load_issued_index <= '0;
            load_arrived <= 1'b0;
            load_arrived_index <= '0;
        end else begin
            load_issued <= state == LOAD;
            load_issued_index <= load_index;
            load_arrived <= load_issued;
            load_arrived_index <= load_issued_index;
            if (state == LOAD) begin
                tap_rd_index <= load_index;
            end
        end
    end

    // sweep reads, b[i] first and then j = i+1 .. TAPS-1, 0 .. i-1
    logic [3:0]  sweep_count;
    logic [4:0]  sweep_row;
    logic [4:0]  sweep_term;
    logic [4:0]  sweep_column;
    logic        sweep_last_term;
    logic        sweep_last_row;
    logic        sweep_last_sweep;
    logic        recip_read;
    read_token_t sweep_token;
    logic [7:0]  sweep_address;

    assign sweep_last_term = sweep_term == LAST_TAP;
    assign sweep_last_row = sweep_row == LAST_TAP;
    assign sweep_last_sweep = sweep_count == sweeps - 4'd1;

    function automatic logic [4:0] next_tap(input logic [4:0] tap);
        return tap == LAST_TAP ? 5'd0 : tap + 5'd1;
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            sweep_reading <= 1'b0;
            sweep_count <= '0;
            sweep_row <= '0;
            sweep_term <= '0;
            sweep_column <= '0;
        end else if (state == LOAD && load_index == LAST_TAP) begin
            sweep_reading <= 1'b1;
            sweep_count <= '0;
            sweep_row <= '0;
            sweep_term <= '0;
            sweep_column <= '0;
        end else if (sweep_reading) begin
            if (sweep_term == 5'd0) begin
                sweep_term <= 5'd1;
                sweep_column <= next_tap(sweep_row);
            end else if (!sweep_last_term) begin
                sweep_term <= sweep_term + 5'd1;
                sweep_column <= next_tap(sweep_column);
            end else begin
                sweep_term <= '0;
                sweep_row <= next_tap(sweep_row);
                if (sweep_last_row) begin
                    sweep_count <= sweep_count + 4'd1;
                    if (sweep_last_sweep) begin
                        sweep_reading <= 1'b0;
                    end
                end
            end
        end
    end

    always_comb begin
        sweep_token = '0;
        sweep_token.column = sweep_column;
        sweep_token.row = sweep_row;
        sweep_token.last = sweep_last_term;
        sweep_token.sweep_end = sweep_last_term && sweep_last_row && sweep_last_sweep;
        if (sweep_term == 5'd0) begin
            sweep_token.kind = READ_RHS;
            sweep_address = column_base(sweep_row) + 8'(sweep_row) + 8'd1;
        end else if (sweep_column < sweep_row) begin
            sweep_token.kind = READ_MATRIX;
            sweep_token.conj = 1'b1;
            sweep_address = column_base(sweep_row) + 8'(sweep_column);
        end else begin
            sweep_token.kind = READ_MATRIX;
            sweep_address = column_base(sweep_column) + 8'(sweep_row);
        end
    end

    assign recip_read = state == RECIP && !recip_issued;

    always_comb begin
        matrix_read = recip_read || sweep_reading;
        matrix_read_token = sweep_token;
        matrix_read_address = sweep_address;
        if (recip_read) begin
            matrix_read_token = '0;
            matrix_read_token.kind = READ_DIAGONAL;
            matrix_read_address = column_base(recip_index) + 8'(recip_index);
        end
    end

    // row sums and scaling
    logic [35:0]        u_file [0:TAPS-1];
    logic [4:0]         u_read_index;
    logic [35:0]        u_read;
    logic [20:0]        q_read;
    logic signed [41:0] error_real;
    logic signed [41:0] error_imag;
    logic               error_done;
    logic               error_sweep_end;
    logic [4:0]         error_row;

    assign u_read_index = state == RESEED ? reseed_count : token_word.column;

    always_comb begin
        u_read = '0;
        q_read = '0;
        for (int tap = 0; tap < TAPS; tap++) begin
            if (u_read_index == 5'(tap)) begin
                u_read = u_file[tap];
            end
            if (error_row == 5'(tap)) begin
                q_read = q_file[tap];
            end
        end
    end

    sweep_mac u_sweep_mac (
        .clk             (clk),
        .rst             (rst),
        .in_load         (token_word.kind == READ_RHS),
        .in_rhs          ({rhs_imag, rhs_real}),
        .in_valid        (token_word.kind == READ_MATRIX),
        .in_conj         (token_word.conj),
        .in_matrix       ({matrix_imag, matrix_real}),
        .in_solution     (u_read),
        .in_last         (token_word.last),
        .in_sweep_end    (token_word.sweep_end),
        .in_row          (token_word.row),
        .error_real      (error_real),
        .error_imag      (error_imag),
        .error_done      (error_done),
        .error_sweep_end (error_sweep_end),
        .error_row       (error_row)
    );

    // Row i+1 uses u[i] in its last term, TAPS cycles after row i's last read. The result
    // reaches u_file 11 cycles after that read, so TAPS must be at least 9.
    solution_scale u_scale (
        .clk             (clk),
        .rst             (rst),
        .in_valid        (error_done),
        .in_sweep_end    (error_sweep_end),
        .in_row          (error_row),
        .in_error_real   (error_real),
        .in_error_imag   (error_imag),
        .in_reciprocal   (q_read),
        .out_valid       (scale_valid),
        .out_sweep_end   (scale_sweep_end),
        .out_row         (scale_row),
        .out_solution    (scale_solution)
    );

    always_ff @(posedge clk) begin
        if (load_arrived) begin
            u_file[tap_index_t'(load_arrived_index)] <= tap_rd_data;
        end else if (scale_valid) begin
            u_file[tap_index_t'(scale_row)] <= scale_solution;
        end
    end

    // reseed
    always_ff @(posedge clk) begin
        if (rst) begin
            reseed_valid <= 1'b0;
            reseed_index <= '0;
            reseed_data <= '0;
        end else begin
            reseed_valid <= state == RESEED;
            if (state == RESEED) begin
                reseed_index <= reseed_count;
                reseed_data <= u_read;
            end
        end
    end

    // invariants
    assert property (@(posedge clk) disable iff (rst) sum_done |-> !write_pending);
    assert property (@(posedge clk) disable iff (rst) (sum_done || write_pending) |-> !matrix_read);
    assert property (@(posedge clk) disable iff (rst) load_arrived |-> !scale_valid);
    assert property (@(posedge clk) disable iff (rst) set_rd_en |-> state == FORM);

endmodule
