--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -198,10 +198,11 @@
     end
 
     // A transfer loads only the shadows of registers written since the last
-    // one, so that presetn alone leaves the others as they are. The reload
-    // after rst_n loads every shadow. An armed injection carries the fields of
-    // its own GO write, and another transfer always follows it with the
-    // current ERR_INJ.
+    // one, so that presetn alone leaves the others as they are. While the clk
+    // side asks for a reload, a transfer loads every shadow, and the clk side
+    // asks until it has captured such a transfer. An armed injection carries
+    // the fields of its own GO write, and another transfer always follows it
+    // with the current ERR_INJ.
     always @(posedge pclk) begin
         if (prst) begin
             launch_pwr_off <= 1'b0;
--- a/rtl/cfg_shadow.v
+++ b/rtl/cfg_shadow.v
@@ -47,6 +47,12 @@
 
     wire capture = req_seen & ~cfg_ack;
 
+    // The reload that a reset asks for ends only with a capture that loads
+    // every shadow. A transfer of the registers written since the last one may
+    // be captured first, when it was launched before the request crossed to
+    // pclk or was in flight across the reset.
+    wire full_load = &launch_load;
+
     // INJECTION TARGET
     wire [7:0] inj_target = 8'd1 << launch_err_inj[2:0];
 
@@ -59,7 +65,7 @@
             mchk_clear <= 9'd0;
         end else begin
             cfg_ack <= req_seen;
-            need_load <= need_load & ~capture;
+            need_load <= need_load & ~(capture & full_load);
             inj_arm <= {8{capture & launch_inj_go}} & inj_target;
             mchk_clear <= {9{capture}} & launch_mchk_clear;
         end
