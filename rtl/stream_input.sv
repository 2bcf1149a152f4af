// Port registers for the transmit and receive streams, and the beat acceptance rule
module stream_input (
    input  logic        clk,
    input  logic        rst,
    input  logic        tx_tvalid,
    input  logic [23:0] tx_tdata,
    input  logic        rx_tvalid,
    input  logic [23:0] rx_tdata,
    output logic        beat_valid,
    output logic [23:0] beat_tx,
    output logic [23:0] beat_rx,
    output logic        drop
);

    logic        tx_valid_q;
    logic        rx_valid_q;
    logic [23:0] tx_data_q;
    logic [23:0] rx_data_q;
    logic [1:0]  frame_count;
    logic        accept;

    // port registers
    always_ff @(posedge clk) begin
        if (rst) begin
            tx_valid_q <= 1'b0;
            rx_valid_q <= 1'b0;
        end else begin
            tx_valid_q <= tx_tvalid;
            rx_valid_q <= rx_tvalid;
        end
    end

    always_ff @(posedge clk) begin
        tx_data_q <= tx_tdata;
        rx_data_q <= rx_tdata;
    end

    // frame rule
    assign accept = tx_valid_q && rx_valid_q && frame_count == 2'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_count <= 2'd0;
        end else if (accept) begin
            frame_count <= 2'd3;
        end else if (frame_count != 2'd0) begin
            frame_count <= frame_count - 2'd1;
        end
    end

    // accepted beat
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            drop <= 1'b0;
        end else begin
            beat_valid <= accept;
            drop <= (tx_valid_q || rx_valid_q) && !accept;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            beat_tx <= tx_data_q;
            beat_rx <= rx_data_q;
        end
    end

endmodule
