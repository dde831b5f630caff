--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -119,7 +119,7 @@
             pwr_off <= 1'b0;
             snoop_en <= 8'hff;
             drain_limit <= 16'h0400;
-            settle_count <= 16'h0040;
+            settle_count <= 16'h0080;
             irq_enable <= 9'd0;
             err_inj <= 22'd0;
         end else if (write) begin
@@ -198,7 +198,7 @@
             launch_pwr_off <= 1'b0;
             launch_snoop_en <= 8'hff;
             launch_drain_limit <= 16'h0400;
-            launch_settle_count <= 16'h0040;
+            launch_settle_count <= 16'h0080;
             launch_err_inj <= 22'd0;
             launch_inj_go <= 1'b0;
             launch_mchk_clear <= 9'd0;
--- a/rtl/cfg_shadow.v
+++ b/rtl/cfg_shadow.v
@@ -70,7 +70,7 @@
             pwr_off <= 1'b0;
             snoop_en <= 8'hff;
             drain_limit <= 16'h0400;
-            settle_count <= 16'h0040;
+            settle_count <= 16'h0080;
             inj_rail <= 1'b0;
             inj_presp <= 1'b0;
             inj_bit_a <= 7'd0;
