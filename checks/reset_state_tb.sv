// Four-state run of a netlist through both resets, for unknown control outputs and reset flops
`timescale 1ns/1ps
module reset_state_tb;

    localparam real CORE_HALF_NS = 0.4705;
    localparam real APB_HALF_NS = 5.0;
    localparam real SCAN_HALF_NS = 5.0;
    localparam real RESET_NS = 60.0;
    localparam real GATE_WINDOW_NS = 10.0;
    localparam int RUN_CYCLES = 300;
    localparam int REGIONS = 5;
    localparam int GATES = REGIONS - 1;
    localparam int SHOWN = 5;

    `include "flops.svh"

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        tx_tvalid = 1'b0;
    logic [23:0] tx_tdata = '0;
    logic        rx_tvalid = 1'b0;
    logic [23:0] rx_tdata = '0;
    logic        out_tvalid;
    logic [31:0] out_tdata;
    logic        out_tuser;
    logic        pclk = 1'b0;
    logic        presetn = 1'b0;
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
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    apolda_sic dut (.*);

    always #(CORE_HALF_NS) core_clk = ~core_clk;
    always #(APB_HALF_NS) pclk = ~pclk;
    always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

    // control outputs, sampled on the falling edge of their own clock once the resets are released
    bit released = 1'b0;
    int core_samples = 0;
    int apb_samples = 0;
    int unknown_outputs = 0;

    task automatic sample(string name, logic [7:0] value);
        if ($isunknown(value)) begin
            unknown_outputs++;
            if (unknown_outputs <= SHOWN) $display("%t: %s is %b", $realtime, name, value);
        end
    endtask

    always @(negedge core_clk) begin
        if (released) begin
            core_samples++;
            sample("out_tvalid", out_tvalid);
            sample("out_tuser", out_tuser);
            sample("scan_out", scan_out);
        end
    end

    always @(negedge pclk) begin
        if (released) begin
            apb_samples++;
            sample("pready", pready);
            sample("pslverr", pslverr);
        end
    end

    // Every gate must pass every core_clk edge while the core reset is held, so that its
    // region takes the synchronous reset. The window leaves the first cycles to the synchronizer.
    bit gate_window = 1'b0;
    int core_edges = 0;
    int gate_edges [GATES];

    initial begin
        #(GATE_WINDOW_NS) gate_window = 1'b1;
    end

    always @(posedge core_clk) begin
        if (gate_window && !released) core_edges++;
    end

    for (genvar gate = 0; gate < GATES; gate++) begin : gate_count
        always @(posedge gate_clock[gate]) begin
            if (gate_window && !released) gate_edges[gate]++;
        end
    end

    function automatic string pad(string text, int width);
        while (text.len() < width) text = {text, " "};
        return text;
    endfunction

    // flops
    int flops [REGIONS][2];
    int unknown [REGIONS][2];

    function automatic void check_flop(int region, bit has_reset, logic value, string name);
        flops[region][has_reset]++;
        if ($isunknown(value)) begin
            unknown[region][has_reset]++;
            if (has_reset && unknown[region][has_reset] <= SHOWN) begin
                $display("unknown after reset: %s (%s)", name, REGION_NAME[region]);
            end
        end
    endfunction

    initial begin
        int failures;

        #(RESET_NS);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        released = 1'b1;
        repeat (RUN_CYCLES) @(posedge core_clk);
        @(negedge core_clk);

        check_all_flops();

        $display("control outputs: %0d core and %0d pclk samples, %0d unknown",
                 core_samples, apb_samples, unknown_outputs);
        failures = unknown_outputs;

        // Flops without a reset hold data until their first load, so only reset flops count.
        $display("%s %7s %9s %11s %9s %12s", pad("region", 14), "flops", "unknown", "with reset", "unknown",
                 "reset edges");
        for (int region = 0; region < REGIONS; region++) begin
            int edges;
            edges = (region == 0) ? core_edges : gate_edges[region - 1];
            $display("%s %7d %9d %11d %9d %6d of %0d", pad(REGION_NAME[region], 14),
                     flops[region][0] + flops[region][1], unknown[region][0] + unknown[region][1],
                     flops[region][1], unknown[region][1], edges, core_edges);
            failures += unknown[region][1];
            if (edges != core_edges) failures++;
        end
        if (core_edges == 0) failures++;
        if (failures != 0) begin
            $error("RESET STATE FAIL: %0d unknown outputs or flops", failures);
        end else begin
            $display("RESET STATE PASS");
        end
        $finish;
    end

endmodule
