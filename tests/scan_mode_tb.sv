// Register file in scan capture, clocked by scan_clk alone
module apolda_sic_scan_tb;

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STEP   = 12'h008;
  localparam logic [11:0] ADDR_SWEEPS = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ID     = 12'h01C;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real DRIVE_NS       = 1.0;

  // pins
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        tx_tvalid  = 1'b0;
  logic [23:0] tx_tdata   = '0;
  logic        rx_tvalid  = 1'b0;
  logic [23:0] rx_tdata   = '0;
  logic        out_tvalid;
  logic [31:0] out_tdata;
  logic        out_tuser;
  logic        pclk       = 1'b0;
  logic        presetn    = 1'b1;
  logic [11:0] paddr      = '0;
  logic        psel       = 1'b0;
  logic        penable    = 1'b0;
  logic        pwrite     = 1'b0;
  logic [31:0] pwdata     = '0;
  logic [3:0]  pstrb      = '0;
  logic [2:0]  pprot      = '0;
  logic        pready;
  logic [31:0] prdata;
  logic        pslverr;
  logic        scan_clk   = 1'b0;
  logic        scan_mode  = 1'b1;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  apolda_sic dut (
    .core_clk,
    .core_rst_n,
    .tx_tvalid,
    .tx_tdata,
    .rx_tvalid,
    .rx_tdata,
    .out_tvalid,
    .out_tdata,
    .out_tuser,
    .pclk,
    .presetn,
    .paddr,
    .psel,
    .penable,
    .pwrite,
    .pwdata,
    .pstrb,
    .pprot,
    .pready,
    .prdata,
    .pslverr,
    .scan_clk,
    .scan_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  int scan_edges = 0;

  always @(posedge scan_clk) scan_edges++;

  task automatic fail(input string message);
    $display("BENCH FAIL [scan_apb] scan_clk edge %0d: %s", scan_edges, message);
    $finish;
  endtask

  // core_clk and pclk stay low, so every edge in the block comes from scan_clk
  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
    end
  end

  initial begin
    #(400 * SCAN_PERIOD_NS);
    fail("watchdog: the run did not end within 400 scan_clk cycles");
  end

  // APB master on scan_clk: drive after the rising edge, sample at the falling edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    string kind;
    kind = write ? "write" : "read";
    @(posedge scan_clk);
    #(DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'h0;
    pstrb = write ? 4'hF : 4'h0;
    @(posedge scan_clk);
    #(DRIVE_NS);
    penable = 1'b1;
    @(negedge scan_clk);
    if (pready !== 1'b1) fail($sformatf("APB %s of 0x%03h: pready is %b in the access phase", kind, address, pready));
    rdata = prdata;
    error = pslverr;
    @(posedge scan_clk);
    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    logic error;
    transfer(1'b1, address, data, rdata, error);
    if (error !== expect_error)
      fail($sformatf("APB write of %08h to 0x%03h: pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic error;
    transfer(1'b0, address, '0, rdata, error);
    if (error !== 1'b0) fail($sformatf("APB read of 0x%03h: pslverr %b", address, error));
    if (rdata !== expected) fail($sformatf("APB read of 0x%03h: got %08h, expected %08h", address, rdata, expected));
  endtask

  initial begin
    logic [31:0] id;
    logic error;

    // Both resets fall before the first edge and rise between edges. A falling edge is
    // needed, so that the synchronizers clear at once from any start state.
    #(SCAN_PERIOD_NS / 4.0);
    presetn = 1'b0;
    core_rst_n = 1'b0;
    repeat (8) @(posedge scan_clk);
    #(SCAN_PERIOD_NS / 4.0);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge scan_clk);

    transfer(1'b0, ADDR_ID, '0, id, error);
    if (error !== 1'b0 || !(id inside {32'd12, 32'd16, 32'd20}))
      fail($sformatf("ID reads %08h with pslverr %b, not 12, 16 or 20 taps", id, error));

    // reset values, then writes and read-back
    check(ADDR_CTRL, 32'h2);
    check(ADDR_STEP, 32'd14);
    check(ADDR_SWEEPS, 32'd8);
    write(ADDR_STEP, 32'h0000_0005, 1'b0);
    write(ADDR_SWEEPS, 32'h0000_0003, 1'b0);
    write(ADDR_CTRL, 32'h0000_0001, 1'b0);
    check(ADDR_STEP, 32'd5);
    check(ADDR_SWEEPS, 32'd3);
    check(ADDR_CTRL, 32'h1);
    write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    check(ADDR_STEP, 32'd5);

    $display("scan_apb: ID %0d, register writes and reads clocked by scan_clk", id);
    $display("BENCH PASS");
    $finish;
  end

endmodule
