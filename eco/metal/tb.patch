--- a/tb/apolda_sic_tb.sv
+++ b/tb/apolda_sic_tb.sv
@@ -27,6 +27,9 @@
   localparam logic [31:0] GUARD_RESET    = 32'h0004_0010;
   localparam int          HANGOVER_RESET = 4;
 
+  // HANGOVER moves only in a write with pstrb[2] and this bit at 1, and the bit reads 0
+  localparam logic [31:0] HANGOVER_WRITE = 32'h0080_0000;
+
   // timing
   localparam real PCLK_PERIOD_NS = 10.0;
   localparam real PCLK_PHASE_NS  = 3.217;
@@ -587,6 +590,7 @@
     if (!expect_error && address[11:4] == 0) begin
       merged = image[address[3:2]];
       for (int i = 0; i < 4; i++) if (strobe[i]) merged[8*i +: 8] = data[8*i +: 8];
+      if (address[3:2] == ADDR_GUARD[3:2] && !(strobe[2] && data[23])) merged[19:16] = image[1][19:16];
       image[address[3:2]] = stored_value(address, merged);
       hangover_belief = hangover_belief | (16'h1 << image[1][19:16]);
     end
@@ -606,6 +610,28 @@
       fail($sformatf("APB read of 0x%03h%s: got %08h, expected %08h", address, what, data, expected_data));
   endtask
 
+  // A write that moved HANGOVER with HANGOVER_WRITE at 0. make metal-bench-fails looks for this
+  // message on release 1.3's RTL.
+  function automatic string hangover_write_reason(input logic [31:0] data, input logic [3:0] strobe,
+                                                  input logic [3:0] kept, input logic [31:0] value);
+    if (strobe[2] && !data[23] && value[19:16] == data[19:16] && value[19:16] != kept)
+      return $sformatf("GUARD write of %08h with pstrb %h and HANGOVER_WRITE at 0 took HANGOVER %0d, which must stay %0d",
+                       data, strobe, value[19:16], kept);
+    return "";
+  endfunction
+
+  task automatic guard_check(input logic [31:0] data, input logic [3:0] strobe, input logic [31:0] expected_data,
+                             input string what);
+    logic [31:0] value;
+    string reason;
+    apb_read(ADDR_GUARD, value);
+    reason = hangover_write_reason(data, strobe, expected_data[19:16], value);
+    if (reason != "") fail({reason, what});
+    else if (value !== expected_data)
+      fail($sformatf("GUARD write of %08h with pstrb %h%s: GUARD reads %08h, expected %08h", data, strobe, what,
+                     value, expected_data));
+  endtask
+
   task automatic apb_error(input bit write, input logic [11:0] address);
     logic [31:0] data;
     logic error;
@@ -727,7 +753,7 @@
   logic [63:0] commands [COMMAND_DEPTH];
 
   function automatic string case_path(input string name, input string kind);
-    return {"tests/cases/hangover/", name, ".", kind, ".hex"};
+    return {"tests/cases/metal/", name, ".", kind, ".hex"};
   endfunction
 
   task automatic load_case(input string name, output int command_count);
@@ -783,8 +809,13 @@
     logic [31:0] data;
     logic [3:0]  strobe;
     logic        error;
+    logic [31:0] guard_data;
+    logic [3:0]  guard_strobe;
+    string       reason;
 
     load_case(name, command_count);
+    guard_data = '0;
+    guard_strobe = '0;
     $display("case %s: %0d commands, %0d expected beats", name, command_count, expected_count);
     start_watchdog(case_budget(command_count));
     case_mode = 1'b1;
@@ -818,13 +849,22 @@
           if (error !== command[48])
             fail($sformatf("command %0d: write of %08h to 0x%03h with pstrb %h answered pslverr %b, expected %b",
                            i, command[31:0], command[43:32], strobe, error, command[48]));
+          if (command[43:34] == ADDR_GUARD[11:2] && !command[48]) begin
+            guard_data = command[31:0];
+            guard_strobe = strobe;
+          end
           @(negedge core_clk);
         end
         OP_READ: begin
           apb_transfer(1'b0, command[43:32], '0, 4'h0, data, error);
-          if (error !== command[48] || data !== command[31:0])
-            fail($sformatf("command %0d: read of 0x%03h gave %08h pslverr %b, expected %08h pslverr %b",
-                           i, command[43:32], data, error, command[31:0], command[48]));
+          if (error !== command[48] || data !== command[31:0]) begin
+            reason = "";
+            if (command[43:34] == ADDR_GUARD[11:2] && error === 1'b0)
+              reason = hangover_write_reason(guard_data, guard_strobe, command[19:16], data);
+            if (reason != "") fail($sformatf("command %0d: %s", i, reason));
+            else fail($sformatf("command %0d: read of 0x%03h gave %08h pslverr %b, expected %08h pslverr %b",
+                                i, command[43:32], data, error, command[31:0], command[48]));
+          end
           @(negedge core_clk);
         end
         OP_SETTLE: settle(longint'(command[31:0]));
@@ -1213,7 +1253,7 @@
     apb_write(ADDR_GUARD, 32'h0000_0600, 1'b0, 4'b1110);
     apb_write(ADDR_STEP + 12'h2, 32'd9);
     check_image(" (pstrb and paddr[1:0])");
-    if (image[1] != 32'h645 || image[2] != 32'd9) fail("bench image of GUARD or STEP is wrong");
+    if (image[1] != 32'h000F_0645 || image[2] != 32'd9) fail("bench image of GUARD or STEP is wrong");
 
     // presetn in the setup cycle of a write, which is lost
     apb_write_cut_by_reset(ADDR_GUARD, 32'h155);
@@ -1706,14 +1746,19 @@
   endtask
 
   // Byte lane 2 alone, with ones in every other lane that must not land
-  task automatic write_hangover(input int value, input bit expect_error = 1'b0);
-    apb_write(ADDR_GUARD, {12'hFFF, 4'(value), 16'hFFFF}, expect_error, 4'b0100);
+  function automatic logic [31:0] hangover_lane(input int value, input bit take);
+    return {8'hFF, take, 3'b111, 4'(value), 16'hFFFF};
+  endfunction
+
+  task automatic write_hangover(input int value, input bit expect_error = 1'b0, input bit take = 1'b1);
+    apb_write(ADDR_GUARD, hangover_lane(value, take), expect_error, 4'b0100);
   endtask
 
   // core_rst_n rises just after a pclk edge, so the register file stays in reset
   // for about two pclk cycles, and five beats from the first cycle after the core
   // leaves reset all meet the reset HANGOVER of 4.
-  task automatic core_reset_in_frame(output int first, input bit late_write, input int value);
+  task automatic core_reset_in_frame(output int first, input bit late_write, input int value,
+                                     input bit take = 1'b1);
     int serial;
     beat(junk(), pack(2047, -5), 1, serial);
     core_rst_n = 1'b0;
@@ -1730,7 +1775,7 @@
       begin
         // Setup after the first pclk edge fails, after the second it completes
         if (late_write) @(posedge pclk);
-        write_hangover(value, !late_write);
+        write_hangover(value, !late_write, take);
       end
     join
     check_flags(first, "11111", "the first beats after core_rst_n");
@@ -1774,11 +1819,17 @@
     settle();
     guard_belief = 16;
 
-    // A whole-word write with bits 19:16 at 0, as release 1.0 software makes it, sets 0
+    // A whole-word write with bits 19:16 at 0, as release 1.0 software makes it, keeps 9.
+    // With HANGOVER_WRITE it sets 0.
     apb_write(ADDR_GUARD, 32'h0000_0010);
+    guard_check(32'h0000_0010, 4'hF, 32'h0009_0010, " (release 1.0 software)");
+    settle();
+    play({"c", letters("q", 11)}, first);
+    check_flags(first, {letters("1", 10), "00"}, "HANGOVER 9 kept by a whole-word write without HANGOVER_WRITE");
+    apb_write(ADDR_GUARD, HANGOVER_WRITE | 32'h0000_0010);
     settle();
     play("cqcccqq", first);
-    check_flags(first, "1011100", "HANGOVER 0 from a whole-word write");
+    check_flags(first, "1011100", "HANGOVER 0 from a whole-word write with HANGOVER_WRITE");
 
     // 15, with a second clip inside the hold
     write_hangover(15);
@@ -1887,6 +1938,181 @@
     check_image(" at the end of the HANGOVER run");
   endtask
 
+  // ---------------------------------------------------------------- HANGOVER_WRITE
+
+  // Writes of GUARD from GUARD 16 and HANGOVER 6: pstrb, pwdata, then GUARD and HANGOVER after it
+  localparam int          OUTCOMES = 8;
+  localparam logic [3:0]  OUTCOME_STROBE   [OUTCOMES] = '{4'hF, 4'hF, 4'hF, 4'h4, 4'h4, 4'hB, 4'hB, 4'h3};
+  localparam logic [31:0] OUTCOME_DATA     [OUTCOMES] = '{32'h0000_0064, 32'h5A02_0064, 32'h5A82_0064,
+                                                          32'hFF02_FFFF, 32'hFF82_FFFF, 32'h0002_0064,
+                                                          32'h0082_0064, 32'hFF82_0064};
+  localparam int          OUTCOME_GUARD    [OUTCOMES] = '{100, 100, 100, 16, 16, 100, 100, 100};
+  localparam int          OUTCOME_HANGOVER [OUTCOMES] = '{6, 6, 2, 6, 2, 6, 6, 6};
+
+  // One clip, then the beats that the HANGOVER held by the core keeps flagged and two more
+  task automatic check_hold(input int hangover, input string what);
+    int first;
+    play({"c", letters("q", hangover + 2)}, first);
+    check_flags(first, {letters("1", hangover + 1), "00"}, $sformatf("%s, HANGOVER %0d", what, hangover));
+  endtask
+
+  // Beats at full rate until stream_stop, one near full scale in every 16
+  task automatic clip_traffic();
+    int serial;
+    int count;
+    count = 0;
+    while (!stream_stop) begin
+      beat(junk(), (count % 16 == 0) ? pack(2047, -5) : pack(100, -100), 3, serial);
+      count++;
+    end
+  endtask
+
+  // Write outcomes, HANGOVER through each reset alone, and a write of GUARD just after each
+  // reset with HANGOVER_WRITE at 0 and at 1
+  task automatic run_hangover_write_rule();
+    int first;
+    int kept;
+
+    start_watchdog(200000);
+    start_up();
+    guard_belief = 16;
+    taps_zero_belief = 1'b1;
+    apb_write(ADDR_CTRL, 32'h0);
+    settle();
+    check_hold(HANGOVER_RESET, "reset value");
+
+    // write outcomes
+    for (int row = 0; row < OUTCOMES; row++) begin
+      apb_write(ADDR_GUARD, HANGOVER_WRITE | 32'h0006_0010);
+      apb_write(ADDR_GUARD, OUTCOME_DATA[row], 1'b0, OUTCOME_STROBE[row]);
+      guard_check(OUTCOME_DATA[row], OUTCOME_STROBE[row], (OUTCOME_HANGOVER[row] << 16) | OUTCOME_GUARD[row], "");
+      settle();
+      probe_guard(OUTCOME_GUARD[row]);
+      check_hold(OUTCOME_HANGOVER[row], $sformatf("after a write of %08h with pstrb %h", OUTCOME_DATA[row],
+                                                  OUTCOME_STROBE[row]));
+    end
+
+    // HANGOVER 2, core_rst_n alone, then GUARD 100 as a whole word. The register file keeps
+    // 2 in its image and sends it again, and the write leaves it.
+    apb_write(ADDR_GUARD, 32'h0082_0064);
+    settle();
+    guard_belief = 100;
+    check_hold(2, "before core_rst_n alone");
+    idle_cycles(16);
+    core_reset(20);
+    settle();
+    guard_belief = 100;
+    apb_check(ADDR_GUARD, 32'h0002_0064, " after core_rst_n alone");
+    check_hold(2, "image sent again after core_rst_n alone");
+    apb_write(ADDR_GUARD, 32'h0000_0064);
+    guard_check(32'h0000_0064, 4'hF, 32'h0002_0064, " after core_rst_n alone");
+    settle();
+    check_hold(2, "whole-word write of 00000064 after core_rst_n alone");
+
+    // HANGOVER 2, presetn alone: the reset image brings 4
+    apb_write(ADDR_GUARD, 32'h0082_0064);
+    settle();
+    check_hold(2, "before presetn alone");
+    apb_reset(3);
+    apb_check(ADDR_GUARD, GUARD_RESET, " after presetn alone");
+    apb_write(ADDR_CTRL, 32'h0);
+    settle();
+    guard_belief = 16;
+    check_hold(HANGOVER_RESET, "reset image after presetn alone");
+
+    // the same with GUARD 100 written as a whole word in the first cycle after presetn
+    apb_write(ADDR_GUARD, 32'h0082_0064);
+    settle();
+    guard_belief = 100;
+    check_hold(2, "before presetn alone");
+    apb_reset(3);
+    apb_write(ADDR_GUARD, 32'h0000_0064);
+    guard_check(32'h0000_0064, 4'hF, 32'h0004_0064, " in the first cycle after presetn");
+    apb_write(ADDR_CTRL, 32'h0);
+    settle();
+    guard_belief = 100;
+    check_hold(HANGOVER_RESET, "whole-word write of 00000064 after presetn alone");
+
+    // lane 2 in the first cycle after presetn, HANGOVER_WRITE at 0 and at 1
+    for (int take = 0; take < 2; take++) begin
+      write_hangover(2);
+      settle();
+      apb_reset(3);
+      write_hangover(9, 1'b0, take[0]);
+      kept = take ? 9 : HANGOVER_RESET;
+      guard_check(hangover_lane(9, take[0]), 4'b0100, (kept << 16) | 32'd16,
+                  $sformatf(" in the first cycle after presetn, HANGOVER_WRITE %0d", take));
+      apb_write(ADDR_CTRL, 32'h0);
+      settle();
+      guard_belief = 16;
+      check_hold(kept, $sformatf("lane 2 with HANGOVER_WRITE %0d in the first cycle after presetn", take));
+    end
+
+    // lane 2 in the first pclk cycle after core_rst_n alone, which fails, and just after the
+    // second pclk edge, which completes, HANGOVER_WRITE at 0 and at 1
+    for (int take = 0; take < 2; take++) begin
+      for (int late = 0; late < 2; late++) begin
+        write_hangover(5);
+        settle();
+        core_reset_in_frame(first, late[0], 11, take[0]);
+        kept = (late && take) ? 11 : 5;
+        guard_check(hangover_lane(11, take[0]), 4'b0100, (kept << 16) | 32'd16,
+                    $sformatf(" after core_rst_n alone, %s write, HANGOVER_WRITE %0d", late ? "late" : "early", take));
+        check_hold(kept, $sformatf("%s write of lane 2 with HANGOVER_WRITE %0d after core_rst_n alone",
+                                   late ? "late" : "early", take));
+      end
+    end
+
+    // core_rst_n alone in mid-traffic at HANGOVER 9, then GUARD 16 as a whole word just after
+    write_hangover(9);
+    settle();
+    stream_stop = 1'b0;
+    fork
+      clip_traffic();
+      begin
+        wait_cycles(200);
+        #(0.3);
+        core_rst_n = 1'b0;
+        wait_cycles(30);
+        #(0.3);
+        core_rst_n = 1'b1;
+        @(posedge pclk);
+        apb_write(ADDR_GUARD, 32'h0000_0010);
+        wait_cycles(300);
+        stream_stop = 1'b1;
+      end
+    join
+    drain();
+    settle();
+    guard_check(32'h0000_0010, 4'hF, 32'h0009_0010, " after core_rst_n alone in mid-traffic");
+    check_hold(9, "after core_rst_n alone in mid-traffic");
+
+    // presetn alone in mid-traffic at HANGOVER 9, then 7 through lane 2 in the first cycle after
+    stream_stop = 1'b0;
+    fork
+      clip_traffic();
+      begin
+        wait_cycles(200);
+        @(posedge pclk);
+        #(2.7);
+        presetn = 1'b0;
+        reset_image();
+        repeat (3) @(negedge pclk);
+        presetn = 1'b1;
+        @(posedge pclk);
+        write_hangover(7);
+        wait_cycles(300);
+        stream_stop = 1'b1;
+      end
+    join
+    drain();
+    settle();
+    guard_check(hangover_lane(7, 1'b1), 4'b0100, 32'h0007_0010, " after presetn alone in mid-traffic");
+    check_hold(7, "after presetn alone in mid-traffic");
+    check_image(" at the end of the HANGOVER_WRITE run");
+  endtask
+
+
   task automatic run_named(input string name);
     case_mode = 1'b0;
     case (name)
@@ -1897,6 +2123,7 @@
       "short_reset":    run_short_reset();
       "lms_toggle":     run_lms_toggle();
       "hangover_field": run_hangover_field();
+      "hangover_write_rule": run_hangover_write_rule();
       default:          run_case(name);
     endcase
   endtask
