// APB4 register file on pclk, holding the settings image that config_sync carries to the core.
// Every access completes without wait states. We decode the setup cycle and make any write at its
// closing edge, and pready, pslverr and prdata are registered for the access cycle that follows.
module apb_registers #(
    parameter int TAPS = 16
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        core_in_reset,

    // APB4 completer
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    output logic        pready,
    output logic [31:0] prdata,
    output logic        pslverr,

    // settings image
    output logic        image_lms_en,
    output logic        image_reacq_en,
    output logic [10:0] image_guard,
    output logic [4:0]  image_step,
    output logic [3:0]  image_sweeps,
    output logic        image_written,
    output logic        solve_written,

    // status copies
    input  logic        cfg_pending,
    input  logic        status_filling,
    input  logic        status_solving,
    input  logic        status_pending,
    input  logic        status_set,
    input  logic [7:0]  solve_count,
    input  logic [7:0]  abort_count,
    input  logic [7:0]  discard_count,
    input  logic [7:0]  drop_count,
    input  logic [19:0] solve_cycles
);

    localparam logic [2:0] CTRL = 3'd0;
    localparam logic [2:0] GUARD = 3'd1;
    localparam logic [2:0] STEP = 3'd2;
    localparam logic [2:0] SWEEPS = 3'd3;
    localparam logic [2:0] STATUS = 3'd4;
    localparam logic [2:0] COUNTS = 3'd5;
    localparam logic [2:0] SOLVE_CYCLES = 3'd6;
    localparam logic [2:0] ID = 3'd7;

    logic [2:0]  word;
    logic        in_range;
    logic        core_register;
    logic        take;
    logic        error;
    logic        write;
    logic [3:0]  sweeps_written;
    logic [31:0] read_value;

    // decode
    assign word = paddr[4:2];
    assign in_range = paddr[11:5] == 7'd0;
    assign core_register = !word[2];
    assign take = psel && !(penable && pready);
    assign error = !in_range || (pwrite && (!core_register || core_in_reset));
    assign write = take && pwrite && !error;

    assign image_written = write;
    assign solve_written = write && word == CTRL && pstrb[1] && pwdata[8];

    // SWEEPS holds 1 to 12
    always_comb begin
        if (pwdata[3:0] == 4'd0) begin
            sweeps_written = 4'd1;
        end else if (pwdata[3:0] > 4'd12) begin
            sweeps_written = 4'd12;
        end else begin
            sweeps_written = pwdata[3:0];
        end
    end

    // settings image
    always_ff @(posedge clk) begin
        if (rst) begin
            image_lms_en <= 1'b0;
            image_reacq_en <= 1'b1;
            image_guard <= 11'd16;
            image_step <= 5'd14;
            image_sweeps <= 4'd8;
        end else if (write) begin
            case (word)
                CTRL: begin
                    if (pstrb[0]) begin
                        image_lms_en <= pwdata[0];
                        image_reacq_en <= pwdata[1];
                    end
                end
                GUARD: begin
                    if (pstrb[0]) begin
                        image_guard[7:0] <= pwdata[7:0];
                    end
                    if (pstrb[1]) begin
                        image_guard[10:8] <= pwdata[10:8];
                    end
                end
                STEP: begin
                    if (pstrb[0]) begin
                        image_step <= pwdata[4:0];
                    end
                end
                default: begin
                    if (pstrb[0]) begin
                        image_sweeps <= sweeps_written;
                    end
                end
            endcase
        end
    end

    // read data
    always_comb begin
        case (word)
            CTRL: read_value = {30'd0, image_reacq_en, image_lms_en};
            GUARD: read_value = {21'd0, image_guard};
            STEP: read_value = {27'd0, image_step};
            SWEEPS: read_value = {28'd0, image_sweeps};
            STATUS: read_value = {27'd0, cfg_pending, status_set, status_pending, status_solving,
                                  status_filling};
            COUNTS: read_value = {drop_count, discard_count, abort_count, solve_count};
            SOLVE_CYCLES: read_value = {12'd0, solve_cycles};
            ID: read_value = 32'(TAPS);
        endcase
    end

    // response
    always_ff @(posedge clk) begin
        if (rst) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            pready <= take;
            pslverr <= take && error;
            prdata <= take && !pwrite && !error ? read_value : 32'd0;
        end
    end

endmodule
