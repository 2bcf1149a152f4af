// Self-checking top-level testbench of apolda_sic
module apolda_sic_tb;

  // register map
  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_GUARD        = 12'h004;
  localparam logic [11:0] ADDR_STEP         = 12'h008;
  localparam logic [11:0] ADDR_SWEEPS       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_COUNTS       = 12'h014;
  localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_ID           = 12'h01C;

  localparam logic [31:0] CTRL_LMS_EN   = 32'h001;
  localparam logic [31:0] CTRL_REACQ_EN = 32'h002;
  localparam logic [31:0] CTRL_SOLVE    = 32'h100;

  localparam int STATUS_FILLING     = 0;
  localparam int STATUS_SOLVING     = 1;
  localparam int STATUS_PENDING     = 2;
  localparam int STATUS_SET         = 3;
  localparam int STATUS_CFG_PENDING = 4;

  localparam logic [31:0] STATUS_RESET = 32'h10;

  // timing
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS  = 3.217;
  localparam real APB_DRIVE_NS   = 1.0;
  localparam int  MAX_LATENCY    = 8;
  localparam int  STATUS_LAG_PCLK = 8;
  localparam int  SETTLE_TIMEOUT = 5000;

  // No beat in this many cycles before a reseed's last tap write
  localparam int QUIET_BEFORE_RESEED = 40;

  // Beats whose output may still leave after core_rst_n falls
  localparam int RESET_WINDOW = 3;

  // No directed run writes a GUARD above this while beats flow
  localparam int GUARD_CEILING = 1000;

  localparam int COMMAND_DEPTH  = 1 << 18;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int SOLVE_LIMIT_16 = 45000;

  localparam logic [1:0] FLAG_ZERO    = 2'd0;
  localparam logic [1:0] FLAG_ONE     = 2'd1;
  localparam logic [1:0] FLAG_UNKNOWN = 2'd2;

  // command opcodes
  localparam logic [3:0] OP_BEAT       = 4'h1;
  localparam logic [3:0] OP_TX_ONLY    = 4'h2;
  localparam logic [3:0] OP_RX_ONLY    = 4'h3;
  localparam logic [3:0] OP_WRITE      = 4'h4;
  localparam logic [3:0] OP_READ       = 4'h5;
  localparam logic [3:0] OP_SETTLE     = 4'h6;
  localparam logic [3:0] OP_IDLE       = 4'h7;
  localparam logic [3:0] OP_CORE_RESET = 4'h8;
  localparam logic [3:0] OP_APB_RESET  = 4'h9;
  localparam logic [3:0] OP_END        = 4'hF;

  // directed stimulus
  localparam int PERIOD = 29;

  // pins
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_tvalid  = 1'b0;
  logic [23:0] tx_tdata   = '0;
  logic        rx_tvalid  = 1'b0;
  logic [23:0] rx_tdata   = '0;
  logic        out_tvalid;
  logic [31:0] out_tdata;
  logic        out_tuser;
  logic        pclk       = 1'b0;
  logic        presetn    = 1'b0;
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
  logic        scan_mode  = 1'b0;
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

  // run state
  string  test_name;
  longint core_edges = 0;
  real    core_period_ns = 0.941;
  int     taps = 0;
  bit     case_mode = 1'b0;
  bit     done = 1'b0;
  bit     trace = 1'b0;

  // length of a completed solve, set closed to last tap written
  function automatic longint schedule_cycles(input int tap_count, input int sweeps);
    return longint'(tap_count) * (tap_count + 3) * (512 - tap_count) / 4 + 20 * tap_count + 28
           + longint'(sweeps) * tap_count * tap_count;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, core_edges, message);
    $finish;
  endtask

  // clocks
  task automatic start_clocks();
    int core_high_ps;
    int core_low_ps;
    core_high_ps = int'(core_period_ns * 500.0);
    core_low_ps  = int'(core_period_ns * 1000.0) - core_high_ps;
    fork
      forever begin
        #(core_high_ps / 1000.0) core_clk = 1'b0;
        #(core_low_ps / 1000.0) core_clk = 1'b1;
      end
      begin
        #(PCLK_PHASE_NS);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
      // scan_clk runs at its own period, unselected while scan_mode is 0. It rises half a
      // nanosecond after the APB inputs change, so a pclk root that took it would sample them
      // a cycle early.
      begin
        #(PCLK_PHASE_NS + APB_DRIVE_NS + 0.5);
        forever begin
          scan_clk = 1'b1;
          #(5.0);
          scan_clk = 1'b0;
          #(5.0);
        end
      end
    join_none
  endtask

  // Reset synchronizers as the specification describes them. The core takes a
  // beat from the third core_clk edge after core_rst_n rises, the register file
  // an access whose setup follows the second pclk edge after presetn rises.
  logic [1:0] core_sync = '0;
  logic [1:0] apb_sync = '0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_sync <= 2'b00;
    else core_sync <= {core_sync[0], 1'b1};
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) apb_sync <= 2'b00;
    else apb_sync <= {apb_sync[0], 1'b1};
  end

  wire core_up = core_sync[1];
  wire apb_up  = apb_sync[1];

  // beat records
  typedef struct {
    int          serial;
    longint      sample_edge;
    int          tag;
    int          stretch;
    bit          data_known;
    logic [31:0] data;
    logic [1:0]  flag;
    bit          at_reset;
  } beat_t;

  beat_t in_flight[$];
  longint accept_edge_of [int];

  int     accept_serial = -1;
  longint accept_edge = -1;
  int     frame_age = 4;
  int     drops_seen = 0;

  // what the bench knows of the core, set by the directed runs
  int     guard_belief = 16;
  bit     taps_zero_belief = 1'b1;
  int     beat_tag = -1;
  int     stretch_id = -1;
  logic [1:0] raw_history [4] = '{default: FLAG_ZERO};

  function automatic bit near_full_scale(input logic [11:0] part, input int guard);
    int value;
    value = int'(signed'(part));
    return (value >= 2047 - guard) || (value <= -2048 + guard);
  endfunction

  function automatic logic [1:0] raw_flag(input logic [23:0] sample);
    if (guard_belief >= 0) begin
      if (near_full_scale(sample[11:0], guard_belief) || near_full_scale(sample[23:12], guard_belief))
        return FLAG_ONE;
      return FLAG_ZERO;
    end
    if (near_full_scale(sample[11:0], GUARD_CEILING) || near_full_scale(sample[23:12], GUARD_CEILING))
      return FLAG_UNKNOWN;
    return FLAG_ZERO;
  endfunction

  function automatic logic [1:0] hangover(input logic [1:0] raw);
    logic [1:0] flag;
    flag = raw;
    foreach (raw_history[i]) begin
      if (raw_history[i] == FLAG_ONE) flag = FLAG_ONE;
      else if (raw_history[i] == FLAG_UNKNOWN && flag == FLAG_ZERO) flag = FLAG_UNKNOWN;
    end
    return flag;
  endfunction

  // acceptance and frame rule
  always @(posedge core_clk) begin
    bit offered;
    bit take;
    beat_t record;
    logic [1:0] raw;

    core_edges <= core_edges + 1;
    offered = tx_tvalid || rx_tvalid;
    take = core_up && tx_tvalid && rx_tvalid && frame_age >= 4;

    if (!core_up) frame_age <= 4;
    else if (take) frame_age <= 1;
    else if (frame_age < 4) frame_age <= frame_age + 1;

    if (!core_up) drops_seen <= 0;
    else if (offered && !take) drops_seen <= drops_seen + 1;

    if (!core_up) begin
      raw_history <= '{default: FLAG_ZERO};
    end else if (take) begin
      raw = raw_flag(rx_tdata);
      record.serial = accept_serial + 1;
      record.sample_edge = core_edges + 1;
      record.tag = beat_tag;
      record.stretch = stretch_id;
      record.data_known = taps_zero_belief;
      record.data = {rx_tdata[23:12], 4'b0000, rx_tdata[11:0], 4'b0000};
      record.flag = hangover(raw);
      record.at_reset = 1'b0;
      in_flight.push_back(record);
      accept_edge_of[record.serial] = record.sample_edge;
      raw_history <= '{raw, raw_history[0], raw_history[1], raw_history[2]};
      accept_serial <= accept_serial + 1;
      accept_edge <= core_edges + 1;
    end
  end

  // expected outputs of a case
  logic [35:0] expected [EXPECTED_DEPTH];
  int          expected_count = 0;
  int          expected_index = 0;

  // observed outputs
  logic [32:0] output_of [int];
  int          tag_of [int];
  int          outputs_seen = 0;
  int          latency = -1;
  logic [31:0] last_data = '0;
  logic        last_user = 1'b0;
  longint      reset_window_end = -1;
  bit          reset_window_open = 1'b0;
  bit          core_checks_on = 1'b0;

  longint      stretch_first [int];
  longint      stretch_last [int];
  int          stretch_beats [int];

  always @(negedge core_rst_n) begin
    if (core_checks_on) begin
      foreach (in_flight[i]) in_flight[i].at_reset = 1'b1;
      reset_window_end = core_edges + RESET_WINDOW;
      reset_window_open = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (core_up) core_checks_on <= 1'b1;
  end

  // output monitor
  always @(negedge core_clk) begin
    if (core_checks_on && !done) begin
      if ($isunknown(out_tvalid)) fail("out_tvalid is unknown");
      if (scan_mode == 1'b0 && scan_out !== 8'h00)
        fail($sformatf("scan_out is %02h while scan_mode is 0", scan_out));

      if (reset_window_open && core_edges >= reset_window_end) begin
        while (in_flight.size() > 0 && in_flight[0].at_reset) void'(in_flight.pop_front());
        reset_window_open = 1'b0;
        last_data = '0;
        last_user = 1'b0;
      end

      if (out_tvalid) begin
        if (in_flight.size() == 0) begin
          if (!reset_window_open) fail("extra output beat: out_tvalid with no accepted beat outstanding");
        end else begin
          check_output(in_flight.pop_front());
        end
        last_data = out_tdata;
        last_user = out_tuser;
      end else if (!reset_window_open) begin
        if (out_tdata !== last_data || out_tuser !== last_user)
          fail($sformatf("out_tdata/out_tuser changed to %08h/%b with out_tvalid at 0 (held %08h/%b)",
                         out_tdata, out_tuser, last_data, last_user));
      end

      if (in_flight.size() > 0 && !in_flight[0].at_reset &&
          core_edges - in_flight[0].sample_edge > (latency >= 0 ? latency : MAX_LATENCY))
        fail($sformatf("missing output beat: beat %0d sampled at cycle %0d has not come out",
                       in_flight[0].serial, in_flight[0].sample_edge));
    end
  end

  task automatic check_output(input beat_t record);
    int beat_latency;
    logic [32:0] observed;

    observed = {out_tuser, out_tdata};
    beat_latency = int'(core_edges - record.sample_edge);
    if ($isunknown(observed))
      fail($sformatf("beat %0d: output %09h has unknown bits", record.serial, observed));
    if (latency < 0) begin
      latency = beat_latency;
      if (latency > MAX_LATENCY || latency < 1)
        fail($sformatf("latency is %0d cycles, the limit is %0d", latency, MAX_LATENCY));
    end else if (beat_latency != latency) begin
      fail($sformatf("beat %0d came out after %0d cycles, earlier beats after %0d",
                     record.serial, beat_latency, latency));
    end

    if (case_mode && !record.at_reset) begin
      if (expected_index >= expected_count)
        fail($sformatf("extra output beat %0d: the case expects %0d", expected_index, expected_count));
      if (observed !== expected[expected_index][32:0])
        fail($sformatf("output beat %0d: got tuser %b data %08h, expected tuser %b data %08h",
                       expected_index, out_tuser, out_tdata,
                       expected[expected_index][32], expected[expected_index][31:0]));
      expected_index++;
    end

    if (!case_mode && !record.at_reset) begin
      if (record.data_known && out_tdata !== record.data)
        fail($sformatf("beat %0d: out_tdata %08h, expected %08h (16 times the receive sample, taps at 0)",
                       record.serial, out_tdata, record.data));
      if (record.flag != FLAG_UNKNOWN && out_tuser !== record.flag[0])
        fail($sformatf("beat %0d: out_tuser %b, expected %b", record.serial, out_tuser, record.flag[0]));
    end

    output_of[record.serial] = observed;
    tag_of[record.serial] = record.tag;
    outputs_seen++;

    if (record.stretch >= 0) begin
      if (!stretch_beats.exists(record.stretch)) begin
        stretch_first[record.stretch] = core_edges;
        stretch_beats[record.stretch] = 0;
      end
      stretch_last[record.stretch] = core_edges;
      stretch_beats[record.stretch]++;
    end
  endtask

  // APB monitor
  bit apb_checks_on = 1'b0;
  bit apb_reset_seen = 1'b0;

  always @(posedge pclk) begin
    if (apb_up) apb_checks_on <= 1'b1;
    apb_reset_seen <= !presetn || (apb_reset_seen && !apb_up);
  end

  always @(negedge pclk) begin
    if (apb_checks_on && !done) begin
      if ($isunknown(pready) || $isunknown(pslverr))
        fail($sformatf("pready %b or pslverr %b is unknown", pready, pslverr));
      if (apb_reset_seen && !apb_up && (pready !== 1'b0 || pslverr !== 1'b0))
        fail($sformatf("pready %b and pslverr %b while the register file is in reset", pready, pslverr));
    end
  end

  // watchdog
  task automatic start_watchdog(input longint cycles);
    fork
      begin
        #(cycles * core_period_ns);
        fail($sformatf("watchdog: the run did not end within %0d cycles", cycles));
      end
    join_none
  endtask

  // stream drivers, all called at a falling edge of core_clk
  logic [31:0] junk_state = 32'h1234_5678;

  function automatic logic [23:0] junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state[23:0];
  endfunction

  // for threads that run beside a stream and must not touch its pins
  task automatic wait_cycles(input longint cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic idle_cycles(input longint cycles);
    repeat (cycles) begin
      tx_tdata = junk();
      rx_tdata = junk();
      @(negedge core_clk);
    end
  endtask

  task automatic offer(input bit tx_valid, input bit rx_valid, input logic [23:0] tx, input logic [23:0] rx,
                       output int serial);
    if (core_clk === 1'b1) @(negedge core_clk);
    tx_tvalid = tx_valid;
    rx_tvalid = rx_valid;
    tx_tdata = tx;
    rx_tdata = rx;
    @(negedge core_clk);
    tx_tvalid = 1'b0;
    rx_tvalid = 1'b0;
    tx_tdata = junk();
    rx_tdata = junk();
    serial = (accept_edge == core_edges) ? accept_serial : -1;
  endtask

  task automatic beat(input logic [23:0] tx, input logic [23:0] rx, input int gap, output int serial);
    offer(1'b1, 1'b1, tx, rx, serial);
    idle_cycles(gap);
  endtask

  task automatic wait_output(input int serial);
    longint start;
    start = core_edges;
    while (!output_of.exists(serial)) begin
      @(negedge core_clk);
      if (core_edges - start > 4 * MAX_LATENCY) fail($sformatf("beat %0d never came out", serial));
    end
  endtask

  task automatic drain();
    longint start;
    start = core_edges;
    while (in_flight.size() > 0) begin
      @(negedge core_clk);
      if (core_edges - start > 4 * MAX_LATENCY) fail("the pipeline did not drain");
    end
  endtask

  // APB master: drive after the rising edge, sample at the falling edge
  logic [31:0] image [4];

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #(APB_DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : junk_state;
    pstrb = write ? strobe : 4'h0;
    pprot = pprot + 3'd1;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    penable = 1'b1;
    @(negedge pclk);
    if (pready !== 1'b1)
      fail($sformatf("APB %s of 0x%03h: pready is %b in the access phase",
                     write ? "write" : "read", address, pready));
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = junk_state[11:0];
  endtask

  function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] data);
    case (address[11:2])
      ADDR_CTRL[11:2]:   return data & (CTRL_LMS_EN | CTRL_REACQ_EN);
      ADDR_GUARD[11:2]:  return data & 32'h7FF;
      ADDR_STEP[11:2]:   return data & 32'h1F;
      ADDR_SWEEPS[11:2]: return (data[3:0] == 0) ? 32'd1 : (data[3:0] > 12) ? 32'd12 : {28'd0, data[3:0]};
      default:           return '0;
    endcase
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] rdata;
    logic error;
    logic [31:0] merged;
    apb_transfer(1'b1, address, data, strobe, rdata, error);
    if (error !== expect_error)
      fail($sformatf("APB write of %08h to 0x%03h: pslverr %b, expected %b", data, address, error, expect_error));
    if (!expect_error && address[11:4] == 0) begin
      merged = image[address[3:2]];
      for (int i = 0; i < 4; i++) if (strobe[i]) merged[8*i +: 8] = data[8*i +: 8];
      image[address[3:2]] = stored_value(address, merged);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, 4'h0, data, error);
    if (error !== 1'b0) fail($sformatf("APB read of 0x%03h: pslverr %b", address, error));
    if ($isunknown(data)) fail($sformatf("APB read of 0x%03h: prdata %08h has unknown bits", address, data));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected_data, input string what = "");
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected_data)
      fail($sformatf("APB read of 0x%03h%s: got %08h, expected %08h", address, what, data, expected_data));
  endtask

  task automatic apb_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_transfer(write, address, 32'hFFFF_FFFF, 4'hF, data, error);
    if (error !== 1'b1)
      fail($sformatf("APB %s of 0x%03h: pslverr %b, expected 1", write ? "write" : "read", address, error));
  endtask

  task automatic reset_image();
    image[0] = CTRL_REACQ_EN;
    image[1] = 32'd16;
    image[2] = 32'd14;
    image[3] = 32'd8;
  endtask

  task automatic check_image(input string what);
    apb_check(ADDR_CTRL, image[0], what);
    apb_check(ADDR_GUARD, image[1], what);
    apb_check(ADDR_STEP, image[2], what);
    apb_check(ADDR_SWEEPS, image[3], what);
  endtask

  // Wait for SOLVING and CFG_PENDING to read 0. The status copies trail the
  // core by a few pclk cycles, so polling starts only after STATUS_LAG_PCLK.
  task automatic wait_settled(input longint timeout_cycles);
    longint start;
    logic [31:0] status;
    start = core_edges;
    repeat (STATUS_LAG_PCLK) @(posedge pclk);
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_SOLVING] && !status[STATUS_CFG_PENDING]) break;
      if (core_edges - start > timeout_cycles)
        fail($sformatf("settle timed out after %0d cycles, STATUS %02h", timeout_cycles, status));
    end
  endtask

  task automatic settle(input longint timeout_cycles = SETTLE_TIMEOUT);
    idle_cycles(16);
    wait_settled(timeout_cycles);
    @(negedge core_clk);
  endtask

  // Resets. core_rst_n and presetn change in mid-cycle, away from their
  // clock edges, like the asynchronous inputs they are.
  task automatic core_reset(input longint cycles);
    core_rst_n = 1'b0;
    guard_belief = -1;
    idle_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    reset_image();
    guard_belief = -1;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;

    // The next access then has its setup right after the second edge, the
    // first cycle in which the register file is out of reset.
    @(posedge pclk);
    @(negedge core_clk);
  endtask

  // presetn falls in the setup cycle of a write, which must then be lost
  task automatic apb_write_cut_by_reset(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #(APB_DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    pstrb = 4'hF;
    #(APB_DRIVE_NS);
    presetn = 1'b0;
    reset_image();
    guard_belief = -1;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    penable = 1'b1;
    @(negedge pclk);
    if (pready !== 1'b0 || pslverr !== 1'b0)
      fail($sformatf("write to 0x%03h cut by presetn in its setup cycle: pready %b, pslverr %b", address,
                     pready, pslverr));
    @(posedge pclk);
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    @(negedge core_clk);
  endtask

  task automatic start_up();
    logic [31:0] id;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    reset_image();
    idle_cycles(24);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (!(core_up && apb_up)) @(negedge core_clk);
    apb_read(ADDR_ID, id);
    if (id != 12 && id != 16 && id != 20) fail($sformatf("ID reads %08h, not 12, 16 or 20 taps", id));
    taps = int'(id);
    settle();
  endtask

  // ---------------------------------------------------------------- cases

  logic [63:0] commands [COMMAND_DEPTH];

  function automatic string case_path(input string name, input string kind);
    return {"tests/cases/", name, ".", kind, ".hex"};
  endfunction

  task automatic load_case(input string name, output int command_count);
    int handle;
    foreach (commands[i]) commands[i] = '0;
    foreach (expected[i]) expected[i] = '1;
    handle = $fopen(case_path(name, "cmd"), "r");
    if (handle == 0) fail($sformatf("cannot open %s", case_path(name, "cmd")));
    $fclose(handle);
    handle = $fopen(case_path(name, "exp"), "r");
    if (handle == 0) fail($sformatf("cannot open %s", case_path(name, "exp")));
    $fclose(handle);
    $readmemh(case_path(name, "cmd"), commands);
    $readmemh(case_path(name, "exp"), expected);

    command_count = -1;
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      if (commands[i][63:60] == OP_END) begin
        command_count = i + 1;
        break;
      end
      if (commands[i][63:60] == 4'h0) break;
    end
    if (command_count < 0) fail($sformatf("%s has no END command", case_path(name, "cmd")));

    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count][35:33] == 3'b000) expected_count++;
  endtask

  function automatic longint case_budget(input int command_count);
    longint cycles;
    cycles = 100000;
    for (int i = 0; i < command_count; i++) begin
      case (commands[i][63:60])
        OP_BEAT, OP_TX_ONLY, OP_RX_ONLY: cycles += 1 + commands[i][59:52];
        OP_WRITE, OP_READ:               cycles += 64;
        OP_SETTLE:                       cycles += 16 + 200 + commands[i][31:0];
        OP_IDLE, OP_CORE_RESET:          cycles += commands[i][31:0] + 16;
        OP_APB_RESET:                    cycles += 16 * (commands[i][31:0] + 4);
        default:                         ;
      endcase
    end
    return 2 * cycles;
  endfunction

  task automatic run_case(input string name);
    int command_count;
    int serial;
    int stretch;
    bit full_rate;
    logic [63:0] command;
    logic [31:0] data;
    logic        error;

    load_case(name, command_count);
    $display("case %s: %0d commands, %0d expected beats", name, command_count, expected_count);
    start_watchdog(case_budget(command_count));
    case_mode = 1'b1;
    start_up();

    stretch = 0;
    full_rate = 1'b0;
    for (int i = 0; i < command_count; i++) begin
      command = commands[i];
      if (trace) $display("cycle %0d: command %0d %016h", core_edges, i, command);
      if (command[63:60] != OP_BEAT || !full_rate) stretch++;
      full_rate = 1'b0;
      case (command[63:60])
        OP_BEAT: begin
          stretch_id = stretch;
          beat(command[47:24], command[23:0], int'(command[59:52]), serial);
          stretch_id = -1;
          full_rate = command[59:52] == 8'd3;
        end
        OP_TX_ONLY: begin
          offer(1'b1, 1'b0, command[47:24], command[23:0], serial);
          idle_cycles(command[59:52]);
        end
        OP_RX_ONLY: begin
          offer(1'b0, 1'b1, command[47:24], command[23:0], serial);
          idle_cycles(command[59:52]);
        end
        OP_WRITE: begin
          apb_transfer(1'b1, command[43:32], command[31:0], 4'hF, data, error);
          if (error !== command[48])
            fail($sformatf("command %0d: write of %08h to 0x%03h answered pslverr %b, expected %b",
                           i, command[31:0], command[43:32], error, command[48]));
          @(negedge core_clk);
        end
        OP_READ: begin
          apb_transfer(1'b0, command[43:32], '0, 4'h0, data, error);
          if (error !== command[48] || data !== command[31:0])
            fail($sformatf("command %0d: read of 0x%03h gave %08h pslverr %b, expected %08h pslverr %b",
                           i, command[43:32], data, error, command[31:0], command[48]));
          @(negedge core_clk);
        end
        OP_SETTLE: settle(longint'(command[31:0]));
        OP_IDLE: idle_cycles(command[31:0]);
        OP_CORE_RESET: begin
          drain();
          core_reset(command[31:0]);
        end
        OP_APB_RESET: apb_reset(int'(command[31:0]));
        OP_END: begin
          drain();
          idle_cycles(16);
          if (expected_index != expected_count)
            fail($sformatf("%0d output beats, the case expects %0d", expected_index, expected_count));
        end
        default: fail($sformatf("command %0d: unknown opcode %h", i, command[63:60]));
      endcase
    end
    $display("case %s: %0d output beats checked, latency %0d cycles", name, expected_index, latency);
  endtask

  // ---------------------------------------------------------------- directed stimulus

  logic [23:0] period_table [PERIOD];
  logic [31:0] random_state = 32'h2545_F491;
  logic [23:0] random_history [16];

  // Echo within the first six taps, so it fits every tap count
  localparam int ECHO_DELAY [3] = '{0, 2, 5};
  localparam int ECHO_REAL  [3] = '{200, -80, 40};
  localparam int ECHO_IMAG  [3] = '{-100, 130, 60};

  function automatic logic [23:0] pack(input int i, input int q);
    logic [11:0] i_part;
    logic [11:0] q_part;
    i_part = i[11:0];
    q_part = q[11:0];
    return {q_part, i_part};
  endfunction

  function automatic int part_i(input logic [23:0] sample);
    return int'(signed'(sample[11:0]));
  endfunction

  function automatic int part_q(input logic [23:0] sample);
    return int'(signed'(sample[23:12]));
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [23:0] qam_level(input logic [31:0] bits);
    return pack(64 * int'(bits[5:0]) - 2016, 64 * int'(bits[11:6]) - 2016);
  endfunction

  // r = sum of h_k x[t-1-k], h in units of 1/1024, rounded
  function automatic logic [23:0] echo_of(input logic [23:0] history [16], input int noise_i, input int noise_q);
    longint acc_i;
    longint acc_q;
    logic [23:0] x;
    acc_i = 512;
    acc_q = 512;
    for (int k = 0; k < 3; k++) begin
      x = history[ECHO_DELAY[k]];
      acc_i += ECHO_REAL[k] * part_i(x) - ECHO_IMAG[k] * part_q(x);
      acc_q += ECHO_REAL[k] * part_q(x) + ECHO_IMAG[k] * part_i(x);
    end
    return pack(int'(acc_i >>> 10) + noise_i, int'(acc_q >>> 10) + noise_q);
  endfunction

  task automatic make_period_table();
    logic [31:0] bits;
    for (int t = 0; t < PERIOD; t++) begin
      bits = next_random();
      period_table[t] = pack(int'(bits[10:0]) % 2401 - 1200, int'(bits[26:16]) % 2401 - 1200);
    end
  endtask

  // stimulus of stream index t: periodic, or QAM levels with noise
  bit stream_random = 1'b0;
  int stream_index = 0;

  // A clip burst in the random stream: the receive sample is replaced by
  // one near full scale while force_clip is set.
  bit force_clip = 1'b0;

  function automatic void periodic_sample(input int t, output logic [23:0] tx, output logic [23:0] rx);
    logic [23:0] history [16];
    for (int k = 0; k < 16; k++) history[k] = period_table[(t - 1 - k + 16 * PERIOD) % PERIOD];
    tx = period_table[t % PERIOD];
    rx = echo_of(history, 0, 0);
  endfunction

  function automatic void random_sample(output logic [23:0] tx, output logic [23:0] rx);
    logic [31:0] bits;
    bits = next_random();
    tx = qam_level(bits);
    rx = echo_of(random_history, int'(bits[14:12]) - 4, int'(bits[17:15]) - 4);
    if (force_clip) rx = pack(2040, part_q(rx));
  endfunction

  // one stimulus beat at full rate; the index moves on only if it was taken
  task automatic stream_beat(output int serial);
    logic [23:0] tx;
    logic [23:0] rx;
    if (stream_random) random_sample(tx, rx);
    else periodic_sample(stream_index, tx, rx);
    beat_tag = stream_index;
    offer(1'b1, 1'b1, tx, rx, serial);
    beat_tag = -1;
    if (serial >= 0) begin
      stream_index++;
      for (int k = 15; k > 0; k--) random_history[k] = random_history[k-1];
      random_history[0] = tx;
    end
    idle_cycles(3);
  endtask

  task automatic stream(input int count);
    int serial;
    repeat (count) stream_beat(serial);
  endtask

  bit stream_stop = 1'b0;

  task automatic stream_until_stop();
    int serial;
    while (!stream_stop) stream_beat(serial);
  endtask

  task automatic wait_serial(input int serial);
    while (accept_serial < serial) @(negedge core_clk);
  endtask

  function automatic logic [31:0] sixteen_times(input logic [23:0] rx);
    return {rx[23:12], 4'b0000, rx[11:0], 4'b0000};
  endfunction

  function automatic real energy(input int first, input int count);
    real sum;
    int i_part;
    int q_part;
    sum = 0.0;
    for (int s = first; s < first + count; s++) begin
      i_part = int'(signed'(output_of[s][15:0]));
      q_part = int'(signed'(output_of[s][31:16]));
      sum += real'(i_part) * i_part + real'(q_part) * q_part;
    end
    return sum;
  endfunction

  // With the taps frozen every output repeats one period later
  task automatic check_periodic(input int first, input int last, input string what);
    wait_serial(last);
    wait_output(last);
    for (int s = first; s <= last; s++) begin
      if (!output_of.exists(s) || !output_of.exists(s - PERIOD))
        fail($sformatf("%s: beats %0d and %0d were not both seen", what, s - PERIOD, s));
      if (tag_of[s] - tag_of[s - PERIOD] != PERIOD)
        fail($sformatf("%s: beats %0d and %0d are not one period apart in the stimulus", what, s - PERIOD, s));
      if (output_of[s] !== output_of[s - PERIOD])
        fail($sformatf("%s: beat %0d gave %09h, one period earlier %09h", what, s, output_of[s],
                       output_of[s - PERIOD]));
    end
  endtask

  // At least half the beats of the last period differ from 16 r, so the
  // taps are not zero.
  task automatic check_moved(input int last, input string what);
    int count;
    logic [23:0] tx;
    logic [23:0] rx;
    wait_serial(last);
    wait_output(last);
    count = 0;
    for (int s = last - PERIOD + 1; s <= last; s++) begin
      periodic_sample(tag_of[s], tx, rx);
      if (output_of[s][31:0] !== sixteen_times(rx)) count++;
    end
    if (count < PERIOD / 2) fail(what);
  endtask

  // Beats around GUARD: raw flag just below and at the threshold on both
  // signs, each followed by its hangover. The bench flag model checks them.
  task automatic probe_guard(input int guard);
    int serial;
    logic [23:0] quiet;
    guard_belief = guard;
    quiet = pack(100, -100);
    repeat (5) beat(junk() & 24'h0FF0FF, quiet, 3, serial);
    beat(junk(), pack(2046 - guard, 5), 3, serial);
    beat(junk(), pack(-7, -2047 + guard), 3, serial);
    beat(junk(), pack(2047 - guard, 5), 3, serial);
    repeat (4) beat(junk(), quiet, 3, serial);
    beat(junk(), pack(3, -2048 + guard), 3, serial);
    repeat (5) beat(junk(), quiet, 3, serial);
    drain();
  endtask

  // the first beat after a core reset: out = 16 r
  task automatic first_beats_after_core_reset(input int count);
    int serial;
    @(negedge core_clk);
    @(negedge core_clk);
    for (int i = 0; i < count; i++) begin
      stream_beat(serial);
      if (i == 0 && serial < 0) fail("the beat in the first cycle after the core left reset was not accepted");
    end
  endtask

  // ---------------------------------------------------------------- directed runs

  // pclk edges from a write to the core reset that catches it in flight
  localparam int CORE_RESET_DELAY [5] = '{0, 0, 1, 2, 3};

  // core_rst_n alone in mid-traffic, then an access in the first cycle after it
  task automatic run_core_reset();
    int serial;

    start_watchdog(200000);
    start_up();
    make_period_table();

    apb_write(ADDR_CTRL, CTRL_LMS_EN);
    apb_write(ADDR_GUARD, 200);
    settle();
    guard_belief = 200;
    taps_zero_belief = 1'b0;
    stream(10 * PERIOD);
    check_moved(accept_serial, "LMS did not move the taps before the core reset");
    offer(1'b1, 1'b0, junk(), junk(), serial);
    idle_cycles(3);
    settle();
    apb_check(ADDR_COUNTS, 32'h0100_0000, " (one drop)");

    // core reset in mid-traffic, register file checks while it lasts
    stream_stop = 1'b0;
    fork
      stream_until_stop();
      begin
        wait_cycles(81);

        // The reset falls in the setup cycle of this write, so the write must already fail.
        // The register file sees core_rst_n through a synchronizer that asserts at once.
        fork
          apb_write(ADDR_GUARD, 999, 1'b1);
          begin
            @(posedge pclk);
            #(APB_DRIVE_NS + 4.0);
            core_rst_n = 1'b0;
            guard_belief = -1;
            taps_zero_belief = 1'b1;
          end
        join
        apb_write(ADDR_CTRL, CTRL_SOLVE | CTRL_REACQ_EN, 1'b1);
        apb_write(ADDR_STEP, 3, 1'b1);
        apb_write(ADDR_SWEEPS, 2, 1'b1);
        apb_error(1'b1, ADDR_ID);
        check_image(" in core reset");
        apb_check(ADDR_STATUS, STATUS_RESET, " in core reset");
        apb_check(ADDR_COUNTS, 32'h0, " in core reset");
        apb_check(ADDR_SOLVE_CYCLES, 32'h0, " in core reset");
        apb_check(ADDR_ID, taps, " in core reset");
        stream_stop = 1'b1;
      end
    join
    idle_cycles(2);

    // beat and write in the first cycle after each side leaves reset
    core_rst_n = 1'b1;
    fork
      begin
        first_beats_after_core_reset(4);
        taps_zero_belief = 1'b0;
        stream(60);
      end
      begin
        @(posedge pclk);
        apb_write(ADDR_GUARD, 300);
      end
    join
    settle();
    check_image(" after core reset");
    apb_check(ADDR_STATUS, 32'h0, " after core reset");
    apb_check(ADDR_COUNTS, 32'h0, " after core reset, beats offered in reset are not counted");
    probe_guard(300);

    // LMS_EN from the image takes effect again
    stream(8 * PERIOD);
    check_moved(accept_serial, "LMS_EN from the resent image has no effect");

    // one and two writes before the reset, a write in flight at the reset
    for (int round = 0; round < 5; round++) begin
      case (round)
        0: apb_write(ADDR_CTRL, CTRL_SOLVE);
        1: begin apb_write(ADDR_GUARD, 250); apb_write(ADDR_CTRL, CTRL_SOLVE); end
        2: apb_write(ADDR_STEP, 13);
        3: begin apb_write(ADDR_GUARD, 150); apb_write(ADDR_STEP, 12); end
        4: apb_write(ADDR_SWEEPS, 3);
      endcase
      settle();
      if (round == 0) apb_check(ADDR_CTRL, 32'h0, " (SOLVE reads 0)");
      guard_belief = image[1];
      stream_stop = 1'b0;
      fork
        stream_until_stop();
        begin
          wait_cycles(160);
          case (round)
            0: apb_write(ADDR_GUARD, 420);
            1: apb_write(ADDR_CTRL, CTRL_SOLVE);
            2: apb_write(ADDR_CTRL, CTRL_SOLVE);
            3: apb_write(ADDR_GUARD, 500);
            4: apb_write(ADDR_SWEEPS, 4);
          endcase
          repeat (CORE_RESET_DELAY[round]) @(posedge pclk);
          #(0.4 * round);
          core_rst_n = 1'b0;
          guard_belief = -1;
          taps_zero_belief = 1'b1;
          wait_cycles(24);
          stream_stop = 1'b1;
        end
      join
      core_rst_n = 1'b1;
      first_beats_after_core_reset(4);
      settle();
      check_image($sformatf(" after core reset round %0d", round));
      probe_guard(image[1]);
      stream(40);
      settle();
      apb_check(ADDR_STATUS, 32'h0, $sformatf(" after core reset round %0d, no fill may start", round));
      apb_check(ADDR_COUNTS, 32'h0, $sformatf(" after core reset round %0d", round));
    end
  endtask

  // presetn alone in mid-traffic and at a set's close, register map, first access after the reset
  task automatic run_apb_reset();
    int settled_serial;
    int last;
    int first;
    longint solve_limit;
    logic [31:0] status;
    logic [31:0] reference_cycles;
    logic [31:0] solve_cycles;
    longint written;
    int old_serial;

    start_watchdog(400000);
    start_up();
    make_period_table();

    // reset values and the register map
    check_image(" after reset");
    apb_check(ADDR_STATUS, 32'h0, " after reset");
    apb_check(ADDR_COUNTS, 32'h0, " after reset");
    apb_check(ADDR_SOLVE_CYCLES, 32'h0, " after reset");
    apb_check(ADDR_ID + 12'h3, taps, " (paddr[1:0] ignored)");
    apb_error(1'b0, 12'h020);
    apb_error(1'b1, 12'h020);
    apb_error(1'b0, 12'h7FC);
    apb_error(1'b1, 12'hFFC);
    apb_error(1'b1, ADDR_STATUS);
    apb_error(1'b1, ADDR_COUNTS);
    apb_error(1'b1, ADDR_SOLVE_CYCLES);
    apb_error(1'b1, ADDR_ID);
    apb_check(ADDR_STATUS, 32'h0, " after a write to it");
    apb_check(ADDR_ID, taps, " after a write to it");
    apb_write(ADDR_CTRL, 32'hFFFF_FEFF);
    apb_write(ADDR_GUARD, 32'hFFFF_FFFF);
    apb_write(ADDR_STEP, 32'hFFFF_FFFF);
    apb_write(ADDR_SWEEPS, 32'h0000_000D);
    check_image(" (unlisted bits read 0, SWEEPS clamps 13)");
    apb_write(ADDR_SWEEPS, 32'hFFFF_FFF0);
    apb_check(ADDR_SWEEPS, 32'd1, " (SWEEPS 0 stores 1)");
    apb_write(ADDR_SWEEPS, 32'h0000_000F);
    apb_check(ADDR_SWEEPS, 32'd12, " (SWEEPS 15 stores 12)");
    apb_write(ADDR_SWEEPS, 32'd7);
    apb_write(ADDR_GUARD, 32'h0000_0123);
    apb_write(ADDR_GUARD, 32'hFFFF_FF45, 1'b0, 4'b0001);
    apb_write(ADDR_GUARD, 32'h0000_0600, 1'b0, 4'b1110);
    apb_write(ADDR_STEP + 12'h2, 32'd9);
    check_image(" (pstrb and paddr[1:0])");
    if (image[1] != 32'h645 || image[2] != 32'd9) fail("bench image of GUARD or STEP is wrong");

    // presetn in the setup cycle of a write, which is lost
    apb_write_cut_by_reset(ADDR_GUARD, 32'h155);
    check_image(" after presetn cut a write");

    // settings, then the LMS adapts
    apb_write(ADDR_CTRL, CTRL_LMS_EN);
    apb_write(ADDR_GUARD, 300);
    apb_write(ADDR_STEP, 13);
    settle();
    guard_belief = 300;
    taps_zero_belief = 1'b0;
    stream(9 * PERIOD);

    // presetn in mid-traffic, an access in the first cycle after it
    stream_stop = 1'b0;
    fork
      stream_until_stop();
      begin
        wait_cycles(40);
        @(posedge pclk);
        #(2.7);
        presetn = 1'b0;
        reset_image();
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
        @(posedge pclk);
        apb_write(ADDR_GUARD, 280);
        check_image(" after presetn");
        wait_settled(SETTLE_TIMEOUT);
        settled_serial = accept_serial;
        wait_serial(settled_serial + 4 + 4 * PERIOD);
        stream_stop = 1'b1;
      end
    join
    drain();

    // taps kept and frozen, LMS_EN back at its reset value 0
    last = settled_serial + 4 + 4 * PERIOD;
    check_periodic(settled_serial + 4 + PERIOD, last, "taps after presetn");
    check_moved(last, "the taps did not survive presetn");

    // GUARD written in the first access after presetn reached the core
    apb_write(ADDR_CTRL, 32'h0);
    settle();
    probe_guard(280);

    // a fill in progress survives presetn
    apb_write(ADDR_CTRL, CTRL_SOLVE);
    settle();
    stream(40);
    settle();
    apb_check(ADDR_STATUS, 32'h1 << STATUS_FILLING, " during the fill");
    apb_reset(3);
    settle();
    check_image(" after presetn");
    apb_check(ADDR_STATUS, 32'h1 << STATUS_FILLING, " after presetn in a fill");
    core_reset(20);
    first_beats_after_core_reset(1);
    settle();
    apb_check(ADDR_STATUS, 32'h0, " after the core reset ended the fill");

    // one and two writes before presetn, a write in flight at presetn
    for (int round = 0; round < 4; round++) begin
      case (round)
        0: apb_write(ADDR_CTRL, CTRL_LMS_EN);
        1: begin apb_write(ADDR_CTRL, CTRL_LMS_EN); apb_write(ADDR_GUARD, 350); end
        2: apb_write(ADDR_CTRL, 32'h0);
        3: begin apb_write(ADDR_GUARD, 90); apb_write(ADDR_CTRL, 32'h0); end
      endcase
      settle();
      guard_belief = image[1];
      taps_zero_belief = 1'b0;
      stream_stop = 1'b0;
      fork
        stream_until_stop();
        begin
          wait_cycles(100);
          case (round)
            0: apb_write(ADDR_GUARD, 400);
            1: apb_write(ADDR_STEP, 12);
            2: apb_write(ADDR_CTRL, CTRL_LMS_EN);
            3: apb_write(ADDR_GUARD, 91);
          endcase
          repeat (round) @(posedge pclk);
          #(1.3 * round);
          presetn = 1'b0;
          reset_image();
          guard_belief = -1;
          repeat (2) @(negedge pclk);
          presetn = 1'b1;
          wait_settled(SETTLE_TIMEOUT);
          stream_stop = 1'b1;
        end
      join
      drain();
      check_image($sformatf(" after presetn round %0d", round));

      // GUARD 16 in the core, and REACQ_EN 1: the probe's burst end starts a fill
      probe_guard(16);
      settle();
      apb_check(ADDR_STATUS, 32'h1 << STATUS_FILLING, $sformatf(" after presetn round %0d", round));
      core_reset(20);
      first_beats_after_core_reset(1);
      settle();
      apb_check(ADDR_STATUS, 32'h0, $sformatf(" after presetn round %0d and a core reset", round));
    end

    // Two solves at SWEEPS 1, the second of set B closing while presetn is low. The core keeps
    // SWEEPS 1 through presetn, and the solver runs a fixed schedule, so both solves must take
    // the same number of cycles.
    solve_limit = (longint'(SOLVE_LIMIT_16) * taps * taps + 255) / 256;
    apb_write(ADDR_SWEEPS, 1);
    apb_write(ADDR_CTRL, CTRL_SOLVE);
    settle();
    guard_belief = image[1];
    stream(520);
    idle_cycles(256);
    settle(2 * solve_limit);
    apb_check(ADDR_COUNTS, 32'h1, " after the solve of set A");
    apb_read(ADDR_SOLVE_CYCLES, reference_cycles);
    if (reference_cycles != schedule_cycles(taps, 1))
      fail($sformatf("SOLVE_CYCLES %0d for the solve of set A, the schedule gives %0d at one sweep",
                     reference_cycles, schedule_cycles(taps, 1)));

    apb_write(ADDR_CTRL, CTRL_SOLVE);
    settle();
    first = accept_serial + 1;
    stream_stop = 1'b0;
    fork
      stream_until_stop();
      begin
        wait_serial(first + 480);
        apb_check(ADDR_STATUS, (32'h1 << STATUS_FILLING) | (32'h1 << STATUS_SET), " while set B fills");
        wait_serial(first + 500);
        @(negedge pclk);
        presetn = 1'b0;
        reset_image();
        guard_belief = -1;
        wait_serial(first + 540);
        @(negedge pclk);
        presetn = 1'b1;

        // The status copies arrive a few cycles after presetn, and each read must show either
        // the reset copy or the whole of the core's state. The first read starts one cycle
        // later than the earliest access, in the cycle before the first copy is taken.
        repeat (2) @(posedge pclk);
        for (int i = 0; i < 4; i++) begin
          apb_read(ADDR_STATUS, status);
          if (status[3:0] != 4'h0 && status[3:0] != 4'((1 << STATUS_SOLVING) | (1 << STATUS_SET)))
            fail($sformatf("STATUS read %0d after presetn is %02h, neither the reset copy nor set B solving",
                           i, status));
        end
        written = accept_edge_of[first + 511] + longint'(reference_cycles);
        while (core_edges + QUIET_BEFORE_RESEED + 4 < written) @(negedge core_clk);
        stream_stop = 1'b1;
      end
    join

    // With no beat for a while before the last tap is written, the beat two cycles after it
    // uses only the new taps, so it repeats one period later like every beat after it.
    old_serial = accept_serial;
    while (core_edges + 1 < written + 2) @(negedge core_clk);
    stream(2 * PERIOD + 1);
    drain();
    if (accept_edge_of[old_serial + 1] != written + 2)
      fail($sformatf("the beat after the reseed was accepted %0d cycles after the last tap write, not 2",
                     accept_edge_of[old_serial + 1] - written));
    check_periodic(old_serial + 1 + PERIOD, old_serial + 1 + 2 * PERIOD, "beats from two cycles after the reseed");
    if (output_of[old_serial] === output_of[old_serial + PERIOD])
      fail("the reseed of set B left the output unchanged, the check is void");
    idle_cycles(256);
    settle(2 * solve_limit);
    check_image(" after presetn in the fill");
    apb_check(ADDR_STATUS, 32'h1 << STATUS_SET, " after the solve of set B");
    apb_check(ADDR_COUNTS, 32'h2, " after the solve of set B");
    apb_read(ADDR_SOLVE_CYCLES, solve_cycles);
    if (solve_cycles != reference_cycles)
      fail($sformatf("SOLVE_CYCLES %0d after the solve closed in presetn, %0d for the first at SWEEPS 1",
                     solve_cycles, reference_cycles));
    $display("two solves at SWEEPS 1: %0d and %0d cycles", reference_cycles, solve_cycles);
  endtask

  // a core reset shorter than a pclk period, between two pclk edges
  task automatic run_short_reset();
    int first;

    start_watchdog(150000);
    start_up();
    make_period_table();

    apb_write(ADDR_CTRL, CTRL_LMS_EN);
    apb_write(ADDR_GUARD, 333);
    apb_write(ADDR_STEP, 12);
    settle();
    guard_belief = 333;
    taps_zero_belief = 1'b0;
    stream(8 * PERIOD);
    check_moved(accept_serial, "LMS did not move the taps before the short reset");

    for (int round = 0; round < 3; round++) begin
      // The last transfer before the reset carries SOLVE. Rounds 1 and 2 send it once and twice,
      // so its request toggle is left at opposite values, and the core must not take it again.
      repeat (round) begin
        apb_write(ADDR_CTRL, CTRL_LMS_EN | CTRL_SOLVE);
        settle();
      end

      @(posedge pclk);
      #(APB_DRIVE_NS);
      @(negedge core_clk);
      guard_belief = -1;
      taps_zero_belief = 1'b1;
      if (round == 0) begin
        core_reset(3);
      end else begin
        #(0.05);
        core_rst_n = 1'b0;
        #(0.3);
        core_rst_n = 1'b1;
      end

      first = accept_serial + 1;
      first_beats_after_core_reset(4);
      taps_zero_belief = 1'b0;
      stream(20);
      settle();
      check_image($sformatf(" after short core reset %0d", round));
      apb_check(ADDR_STATUS, 32'h0, $sformatf(" after short core reset %0d", round));
      probe_guard(333);
      first = accept_serial + 1;
      stream(10 * PERIOD);
      drain();
      check_moved(accept_serial, $sformatf("LMS_EN has no effect after short core reset %0d", round));
      if (energy(accept_serial - PERIOD + 1, PERIOD) > 0.5 * energy(first + PERIOD, PERIOD))
        fail($sformatf("the residual did not fall after short core reset %0d", round));
    end
  endtask

  // LMS_EN off and on in mid-traffic with a periodic stimulus
  task automatic run_lms_toggle();
    int off_serial;
    int on_serial;
    real frozen;
    real later;

    start_watchdog(150000);
    start_up();
    make_period_table();

    apb_write(ADDR_CTRL, CTRL_LMS_EN);
    apb_write(ADDR_STEP, 12);
    settle();
    taps_zero_belief = 1'b0;

    stream_stop = 1'b0;
    fork
      stream_until_stop();
      begin
        wait_serial(60 + PERIOD);
        for (int round = 0; round < 3; round++) begin
          wait_cycles(round);
          apb_write(ADDR_CTRL, 32'h0);
          wait_settled(SETTLE_TIMEOUT);
          off_serial = accept_serial;
          check_periodic(off_serial + 4 + PERIOD, off_serial + 4 + 4 * PERIOD,
                         $sformatf("LMS off, round %0d", round));
          frozen = energy(off_serial + 4 + 3 * PERIOD, PERIOD);
          if (frozen < 1.0e5)
            fail($sformatf("round %0d: the residual %.3g is too quiet to show frozen taps", round, frozen));

          apb_write(ADDR_CTRL, CTRL_LMS_EN);
          wait_settled(SETTLE_TIMEOUT);
          on_serial = accept_serial;
          wait_serial(on_serial + 9 * PERIOD);
          wait_output(on_serial + 9 * PERIOD);
          later = energy(on_serial + 8 * PERIOD, PERIOD);
          if (later > 0.75 * frozen)
            fail($sformatf("round %0d: residual %.3g with LMS on again, %.3g frozen", round, later, frozen));
          $display("round %0d: residual per period %.3g frozen, %.3g after LMS on again", round, frozen, later);
        end
        stream_stop = 1'b1;
      end
    join
    drain();
  endtask

  // frame rule: beats inside the frame and single streams are dropped and counted
  task automatic run_frames();
    int serial;
    int expected_drops;
    int first;
    int last;
    logic [23:0] quiet;
    logic [23:0] tx;
    logic [23:0] rx;

    start_watchdog(100000);
    start_up();
    make_period_table();
    guard_belief = 16;
    taps_zero_belief = 1'b1;
    quiet = pack(300, -200);

    // accepted (a) and dropped (d) beats by cycle:
    // a0 d1 d2 d3 a4 d7 a8 tx9 rx10 tx12 a13 a17 a28 a40 d41-43 a44 d45-47
    beat(junk(), quiet, 0, serial);
    if (serial < 0) fail("first beat not accepted");
    repeat (3) begin
      beat(junk(), junk(), 0, serial);
      if (serial >= 0) fail("a beat inside the frame was accepted");
    end
    beat(junk(), quiet, 2, serial);
    if (serial < 0) fail("the beat four cycles after the last one was not accepted");
    beat(junk(), junk(), 0, serial);
    if (serial >= 0) fail("a beat three cycles after the last one was accepted");
    beat(junk(), quiet, 0, serial);
    if (serial < 0) fail("the beat after a dropped beat was not accepted");
    offer(1'b1, 1'b0, junk(), junk(), serial);
    offer(1'b0, 1'b1, junk(), pack(2047, 2047), serial);
    idle_cycles(1);
    offer(1'b1, 1'b0, junk(), junk(), serial);
    beat(junk(), quiet, 3, serial);
    if (serial < 0) fail("a beat after single-stream offers was not accepted");
    beat(junk(), quiet, 10, serial);
    beat(junk(), quiet, 11, serial);
    for (int i = 0; i < 8; i++) beat(junk(), (i % 4 == 0) ? quiet : junk(), 0, serial);
    idle_cycles(3);
    expected_drops = 3 + 1 + 3 + 6;
    if (drops_seen != expected_drops) fail($sformatf("bench counts %0d drops, expected %0d", drops_seen, expected_drops));
    settle();
    apb_check(ADDR_COUNTS, expected_drops << 24, " (drops)");

    // DROPS counts modulo 256
    repeat (300) offer(1'b0, 1'b1, junk(), junk(), serial);
    expected_drops = (expected_drops + 300) % 256;
    settle();
    apb_check(ADDR_COUNTS, expected_drops << 24, " (drops wrap at 256)");

    // adapt the taps, freeze them, then drop beats between the stimulus beats
    apb_write(ADDR_CTRL, CTRL_LMS_EN);
    settle();
    taps_zero_belief = 1'b0;
    stream(8 * PERIOD);
    apb_write(ADDR_CTRL, 32'h0);
    settle();
    first = accept_serial + 1;
    stream(2 * PERIOD);
    for (int i = 0; i < PERIOD; i++) begin
      periodic_sample(stream_index, tx, rx);
      beat_tag = stream_index;
      offer(1'b1, 1'b1, tx, rx, serial);
      beat_tag = -1;
      if (serial < 0) fail("stimulus beat dropped");
      stream_index++;
      offer(1'b1, 1'b1, junk(), pack(2047, -2048), serial);
      offer(1'b1, 1'b0, junk(), junk(), serial);
      offer(1'b0, 1'b1, junk(), pack(-2048, 2047), serial);
    end
    stream(2 * PERIOD);
    last = accept_serial;
    check_periodic(first + 4 + PERIOD, last, "dropped beats between the stimulus");
    check_moved(last, "the taps did not move, the check is void");
    expected_drops = (expected_drops + 3 * PERIOD) % 256;
    settle();
    apb_check(ADDR_COUNTS, expected_drops << 24, " (drops between the stimulus)");
  endtask

  // sustained full-rate traffic with LMS on, a clip burst and its solve
  task automatic run_workload();
    int first;
    int burst_serial;
    int solves;
    int serial;
    longint solve_limit;
    logic [31:0] counts;
    logic [31:0] solve_cycles;
    real reference;
    real converged;
    real window;
    real worst;
    int longest;
    real cycles_per_sample;

    start_watchdog(400000);
    start_up();
    solve_limit = (longint'(SOLVE_LIMIT_16) * taps * taps + 255) / 256;

    apb_write(ADDR_CTRL, CTRL_LMS_EN | CTRL_REACQ_EN);
    apb_write(ADDR_STEP, 13);
    settle();
    guard_belief = 16;
    taps_zero_belief = 1'b0;
    stream_random = 1'b1;
    for (int k = 0; k < 16; k++) random_history[k] = '0;

    first = accept_serial + 1;
    stream_stop = 1'b0;
    fork
      begin
        stretch_id = 1;
        stream_until_stop();
        stretch_id = -1;
      end
      begin
        // clip burst after the LMS has converged
        wait_serial(first + 1500);
        burst_serial = accept_serial;
        force_clip = 1'b1;
        wait_serial(burst_serial + 8);
        force_clip = 1'b0;

        // the burst end starts a fill; wait for the solve to finish
        solves = 0;
        while (solves == 0) begin
          repeat (64) @(posedge pclk);
          apb_read(ADDR_COUNTS, counts);
          solves = counts[7:0];
          if (core_edges > 4 * solve_limit + 40000) fail("no solve finished");
        end
        wait_serial(accept_serial + 400);
        stream_stop = 1'b1;
      end
    join
    drain();
    settle();

    apb_check(ADDR_COUNTS, 32'h0000_0001, " (one solve, no abort, discard or drop)");
    apb_read(ADDR_SOLVE_CYCLES, solve_cycles);
    if (solve_cycles != schedule_cycles(taps, image[3]))
      fail($sformatf("SOLVE_CYCLES %0d, the schedule gives %0d at %0d taps and %0d sweeps", solve_cycles,
                     schedule_cycles(taps, image[3]), taps, image[3]));

    // residual: converged before the burst, and no step at the reseed
    reference = energy(first, 64);
    converged = energy(burst_serial - 64, 64);
    worst = 0.0;
    for (int s = burst_serial + 16; s + 64 <= accept_serial; s += 64) begin
      window = energy(s, 64);
      if (window > worst) worst = window;
    end
    $display("residual per 64 beats: %.3g at the start, %.3g before the burst, at most %.3g after it",
             reference, converged, worst);
    if (converged > reference / 16.0) fail("the LMS did not converge before the clip burst");
    if (worst > 4.0 * converged + reference / 1024.0) fail("the residual rose after the reseed");

    longest = -1;
    foreach (stretch_beats[id]) if (longest < 0 || stretch_beats[id] > stretch_beats[longest]) longest = id;
    if (longest < 0 || stretch_beats[longest] < 2000) fail("no full-rate stretch of 2,000 beats");
    cycles_per_sample = real'(stretch_last[longest] - stretch_first[longest]) / (stretch_beats[longest] - 1);

    $display("workload: %0d beats, SOLVE_CYCLES %0d, limit %0d at %0d taps",
             accept_serial - first + 1, solve_cycles, solve_limit, taps);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE cycles_per_sample %.3f", cycles_per_sample);
    $display("FIGURE solve_cycles %0d", solve_cycles);
    $display("FIGURE taps %0d", taps);
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    start_clocks();

    case (test_name)
      "workload":    run_workload();
      "frames":      run_frames();
      "core_reset":  run_core_reset();
      "apb_reset":   run_apb_reset();
      "short_reset": run_short_reset();
      "lms_toggle":  run_lms_toggle();
      default:       run_case(test_name);
    endcase

    drain();
    done = 1'b1;
    $display("%s: %0d beats accepted, %0d output beats, latency %0d cycles",
             test_name, accept_serial + 1, outputs_seen, latency);
    $display("BENCH PASS");
    $finish;
  end

endmodule
