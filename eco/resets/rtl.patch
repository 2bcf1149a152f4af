diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -1,6 +1,8 @@
 // APB4 register file on pclk, holding the settings image that config_sync carries to the core.
 // Every access completes without wait states. We decode the setup cycle and make any write at its
 // closing edge, and pready, pslverr and prdata are registered for the access cycle that follows.
+// While the register file is in reset, pready and pslverr are held at 0 by rst itself, which
+// rises as soon as presetn falls, so an access in flight waits for the end of the reset.
 module apb_registers #(
     parameter int TAPS = 16
 ) (
@@ -61,12 +63,14 @@
     logic        write;
     logic [3:0]  sweeps_written;
     logic [31:0] read_value;
+    logic        pready_q;
+    logic        pslverr_q;
 
     // decode
     assign word = paddr[4:2];
     assign in_range = paddr[11:5] == 7'd0;
     assign core_register = !word[2];
-    assign take = psel && !(penable && pready);
+    assign take = psel && !(penable && pready_q);
     assign error = !in_range || (pwrite && (!core_register || core_in_reset));
     assign write = take && pwrite && !error;
 
@@ -146,14 +150,19 @@
     // response
     always_ff @(posedge clk) begin
         if (rst) begin
-            pready <= 1'b0;
-            pslverr <= 1'b0;
+            pready_q <= 1'b0;
+            pslverr_q <= 1'b0;
             prdata <= 32'd0;
         end else begin
-            pready <= take;
-            pslverr <= take && error;
+            pready_q <= take;
+            pslverr_q <= take && error;
             prdata <= take && !pwrite && !error ? read_value : 32'd0;
         end
     end
 
+    // The response flops are cleared only at the first pclk edge in reset, so the outputs are
+    // held at 0 from the moment the reset is asserted.
+    assign pready = pready_q && !rst;
+    assign pslverr = pslverr_q && !rst;
+
 endmodule
diff -ru a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -3,6 +3,10 @@
 // request is open. Each reset is seen by both domains through its own reset synchronizer, and every
 // toggle is held at 0 while either domain is in reset. The settings image is sent again as soon as
 // the pclk side comes out of reset, so a reset of one domain alone always ends in the same state.
+// A reset synchronizer's output falls at once, at any time in the clock period. It clears directly
+// only registers that the same reset clears. Registers that it does not clear (the register file's
+// image, pslverr and read data on the pclk side, the settings and SOLVE command on the core side)
+// take that reset from a registered copy in their own domain, so an assertion can't race them.
 module config_sync (
     // pclk side
     input  logic        pclk,
@@ -69,7 +73,16 @@
     // pclk side of the link
     logic pclk_link_rst;
 
-    assign core_in_reset = !core_reset_pclk_n;
+    // Registered copy of the core reset on the pclk side. It follows the synchronizer's output one
+    // pclk edge later, so writes to core registers are refused from the second pclk edge after
+    // core_rst_n falls to the third edge after it rises.
+    logic core_in_reset_q;
+
+    always_ff @(posedge pclk) begin
+        core_in_reset_q <= !core_reset_pclk_n;
+    end
+
+    assign core_in_reset = core_in_reset_q;
     assign pclk_link_rst = !apb_reset_n || !core_reset_pclk_n;
 
     // The core side stays in reset until both pclk-side reset synchronizers have released, seen
@@ -98,6 +111,18 @@
 
     assign core_link_rst = core_side_rst || !apb_up_seen || !core_up_seen;
 
+    // registered copy of the APB reset on the core side: the settings, which only the core reset
+    // clears, and the SOLVE command are taken as before at the first core_clk edge after presetn
+    // falls and are refused from the second
+    logic apb_reset_core_q;
+    logic core_take_rst;
+
+    always_ff @(posedge clk) begin
+        apb_reset_core_q <= apb_reset_core_n;
+    end
+
+    assign core_take_rst = !core_reset_n || !apb_reset_core_q || !apb_up_seen || !core_up_seen;
+
     // settings, pclk to core
     localparam int SETTINGS_WIDTH = 27;
 
@@ -117,7 +142,7 @@
     );
 
     assign settings_launch = settings_dirty && settings_req == settings_ack_seen;
-    assign cfg_pending = pclk_link_rst || settings_dirty || settings_req != settings_ack_seen;
+    assign cfg_pending = !apb_reset_n || core_in_reset_q || settings_dirty || settings_req != settings_ack_seen;
 
     // The image is dirty out of reset, so it is sent as soon as the link comes up.
     always_ff @(posedge pclk) begin
@@ -151,14 +176,20 @@
         .q   (settings_req_seen)
     );
 
-    assign settings_take = !core_link_rst && settings_req_seen != settings_ack;
+    assign settings_take = !core_take_rst && settings_req_seen != settings_ack;
 
     always_ff @(posedge clk) begin
         if (core_link_rst) begin
             settings_ack <= 1'b0;
-            cmd_solve <= 1'b0;
         end else begin
             settings_ack <= settings_req_seen;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (core_take_rst) begin
+            cmd_solve <= 1'b0;
+        end else begin
             cmd_solve <= settings_take && settings_word[22];
         end
     end
