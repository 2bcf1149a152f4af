diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -108,7 +108,9 @@
                     if (pstrb[1]) begin
                         image_guard[10:8] <= pwdata[10:8];
                     end
-                    if (pstrb[2]) begin
+                    // HANGOVER is written only with HANGOVER_WRITE (bit 23) set, so that a
+                    // whole-word write of GUARD with bits 23:16 at 0 leaves it as it is
+                    if (pstrb[2] && pwdata[23]) begin
                         image_hangover <= pwdata[19:16];
                     end
                 end
