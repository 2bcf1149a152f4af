// Shifts a pattern through all eight scan chains of the netlist and compares what leaves
`timescale 1ns/1ps
module scan_shift_tb;

    `include "chains.svh"

    localparam int CHAINS = 8;
    localparam int PATTERN_BITS = 256;
    localparam real HALF_PERIOD_NS = 5.0;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        tx_tvalid = 1'b0;
    logic [23:0] tx_tdata = '0;
    logic        rx_tvalid = 1'b0;
    logic [23:0] rx_tdata = '0;
    logic        out_tvalid;
    logic [31:0] out_tdata;
    logic        out_tuser;
    logic        pclk = 1'b0;
    logic        presetn = 1'b1;
    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    logic [3:0]  pstrb = '0;
    logic [2:0]  pprot = '0;
    logic        pready;
    logic [31:0] prdata;
    logic        pslverr;
    logic        scan_clk = 1'b0;
    logic        scan_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    apolda_sic dut (.*);

    always #(HALF_PERIOD_NS) scan_clk = ~scan_clk;

    bit pattern [CHAINS][PATTERN_BITS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int longest;
    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        // pattern: a fixed 0011 head, then random bits
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
                pattern[chain][bit_index] = (bit_index < 4) ? bit_index[1] : $urandom_range(0, 1);
            end
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end

        // shift
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
        @(negedge scan_clk);
        for (int shift_edge = 1; shift_edge <= longest + PATTERN_BITS; shift_edge++) begin
            @(posedge scan_clk);
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int bit_index;
                logic expected;
                bit_index = shift_edge - CHAIN_LENGTH[chain];
                if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
                    expected = pattern[chain][bit_index] ^ CHAIN_PARITY[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 3) begin
                            $display("chain %0d: bit %0d came out as %b after %0d edges, expected %b",
                                     chain, bit_index, scan_out[chain], shift_edge, expected);
                        end
                    end
                end
                scan_in[chain] = (shift_edge < PATTERN_BITS) ? pattern[chain][shift_edge] : 1'b0;
            end
        end

        // verdict
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %4d flops, parity %0d, %0d bits compared, %0d mismatches",
                     chain, CHAIN_LENGTH[chain], CHAIN_PARITY[chain], compared[chain], mismatches[chain]);
        end
        if (mismatches.sum() != 0 || compared.sum() != CHAINS * PATTERN_BITS) begin
            $error("SCAN SHIFT FAIL: %0d mismatches", mismatches.sum());
        end else begin
            $display("SCAN SHIFT PASS: %0d bits through %0d chains", compared.sum(), CHAINS);
        end
        $finish;
    end

endmodule
