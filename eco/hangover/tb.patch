--- a/tb/apolda_sic_tb.sv
+++ b/tb/apolda_sic_tb.sv
@@ -23,6 +23,10 @@
 
   localparam logic [31:0] STATUS_RESET = 32'h10;
 
+  localparam logic [31:0] GUARD_BITS     = 32'h000F_07FF;
+  localparam logic [31:0] GUARD_RESET    = 32'h0004_0010;
+  localparam int          HANGOVER_RESET = 4;
+
   // timing
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam real PCLK_PHASE_NS  = 3.217;
@@ -58,6 +62,7 @@
   localparam logic [3:0] OP_IDLE       = 4'h7;
   localparam logic [3:0] OP_CORE_RESET = 4'h8;
   localparam logic [3:0] OP_APB_RESET  = 4'h9;
+  localparam logic [3:0] OP_WRITE_STROBE = 4'hA;
   localparam logic [3:0] OP_END        = 4'hF;
 
   // directed stimulus
@@ -213,7 +218,14 @@
   bit     taps_zero_belief = 1'b1;
   int     beat_tag = -1;
   int     stretch_id = -1;
-  logic [1:0] raw_history [4] = '{default: FLAG_ZERO};
+
+  // Every clip state {f, a} that the beats so far allow has its bit 16 f + a set
+  // in clip_states, and every HANGOVER that the core may hold has its bit set in
+  // hangover_belief. A settle narrows that to the image's value, and a write or a
+  // reset widens it.
+  localparam logic [31:0] CLIP_RESET_STATE = 32'h1 << 15;
+  logic [31:0] clip_states = CLIP_RESET_STATE;
+  logic [15:0] hangover_belief = 16'h1 << HANGOVER_RESET;
 
   function automatic bit near_full_scale(input logic [11:0] part, input int guard);
     int value;
@@ -222,8 +234,10 @@
   endfunction
 
   function automatic logic [1:0] raw_flag(input logic [23:0] sample);
+    // guard_belief may be a whole GUARD word, with HANGOVER in 19:16
     if (guard_belief >= 0) begin
-      if (near_full_scale(sample[11:0], guard_belief) || near_full_scale(sample[23:12], guard_belief))
+      if (near_full_scale(sample[11:0], guard_belief & 32'h7FF) ||
+          near_full_scale(sample[23:12], guard_belief & 32'h7FF))
         return FLAG_ONE;
       return FLAG_ZERO;
     end
@@ -232,14 +246,30 @@
     return FLAG_ZERO;
   endfunction
 
-  function automatic logic [1:0] hangover(input logic [1:0] raw);
-    logic [1:0] flag;
-    flag = raw;
-    foreach (raw_history[i]) begin
-      if (raw_history[i] == FLAG_ONE) flag = FLAG_ONE;
-      else if (raw_history[i] == FLAG_UNKNOWN && flag == FLAG_ZERO) flag = FLAG_UNKNOWN;
+  // f[n] = raw[n] or (f[n-1] and a[n-1] < H[n]), a[n] = 0 on raw, else one more up to 15
+  function automatic logic [31:0] next_clip_states(input logic [31:0] states, input logic [1:0] raw,
+                                                   input logic [15:0] hangovers);
+    logic [31:0] next;
+    int age;
+    bit held;
+    next = '0;
+    for (int state = 0; state < 32; state++) begin
+      if (!states[state]) continue;
+      age = state % 16;
+      for (int value = 0; value < 16; value++) begin
+        if (!hangovers[value]) continue;
+        held = state >= 16 && age < value;
+        if (raw != FLAG_ZERO) next[16] = 1'b1;
+        if (raw != FLAG_ONE) next[(held ? 16 : 0) + (age < 15 ? age + 1 : 15)] = 1'b1;
+      end
     end
-    return flag;
+    return next;
+  endfunction
+
+  function automatic logic [1:0] flag_of(input logic [31:0] states);
+    if (states[15:0] == '0) return FLAG_ONE;
+    if (states[31:16] == '0) return FLAG_ZERO;
+    return FLAG_UNKNOWN;
   endfunction
 
   // acceptance and frame rule
@@ -248,6 +278,7 @@
     bit take;
     beat_t record;
     logic [1:0] raw;
+    logic [31:0] states;
 
     core_edges <= core_edges + 1;
     offered = tx_tvalid || rx_tvalid;
@@ -260,21 +291,25 @@
     if (!core_up) drops_seen <= 0;
     else if (offered && !take) drops_seen <= drops_seen + 1;
 
+    // Each reset brings HANGOVER 4 to the core before the image that follows it
+    if (!core_up || !apb_up) hangover_belief = hangover_belief | (16'h1 << HANGOVER_RESET);
+
     if (!core_up) begin
-      raw_history <= '{default: FLAG_ZERO};
+      clip_states <= CLIP_RESET_STATE;
     end else if (take) begin
       raw = raw_flag(rx_tdata);
+      states = next_clip_states(clip_states, raw, hangover_belief);
       record.serial = accept_serial + 1;
       record.sample_edge = core_edges + 1;
       record.tag = beat_tag;
       record.stretch = stretch_id;
       record.data_known = taps_zero_belief;
       record.data = {rx_tdata[23:12], 4'b0000, rx_tdata[11:0], 4'b0000};
-      record.flag = hangover(raw);
+      record.flag = flag_of(states);
       record.at_reset = 1'b0;
       in_flight.push_back(record);
       accept_edge_of[record.serial] = record.sample_edge;
-      raw_history <= '{raw, raw_history[0], raw_history[1], raw_history[2]};
+      clip_states <= states;
       accept_serial <= accept_serial + 1;
       accept_edge <= core_edges + 1;
     end
@@ -415,13 +450,22 @@
   end
 
   // watchdog
+  longint watchdog_deadline = -1;
+  longint watchdog_cycles = 0;
+
+  // The second part of a run moves the deadline on, so one timer serves both parts
   task automatic start_watchdog(input longint cycles);
-    fork
-      begin
-        #(cycles * core_period_ns);
-        fail($sformatf("watchdog: the run did not end within %0d cycles", cycles));
-      end
-    join_none
+    bit running;
+    running = watchdog_deadline >= 0;
+    watchdog_deadline = core_edges + cycles;
+    watchdog_cycles = cycles;
+    if (!running)
+      fork
+        begin
+          while (core_edges < watchdog_deadline) #((watchdog_deadline - core_edges) * core_period_ns);
+          fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
+        end
+      join_none
   endtask
 
   // stream drivers, all called at a falling edge of core_clk
@@ -518,7 +562,7 @@
   function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] data);
     case (address[11:2])
       ADDR_CTRL[11:2]:   return data & (CTRL_LMS_EN | CTRL_REACQ_EN);
-      ADDR_GUARD[11:2]:  return data & 32'h7FF;
+      ADDR_GUARD[11:2]:  return data & GUARD_BITS;
       ADDR_STEP[11:2]:   return data & 32'h1F;
       ADDR_SWEEPS[11:2]: return (data[3:0] == 0) ? 32'd1 : (data[3:0] > 12) ? 32'd12 : {28'd0, data[3:0]};
       default:           return '0;
@@ -537,6 +581,7 @@
       merged = image[address[3:2]];
       for (int i = 0; i < 4; i++) if (strobe[i]) merged[8*i +: 8] = data[8*i +: 8];
       image[address[3:2]] = stored_value(address, merged);
+      hangover_belief = hangover_belief | (16'h1 << image[1][19:16]);
     end
   endtask
 
@@ -564,7 +609,7 @@
 
   task automatic reset_image();
     image[0] = CTRL_REACQ_EN;
-    image[1] = 32'd16;
+    image[1] = GUARD_RESET;
     image[2] = 32'd14;
     image[3] = 32'd8;
   endtask
@@ -589,6 +634,7 @@
       if (core_edges - start > timeout_cycles)
         fail($sformatf("settle timed out after %0d cycles, STATUS %02h", timeout_cycles, status));
     end
+    hangover_belief = 16'h1 << image[1][19:16];
   endtask
 
   task automatic settle(input longint timeout_cycles = SETTLE_TIMEOUT);
@@ -674,7 +720,7 @@
   logic [63:0] commands [COMMAND_DEPTH];
 
   function automatic string case_path(input string name, input string kind);
-    return {"tests/cases/", name, ".", kind, ".hex"};
+    return {"tests/cases/hangover/", name, ".", kind, ".hex"};
   endfunction
 
   task automatic load_case(input string name, output int command_count);
@@ -701,6 +747,7 @@
     if (command_count < 0) fail($sformatf("%s has no END command", case_path(name, "cmd")));
 
     expected_count = 0;
+    expected_index = 0;
     while (expected_count < EXPECTED_DEPTH && expected[expected_count][35:33] == 3'b000) expected_count++;
   endtask
 
@@ -710,7 +757,7 @@
     for (int i = 0; i < command_count; i++) begin
       case (commands[i][63:60])
         OP_BEAT, OP_TX_ONLY, OP_RX_ONLY: cycles += 1 + commands[i][59:52];
-        OP_WRITE, OP_READ:               cycles += 64;
+        OP_WRITE, OP_WRITE_STROBE, OP_READ: cycles += 64;
         OP_SETTLE:                       cycles += 16 + 200 + commands[i][31:0];
         OP_IDLE, OP_CORE_RESET:          cycles += commands[i][31:0] + 16;
         OP_APB_RESET:                    cycles += 16 * (commands[i][31:0] + 4);
@@ -727,6 +774,7 @@
     bit full_rate;
     logic [63:0] command;
     logic [31:0] data;
+    logic [3:0]  strobe;
     logic        error;
 
     load_case(name, command_count);
@@ -757,11 +805,12 @@
           offer(1'b0, 1'b1, command[47:24], command[23:0], serial);
           idle_cycles(command[59:52]);
         end
-        OP_WRITE: begin
-          apb_transfer(1'b1, command[43:32], command[31:0], 4'hF, data, error);
+        OP_WRITE, OP_WRITE_STROBE: begin
+          strobe = (command[63:60] == OP_WRITE) ? 4'hF : command[47:44];
+          apb_transfer(1'b1, command[43:32], command[31:0], strobe, data, error);
           if (error !== command[48])
-            fail($sformatf("command %0d: write of %08h to 0x%03h answered pslverr %b, expected %b",
-                           i, command[31:0], command[43:32], error, command[48]));
+            fail($sformatf("command %0d: write of %08h to 0x%03h with pstrb %h answered pslverr %b, expected %b",
+                           i, command[31:0], command[43:32], strobe, error, command[48]));
           @(negedge core_clk);
         end
         OP_READ: begin
@@ -960,6 +1009,7 @@
   task automatic probe_guard(input int guard);
     int serial;
     logic [23:0] quiet;
+    guard = guard & 32'h7FF;
     guard_belief = guard;
     quiet = pack(100, -100);
     repeat (5) beat(junk() & 24'h0FF0FF, quiet, 3, serial);
@@ -1611,23 +1661,250 @@
     $display("FIGURE taps %0d", taps);
   endtask
 
+  // ---------------------------------------------------------------- HANGOVER
+
+  function automatic string letters(input string letter, input int count);
+    string text;
+    text = "";
+    repeat (count) text = {text, letter};
+    return text;
+  endfunction
+
+  // Beats at full rate, one a letter: c near full scale, q quiet
+  task automatic play(input string beats, output int first);
+    int serial;
+    first = -1;
+    if (core_clk) @(negedge core_clk);
+    for (int i = 0; i < beats.len(); i++) begin
+      beat(junk(), (beats[i] == "c") ? pack(2047, -5) : pack(100, -100), 3, serial);
+      if (serial < 0) fail($sformatf("beat %0d of %s was dropped", i, beats));
+      if (first < 0) first = serial;
+    end
+  endtask
+
+  // out_tuser of the beats from first on, one letter each
+  task automatic check_flags(input int first, input string flags, input string what);
+    drain();
+    for (int i = 0; i < flags.len(); i++) begin
+      if (!output_of.exists(first + i)) fail($sformatf("%s: beat %0d has no output", what, first + i));
+      if (output_of[first + i][32] !== (flags[i] == "1"))
+        fail($sformatf("%s: beat %0d of the sequence has out_tuser %b, the flags must be %s",
+                       what, i, output_of[first + i][32], flags));
+    end
+  endtask
+
+  // Byte lane 2 alone, with ones in every other lane that must not land
+  task automatic write_hangover(input int value, input bit expect_error = 1'b0);
+    apb_write(ADDR_GUARD, {12'hFFF, 4'(value), 16'hFFFF}, expect_error, 4'b0100);
+  endtask
+
+  // core_rst_n rises just after a pclk edge, so the register file stays in reset
+  // for about two pclk cycles, and five beats from the first cycle after the core
+  // leaves reset all meet the reset HANGOVER of 4.
+  task automatic core_reset_in_frame(output int first, input bit late_write, input int value);
+    int serial;
+    beat(junk(), pack(2047, -5), 1, serial);
+    core_rst_n = 1'b0;
+    idle_cycles(20);
+    @(posedge pclk);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    fork
+      begin
+        @(negedge core_clk);
+        @(negedge core_clk);
+        play("cqqqq", first);
+      end
+      begin
+        // Setup after the first pclk edge fails, after the second it completes
+        if (late_write) @(posedge pclk);
+        write_hangover(value, !late_write);
+      end
+    join
+    check_flags(first, "11111", "the first beats after core_rst_n");
+    idle_cycles(256);
+    settle();
+  endtask
+
+  // HANGOVER reset value, lane 2, 0 and 15, changes while the flag is held, a
+  // burst end that starts a fill, and an access just after each reset
+  task automatic run_hangover_field();
+    int first;
+    int more;
+
+    start_watchdog(150000);
+    start_up();
+    guard_belief = 16;
+    taps_zero_belief = 1'b1;
+
+    apb_check(ADDR_GUARD, GUARD_RESET, " (HANGOVER resets to 4)");
+    apb_write(ADDR_CTRL, 32'h0);
+    settle();
+    play("cqqqqqq", first);
+    check_flags(first, "1111100", "HANGOVER 4 from reset");
+
+    // lane 2 alone
+    write_hangover(9);
+    apb_check(ADDR_GUARD, 32'h0009_0010, " after a write of lane 2 alone");
+    settle();
+    probe_guard(16);
+    play({"c", letters("q", 11)}, first);
+    check_flags(first, {letters("1", 10), "00"}, "HANGOVER 9");
+
+    // lanes 0, 1 and 3 keep HANGOVER, and the image still goes to the core
+    apb_write(ADDR_GUARD, 32'hFFF3_0123, 1'b0, 4'b1011);
+    apb_check(ADDR_GUARD, 32'h0009_0123, " after a write without lane 2");
+    settle();
+    probe_guard(32'h123);
+    play({"c", letters("q", 11)}, first);
+    check_flags(first, {letters("1", 10), "00"}, "HANGOVER 9 kept by a write without lane 2");
+    apb_write(ADDR_GUARD, 32'h0000_0010, 1'b0, 4'b0011);
+    settle();
+    guard_belief = 16;
+
+    // A whole-word write with bits 19:16 at 0, as release 1.0 software makes it, sets 0
+    apb_write(ADDR_GUARD, 32'h0000_0010);
+    settle();
+    play("cqcccqq", first);
+    check_flags(first, "1011100", "HANGOVER 0 from a whole-word write");
+
+    // 15, with a second clip inside the hold
+    write_hangover(15);
+    apb_check(ADDR_GUARD, 32'h000F_0010, " with HANGOVER 15");
+    settle();
+    play({"cqqqqc", letters("q", 16)}, first);
+    check_flags(first, {letters("1", 21), "0"}, "HANGOVER 15");
+
+    // raised while the flag is held, and after it has fallen
+    write_hangover(4);
+    settle();
+    play("cqq", first);
+    write_hangover(15);
+    settle();
+    play(letters("q", 14), more);
+    check_flags(first, {letters("1", 16), "0"}, "HANGOVER raised from 4 to 15 after two held beats");
+
+    write_hangover(4);
+    settle();
+    play("cqqqqq", first);
+    write_hangover(15);
+    settle();
+    play("qqq", more);
+    check_flags(first, "111110000", "HANGOVER raised from 4 to 15 after the flag fell");
+
+    // lowered while the flag is held, below and above the beats since the clip
+    play("cqqqqq", first);
+    write_hangover(4);
+    settle();
+    play("qq", more);
+    check_flags(first, "11111100", "HANGOVER lowered from 15 to 4 after five held beats");
+
+    write_hangover(15);
+    settle();
+    play("cqqqqq", first);
+    write_hangover(9);
+    settle();
+    play("qqqqq", more);
+    check_flags(first, "11111111110", "HANGOVER lowered from 15 to 9 after five held beats");
+
+    // 0 during a burst
+    write_hangover(6);
+    settle();
+    play("cqq", first);
+    write_hangover(0);
+    settle();
+    play("qccqcq", more);
+    check_flags(first, "111011010", "HANGOVER 0 written during a burst");
+
+    // The burst end made by a lowered HANGOVER starts a fill at once
+    apb_write(ADDR_CTRL, CTRL_REACQ_EN);
+    write_hangover(15);
+    settle();
+    play("cqqq", first);
+    write_hangover(2);
+    settle();
+    play("qq", more);
+    check_flags(first, "111100", "HANGOVER lowered from 15 to 2 with REACQ_EN");
+    idle_cycles(256);
+    settle();
+    apb_check(ADDR_STATUS, 32'h1 << STATUS_FILLING, " after a burst end made by lowering HANGOVER");
+
+    // core_rst_n alone in the fill with the flag held, and a write in the first
+    // pclk cycle, which fails
+    play("cq", first);
+    check_flags(first, "11", "HANGOVER 2 in the fill");
+    core_reset_in_frame(first, 1'b0, 7);
+    apb_check(ADDR_GUARD, 32'h0002_0010, " after a write that met the core reset");
+    apb_check(ADDR_STATUS, 32'h0, " after the core reset ended the fill");
+    apb_write(ADDR_CTRL, 32'h0);
+    settle();
+    play("cqqq", first);
+    check_flags(first, "1110", "HANGOVER 2 sent again after the core reset");
+
+    // core_rst_n alone again, and a write just after the second pclk edge, which completes
+    core_reset_in_frame(first, 1'b1, 7);
+    apb_check(ADDR_GUARD, 32'h0007_0010, " after a write just after the core reset");
+    play({"c", letters("q", 8)}, first);
+    check_flags(first, {letters("1", 8), "0"}, "HANGOVER 7 written just after the core reset");
+
+    // presetn alone keeps the flag state: after a burst has ended at 0, the
+    // reset image's 4 must not bring the flag back
+    write_hangover(0);
+    settle();
+    play("cq", first);
+    check_flags(first, "10", "HANGOVER 0 before presetn");
+    apb_reset(3);
+    write_hangover(9);
+    apb_check(ADDR_GUARD, 32'h0009_0010, " after a write in the first cycle after presetn");
+    settle();
+    guard_belief = 16;
+    play("qqq", first);
+    check_flags(first, "000", "beats after presetn with the flag down");
+
+    // presetn alone with the flag held, 15 written in the first cycle after
+    write_hangover(10);
+    settle();
+    play("cqq", first);
+    check_flags(first, "111", "HANGOVER 10 before presetn");
+    apb_reset(3);
+    write_hangover(15);
+    settle();
+    guard_belief = 16;
+    play(letters("q", 14), first);
+    check_flags(first, {letters("1", 13), "0"}, "flag held through presetn, then HANGOVER 15");
+    check_image(" at the end of the HANGOVER run");
+  endtask
+
+  task automatic run_named(input string name);
+    case_mode = 1'b0;
+    case (name)
+      "workload":       run_workload();
+      "frames":         run_frames();
+      "core_reset":     run_core_reset();
+      "apb_reset":      run_apb_reset();
+      "short_reset":    run_short_reset();
+      "lms_toggle":     run_lms_toggle();
+      "hangover_field": run_hangover_field();
+      default:          run_case(name);
+    endcase
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin
+    string then_name;
     if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.941;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     trace = $test$plusargs("trace");
     start_clocks();
 
-    case (test_name)
-      "workload":    run_workload();
-      "frames":      run_frames();
-      "core_reset":  run_core_reset();
-      "apb_reset":   run_apb_reset();
-      "short_reset": run_short_reset();
-      "lms_toggle":  run_lms_toggle();
-      default:       run_case(test_name);
-    endcase
+    // +then names a second part, played after the first from both resets
+    run_named(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      drain();
+      test_name = then_name;
+      run_named(test_name);
+    end
 
     drain();
     done = 1'b1;
