diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -25,6 +25,7 @@
     output logic        image_lms_en,
     output logic        image_reacq_en,
     output logic [10:0] image_guard,
+    output logic [3:0]  image_hangover,
     output logic [4:0]  image_step,
     output logic [3:0]  image_sweeps,
     output logic        image_written,
@@ -89,6 +90,7 @@
             image_lms_en <= 1'b0;
             image_reacq_en <= 1'b1;
             image_guard <= 11'd16;
+            image_hangover <= 4'd4;
             image_step <= 5'd14;
             image_sweeps <= 4'd8;
         end else if (write) begin
@@ -106,6 +108,9 @@
                     if (pstrb[1]) begin
                         image_guard[10:8] <= pwdata[10:8];
                     end
+                    if (pstrb[2]) begin
+                        image_hangover <= pwdata[19:16];
+                    end
                 end
                 STEP: begin
                     if (pstrb[0]) begin
@@ -125,7 +130,7 @@
     always_comb begin
         case (word)
             CTRL: read_value = {30'd0, image_reacq_en, image_lms_en};
-            GUARD: read_value = {21'd0, image_guard};
+            GUARD: read_value = {12'd0, image_hangover, 5'd0, image_guard};
             STEP: read_value = {27'd0, image_step};
             SWEEPS: read_value = {28'd0, image_sweeps};
             STATUS: read_value = {27'd0, cfg_pending, status_set, status_pending, status_solving,
diff -ru a/rtl/apolda_sic.sv b/rtl/apolda_sic.sv
--- a/rtl/apolda_sic.sv
+++ b/rtl/apolda_sic.sv
@@ -144,6 +144,7 @@
     logic        cfg_lms_en;
     logic        cfg_reacq_en;
     logic [10:0] cfg_guard;
+    logic [3:0]  cfg_hangover;
     logic [4:0]  cfg_step;
     logic [3:0]  cfg_sweeps;
     logic        cmd_solve;
@@ -151,6 +152,7 @@
     logic        image_lms_en;
     logic        image_reacq_en;
     logic [10:0] image_guard;
+    logic [3:0]  image_hangover;
     logic [4:0]  image_step;
     logic [3:0]  image_sweeps;
     logic        image_written;
@@ -193,6 +195,7 @@
         .image_lms_en   (image_lms_en),
         .image_reacq_en (image_reacq_en),
         .image_guard    (image_guard),
+        .image_hangover (image_hangover),
         .image_step     (image_step),
         .image_sweeps   (image_sweeps),
         .image_written  (image_written),
@@ -217,6 +220,7 @@
         .image_lms_en       (image_lms_en),
         .image_reacq_en     (image_reacq_en),
         .image_guard        (image_guard),
+        .image_hangover     (image_hangover),
         .image_step         (image_step),
         .image_sweeps       (image_sweeps),
         .image_written      (image_written),
@@ -237,6 +241,7 @@
         .cfg_lms_en         (cfg_lms_en),
         .cfg_reacq_en       (cfg_reacq_en),
         .cfg_guard          (cfg_guard),
+        .cfg_hangover       (cfg_hangover),
         .cfg_step           (cfg_step),
         .cfg_sweeps         (cfg_sweeps),
         .cmd_solve          (cmd_solve),
@@ -273,14 +278,15 @@
     );
 
     clip_detector u_clip_detector (
-        .clk        (core_clk_root),
-        .rst        (rst),
-        .beat_valid (beat_valid),
-        .beat_rx    (beat_rx),
-        .cfg_guard  (cfg_guard),
-        .flag_valid (clip_valid),
-        .flag       (clip_flag),
-        .burst_end  (clip_burst_end)
+        .clk          (core_clk_root),
+        .rst          (rst),
+        .beat_valid   (beat_valid),
+        .beat_rx      (beat_rx),
+        .cfg_guard    (cfg_guard),
+        .cfg_hangover (cfg_hangover),
+        .flag_valid   (clip_valid),
+        .flag         (clip_flag),
+        .burst_end    (clip_burst_end)
     );
 
     // cancellation filter, taps and LMS
diff -ru a/rtl/clip_detector.sv b/rtl/clip_detector.sv
--- a/rtl/clip_detector.sv
+++ b/rtl/clip_detector.sv
@@ -1,10 +1,11 @@
-// Clip flag of each receive beat, held for four beats after the last sample near full scale
+// Clip flag of each receive beat, held for HANGOVER beats after the last sample near full scale
 module clip_detector (
     input  logic        clk,
     input  logic        rst,
     input  logic        beat_valid,
     input  logic [23:0] beat_rx,
     input  logic [10:0] cfg_guard,
+    input  logic [3:0]  cfg_hangover,
     output logic        flag_valid,
     output logic        flag,
     output logic        burst_end
@@ -17,7 +18,7 @@
     logic               near_re;
     logic               near_im;
     logic               raw;
-    logic [3:0]         raw_history;
+    logic [3:0]         age;
     logic               flag_next;
 
     // guard thresholds, 2047 - GUARD and -2048 + GUARD
@@ -31,12 +32,12 @@
     assign near_im = sample_im >= upper || sample_im <= lower;
     assign raw = near_re || near_im;
 
-    // hangover
-    assign flag_next = raw || raw_history != 4'd0;
+    // hangover, counted in beats since the last raw sample and saturating at 15
+    assign flag_next = raw || (flag && age < cfg_hangover);
 
     always_ff @(posedge clk) begin
         if (rst) begin
-            raw_history <= 4'd0;
+            age <= 4'd15;
             flag <= 1'b0;
             flag_valid <= 1'b0;
             burst_end <= 1'b0;
@@ -44,7 +45,11 @@
             flag_valid <= beat_valid;
             burst_end <= beat_valid && flag && !flag_next;
             if (beat_valid) begin
-                raw_history <= {raw_history[2:0], raw};
+                if (raw) begin
+                    age <= 4'd0;
+                end else if (age != 4'd15) begin
+                    age <= age + 4'd1;
+                end
                 flag <= flag_next;
             end
         end
diff -ru a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -12,6 +12,7 @@
     input  logic        image_lms_en,
     input  logic        image_reacq_en,
     input  logic [10:0] image_guard,
+    input  logic [3:0]  image_hangover,
     input  logic [4:0]  image_step,
     input  logic [3:0]  image_sweeps,
     input  logic        image_written,
@@ -34,6 +35,7 @@
     output logic        cfg_lms_en,
     output logic        cfg_reacq_en,
     output logic [10:0] cfg_guard,
+    output logic [3:0]  cfg_hangover,
     output logic [4:0]  cfg_step,
     output logic [3:0]  cfg_sweeps,
     output logic        cmd_solve,
@@ -97,7 +99,7 @@
     assign core_link_rst = core_side_rst || !apb_up_seen || !core_up_seen;
 
     // settings, pclk to core
-    localparam int SETTINGS_WIDTH = 23;
+    localparam int SETTINGS_WIDTH = 27;
 
     logic                      settings_req;
     logic                      settings_ack;
@@ -134,7 +136,7 @@
 
     always_ff @(posedge pclk) begin
         if (settings_launch) begin
-            settings_word <= {solve_queued, image_sweeps, image_step, image_guard, image_reacq_en,
+            settings_word <= {image_hangover, solve_queued, image_sweeps, image_step, image_guard, image_reacq_en,
                               image_lms_en};
         end
     end
@@ -170,12 +172,14 @@
             cfg_guard <= 11'd16;
             cfg_step <= 5'd14;
             cfg_sweeps <= 4'd8;
+            cfg_hangover <= 4'd4;
         end else if (settings_take) begin
             cfg_lms_en <= settings_word[0];
             cfg_reacq_en <= settings_word[1];
             cfg_guard <= settings_word[12:2];
             cfg_step <= settings_word[17:13];
             cfg_sweeps <= settings_word[21:18];
+            cfg_hangover <= settings_word[26:23];
         end
     end
 
