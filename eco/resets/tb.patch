--- a/tb/apolda_sic_tb.sv
+++ b/tb/apolda_sic_tb.sv
@@ -1112,10 +1112,11 @@
       begin
         wait_cycles(81);
 
-        // The reset falls in the setup cycle of this write, so the write must already fail.
-        // The register file sees core_rst_n through a synchronizer that asserts at once.
+        // The reset falls in the setup cycle of this write, before the edge that samples it.
+        // The register file refuses writes to core registers only from the second pclk edge
+        // after core_rst_n falls, so this one still completes and lands in the image.
         fork
-          apb_write(ADDR_GUARD, 999, 1'b1);
+          apb_write(ADDR_GUARD, 999);
           begin
             @(posedge pclk);
             #(APB_DRIVE_NS + 4.0);
@@ -1138,7 +1139,8 @@
     join
     idle_cycles(2);
 
-    // beat and write in the first cycle after each side leaves reset
+    // beat in the first cycle after the core leaves reset, and the first write that the
+    // register file takes again, whose setup cycle follows the third pclk edge
     core_rst_n = 1'b1;
     fork
       begin
@@ -1147,7 +1149,7 @@
         stream(60);
       end
       begin
-        @(posedge pclk);
+        repeat (2) @(posedge pclk);
         apb_write(ADDR_GUARD, 300);
       end
     join
@@ -1773,8 +1775,8 @@
         play("cqqqq", first);
       end
       begin
-        // Setup after the first pclk edge fails, after the second it completes
-        if (late_write) @(posedge pclk);
+        // Setup at the second pclk edge fails, setup after the third completes
+        if (late_write) repeat (2) @(posedge pclk);
         write_hangover(value, !late_write, take);
       end
     join
@@ -1904,7 +1906,7 @@
     play("cqqq", first);
     check_flags(first, "1110", "HANGOVER 2 sent again after the core reset");
 
-    // core_rst_n alone again, and a write just after the second pclk edge, which completes
+    // core_rst_n alone again, and a write just after the third pclk edge, which completes
     core_reset_in_frame(first, 1'b1, 7);
     apb_check(ADDR_GUARD, 32'h0007_0010, " after a write just after the core reset");
     play({"c", letters("q", 8)}, first);
@@ -2049,7 +2051,7 @@
     end
 
     // lane 2 in the first pclk cycle after core_rst_n alone, which fails, and just after the
-    // second pclk edge, which completes, HANGOVER_WRITE at 0 and at 1
+    // third pclk edge, which completes, HANGOVER_WRITE at 0 and at 1
     for (int take = 0; take < 2; take++) begin
       for (int late = 0; late < 2; late++) begin
         write_hangover(5);
@@ -2063,7 +2065,8 @@
       end
     end
 
-    // core_rst_n alone in mid-traffic at HANGOVER 9, then GUARD 16 as a whole word just after
+    // core_rst_n alone in mid-traffic at HANGOVER 9, then GUARD 16 as a whole word in the first
+    // write that the register file takes after it
     write_hangover(9);
     settle();
     stream_stop = 1'b0;
@@ -2076,7 +2079,7 @@
         wait_cycles(30);
         #(0.3);
         core_rst_n = 1'b1;
-        @(posedge pclk);
+        repeat (2) @(posedge pclk);
         apb_write(ADDR_GUARD, 32'h0000_0010);
         wait_cycles(300);
         stream_stop = 1'b1;
@@ -2112,6 +2115,287 @@
     check_image(" at the end of the HANGOVER_WRITE run");
   endtask
 
+  // ---------------------------------------------------------------- reset edges
+
+  // The first pclk edge after presetn falls must find pready at 0. The access waits through the
+  // reset and is sampled again as a setup at the third pclk edge after presetn rises, so pready
+  // is 1 at the fourth. make resets-bench-fails looks for the first message on release 1.4's RTL.
+  localparam int APB_RESET_ACCESS_EDGES = 120;
+
+  task automatic run_apb_reset_access();
+    start_watchdog(20000);
+    start_up();
+    apb_check(ADDR_STEP, 32'd14, " before the write");
+
+    // setup cycle of a write of 9 to STEP, sampled at E0
+    @(posedge pclk);
+    #(APB_DRIVE_NS);
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = 1'b1;
+    paddr = ADDR_STEP;
+    pwdata = 32'd9;
+    pstrb = 4'hF;
+    @(posedge pclk);
+    #(APB_DRIVE_NS);
+    penable = 1'b1;
+
+    // presetn falls 3 ns after E0 and stays low for 1.2 us. The master is not reset and
+    // holds the access.
+    #(3.0 - APB_DRIVE_NS);
+    presetn = 1'b0;
+    reset_image();
+    for (int edge_count = 1; edge_count <= APB_RESET_ACCESS_EDGES; edge_count++) begin
+      @(negedge pclk);
+      if (pready !== 1'b0 || pslverr !== 1'b0)
+        fail($sformatf("write to STEP cut by presetn in its access cycle: pready %b, pslverr %b at pclk edge %0d after presetn fell, expected both 0",
+                       pready, pslverr, edge_count));
+      @(posedge pclk);
+    end
+    #(2.3);
+    presetn = 1'b1;
+
+    // R1 to R3 with pready 0, completion at R4
+    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
+      @(negedge pclk);
+      if (pready !== (edge_count == 4) || pslverr !== 1'b0)
+        fail($sformatf("write to STEP held through presetn: pready %b, pslverr %b at pclk edge %0d after presetn rose, expected %0d and 0",
+                       pready, pslverr, edge_count, edge_count == 4));
+      @(posedge pclk);
+    end
+    #(APB_DRIVE_NS);
+    psel = 1'b0;
+    penable = 1'b0;
+    pwrite = 1'b0;
+    paddr = junk_state[11:0];
+    image[2] = 32'd9;
+
+    apb_check(ADDR_STEP, 32'd9, " after the write held through presetn");
+    settle();
+    check_image(" after the write held through presetn");
+    apb_check(ADDR_STATUS, 32'h0, " after the write held through presetn");
+  endtask
+
+  // Just after a core reset the taps and the history are 0. With x = 1024 and r = 512 on every
+  // beat, the first LMS update that moves a tap is that of beat G, in group 0, and beat G + 4 is
+  // the first whose estimate uses it, so its output gives the STEP that the core holds.
+  task automatic check_core_step(input int step, input string what);
+    int groups;
+    int used;
+    int first;
+    int serial;
+    longint update;
+    longint estimate;
+    logic [15:0] expected_i;
+
+    groups = taps / 4;
+    used = groups < 4 ? groups : 4;
+    first = accept_serial + 1;
+    taps_zero_belief = 1'b1;
+    for (int n = 0; n <= groups + 4; n++) begin
+      if (n == groups + 4) taps_zero_belief = 1'b0;
+      beat(pack(1024, 0), pack(512, 0), 3, serial);
+      if (serial != first + n) fail($sformatf("%s: beat %0d of the STEP probe was not accepted", what, n));
+    end
+    drain();
+
+    update = (longint'(16 * 512) * 1024 + (step > 0 ? longint'(1) << (step - 1) : 0)) >>> step;
+    estimate = (used * update * 1024 + 4096) >>> 13;
+    expected_i = 16'(16 * 512 - estimate);
+    if (output_of[first + groups + 4] !== {1'b0, 16'h0, expected_i})
+      fail($sformatf("%s: beat %0d after the core reset gave %09h, STEP %0d gives %09h", what, groups + 4,
+                     output_of[first + groups + 4], step, {1'b0, 16'h0, expected_i}));
+  endtask
+
+  // core_rst_n falls this long before the pclk edge that samples a setup cycle
+  localparam real CORE_RESET_LEAD_NS = 0.5;
+
+  // The register file refuses writes to core registers from the second pclk edge after
+  // core_rst_n falls to the third after it rises. make resets-bench-fails looks for the first
+  // message on release 1.4's RTL.
+  task automatic run_core_reset_write_edge();
+    logic [31:0] rdata;
+    logic error;
+
+    start_watchdog(40000);
+    start_up();
+    apb_write(ADDR_CTRL, CTRL_LMS_EN);
+    settle();
+    guard_belief = 16;
+    apb_check(ADDR_STEP, 32'd14, " before the core reset");
+
+    // setup of a write of 9 to STEP at the first pclk edge after the fall
+    fork
+      apb_transfer(1'b1, ADDR_STEP, 32'd9, 4'hF, rdata, error);
+      begin
+        @(posedge pclk);
+        #(PCLK_PERIOD_NS - CORE_RESET_LEAD_NS);
+        core_rst_n = 1'b0;
+        guard_belief = -1;
+      end
+    join
+    if (error !== 1'b0)
+      fail($sformatf("write of 9 to STEP with core_rst_n falling %.1f ns before its setup edge: pslverr %b, expected 0",
+                     CORE_RESET_LEAD_NS, error));
+    image[2] = 32'd9;
+
+    // the next write on the bus, with its setup at the fourth edge after the fall, fails
+    apb_write(ADDR_STEP, 32'd5, 1'b1);
+    apb_check(ADDR_STATUS, STATUS_RESET, " in core reset");
+    apb_check(ADDR_STEP, 32'd9, " in core reset");
+
+    // core_rst_n rises just after a pclk edge, and a write with its setup at the third edge fails
+    repeat (4) @(posedge pclk);
+    #(0.4);
+    core_rst_n = 1'b1;
+    @(posedge pclk);
+    apb_transfer(1'b1, ADDR_STEP, 32'd6, 4'hF, rdata, error);
+    if (error !== 1'b1)
+      fail($sformatf("write of 6 to STEP with its setup at the third pclk edge after core_rst_n rose: pslverr %b, expected 1",
+                     error));
+    settle();
+    guard_belief = 16;
+    check_image(" after the write just before the core reset");
+    check_core_step(9, "STEP written just before the core reset");
+
+    // setup of a write of 7 at the second pclk edge after the fall, which fails
+    @(posedge pclk);
+    #(PCLK_PERIOD_NS - CORE_RESET_LEAD_NS);
+    core_rst_n = 1'b0;
+    guard_belief = -1;
+    apb_transfer(1'b1, ADDR_STEP, 32'd7, 4'hF, rdata, error);
+    if (error !== 1'b1)
+      fail($sformatf("write of 7 to STEP with its setup at the second pclk edge after core_rst_n fell: pslverr %b, expected 1",
+                     error));
+    apb_check(ADDR_STEP, 32'd9, " in core reset");
+
+    // the first write taken again has its setup at the fourth edge after core_rst_n rises
+    repeat (4) @(posedge pclk);
+    #(0.4);
+    core_rst_n = 1'b1;
+    repeat (2) @(posedge pclk);
+    apb_write(ADDR_STEP, 32'd12);
+    settle();
+    guard_belief = 16;
+    check_image(" after the write just after the core reset");
+    check_core_step(12, "STEP written just after the core reset");
+
+    // a read with its setup at the second pclk edge after the fall finds CFG_PENDING at 1
+    @(posedge pclk);
+    #(PCLK_PERIOD_NS - CORE_RESET_LEAD_NS);
+    core_rst_n = 1'b0;
+    guard_belief = -1;
+    apb_check(ADDR_STATUS, STATUS_RESET, " with its setup at the second pclk edge after core_rst_n fell");
+    repeat (4) @(posedge pclk);
+    #(0.4);
+    core_rst_n = 1'b1;
+    settle();
+    check_image(" at the end of the run");
+  endtask
+
+  // The settings request toggles at the pclk edge that completes the write and passes two
+  // synchronizer flops, so the core takes the transfer at the third core_clk edge after that
+  // pclk edge. presetn falls just before that edge, or just before the one ahead of it.
+  localparam int  SETTINGS_TAKE_EDGE = 3;
+  localparam real PRESETN_LEAD_NS    = 0.1;
+
+  // The completing pclk edge is kept this far from every core_clk edge
+  localparam int EDGE_CLEARANCE_PS = 150;
+
+  // SOLVE with REACQ_EN from idle, in a transfer that presetn meets at the given core_clk edge
+  task automatic solve_cut_by_presetn(input int take_edge);
+    longint period_ps;
+    longint offset_ps;
+    realtime start;
+
+    // a pclk edge X0 whose completing edge X0 + 2 is clear of the core_clk edges
+    period_ps = longint'(core_period_ns * 1000.0);
+    forever begin
+      @(posedge pclk);
+      start = $realtime;
+      @(posedge core_clk);
+      offset_ps = (2 * longint'(PCLK_PERIOD_NS * 1000.0) - longint'(($realtime - start) * 1000.0)) % period_ps;
+      if (offset_ps < 0) offset_ps += period_ps;
+      if ($realtime - start < APB_DRIVE_NS && offset_ps >= EDGE_CLEARANCE_PS &&
+          offset_ps <= period_ps - EDGE_CLEARANCE_PS)
+        break;
+    end
+
+    #(APB_DRIVE_NS - ($realtime - start));
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = 1'b1;
+    paddr = ADDR_CTRL;
+    pwdata = CTRL_SOLVE | CTRL_REACQ_EN;
+    pstrb = 4'hF;
+    @(posedge pclk);
+    #(APB_DRIVE_NS);
+    penable = 1'b1;
+    @(negedge pclk);
+    if (pready !== 1'b1 || pslverr !== 1'b0)
+      fail($sformatf("write of SOLVE to CTRL: pready %b, pslverr %b in the access phase", pready, pslverr));
+    @(posedge pclk);
+    fork
+      begin
+        #(APB_DRIVE_NS);
+        psel = 1'b0;
+        penable = 1'b0;
+        pwrite = 1'b0;
+        paddr = junk_state[11:0];
+      end
+      begin
+        repeat (SETTINGS_TAKE_EDGE - take_edge) @(posedge core_clk);
+        #(core_period_ns - PRESETN_LEAD_NS);
+        presetn = 1'b0;
+        reset_image();
+        guard_belief = -1;
+      end
+    join
+    repeat (3) @(negedge pclk);
+    presetn = 1'b1;
+    settle();
+    guard_belief = 16;
+    check_image(" after presetn met the SOLVE");
+  endtask
+
+  // A transfer that the core takes at the first core_clk edge after presetn falls still takes
+  // effect, and from the second edge on the core takes none. The SOLVE of each shows in STATUS
+  // as a fill at the next beats. make resets-bench-fails looks for the second message on
+  // release 1.4's RTL.
+  task automatic run_apb_reset_transfer_edge();
+    longint solve_limit;
+    logic [31:0] status;
+
+    start_watchdog(200000);
+    start_up();
+    make_period_table();
+    guard_belief = 16;
+    solve_limit = (longint'(SOLVE_LIMIT_16) * taps * taps + 255) / 256;
+
+    // the core would take the transfer at the second edge after the fall, so it is lost
+    solve_cut_by_presetn(2);
+    stream(40);
+    settle();
+    apb_read(ADDR_STATUS, status);
+    if (status !== 32'h0)
+      fail($sformatf("SOLVE in a transfer at the second core_clk edge after presetn fell was taken: STATUS %02h after 40 beats, expected 00",
+                     status));
+
+    // the core takes it at the first edge after the fall, and the fill and its solve run
+    solve_cut_by_presetn(1);
+    stream(40);
+    settle();
+    apb_read(ADDR_STATUS, status);
+    if (status !== 32'h1 << STATUS_FILLING)
+      fail($sformatf("SOLVE in a transfer at the first core_clk edge after presetn fell was lost: STATUS %02h after 40 beats, expected 01",
+                     status));
+    stream(480);
+    idle_cycles(256);
+    settle(2 * solve_limit);
+    apb_check(ADDR_COUNTS, 32'h1, " after the solve that the SOLVE met by presetn started");
+    apb_check(ADDR_SOLVE_CYCLES, 32'(schedule_cycles(taps, 8)), " at 8 sweeps");
+  endtask
+
 
   task automatic run_named(input string name);
     case_mode = 1'b0;
@@ -2124,6 +2408,9 @@
       "lms_toggle":     run_lms_toggle();
       "hangover_field": run_hangover_field();
       "hangover_write_rule": run_hangover_write_rule();
+      "apb_reset_access": run_apb_reset_access();
+      "core_reset_write_edge": run_core_reset_write_edge();
+      "apb_reset_transfer_edge": run_apb_reset_transfer_edge();
       default:          run_case(name);
     endcase
   endtask
