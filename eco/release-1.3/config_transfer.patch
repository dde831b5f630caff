--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -27,6 +27,7 @@
     output reg  [21:0]  launch_err_inj,
     output reg          launch_inj_go,
     output reg  [8:0]   launch_mchk_clear,
+    output reg  [4:0]   launch_load,          // shadows to load: PWR_CTRL, SNOOP_EN, DRAIN_LIMIT, SETTLE_COUNT, ERR_INJ
 
     // STATUS FROM CLK
     input  wire         snap_req,             // from clk
@@ -163,6 +164,7 @@
     );
 
     reg        dirty;
+    reg [4:0]  written;                       // configuration registers written since the last transfer
     reg [8:0]  clear_pending;
     reg        go_pending;
     reg [21:0] go_fields;                     // ERR_INJ as it stood when GO was written
@@ -170,11 +172,14 @@
     wire start = ~cfg_req & ~ack_seen & (dirty | reload_seen);
     wire [8:0] clear_write = {9{write & (apb_paddr == MCHK_STATUS)}} & apb_pwdata[8:0];
     wire go_write = write & (apb_paddr == ERR_INJ_GO) & apb_pwdata[0];
+    wire [4:0] config_write = {5{write}} & {apb_paddr == ERR_INJ, apb_paddr == SETTLE_COUNT, apb_paddr == DRAIN_LIMIT,
+                                            apb_paddr == SNOOP_EN, apb_paddr == PWR_CTRL};
 
     always @(posedge pclk) begin
         if (prst) begin
             cfg_req <= 1'b0;
             dirty <= 1'b0;
+            written <= 5'd0;
             clear_pending <= 9'd0;
             go_pending <= 1'b0;
             go_fields <= 22'd0;
@@ -184,6 +189,7 @@
             else if (ack_seen)
                 cfg_req <= 1'b0;
             dirty <= write | (dirty & ~start) | (start & go_pending);
+            written <= config_write | (written & {5{~start}}) | {start & go_pending, 4'd0};
             clear_pending <= (clear_pending & {9{~start}}) | clear_write;
             go_pending <= (go_pending & ~start) | go_write;
             if (go_write)
@@ -191,8 +197,11 @@
         end
     end
 
-    // An armed injection carries the fields of its own GO write. Another
-    // transfer always follows it with the current ERR_INJ.
+    // A transfer loads only the shadows of registers written since the last
+    // one, so that presetn alone leaves the others as they are. The reload
+    // after rst_n loads every shadow. An armed injection carries the fields of
+    // its own GO write, and another transfer always follows it with the
+    // current ERR_INJ.
     always @(posedge pclk) begin
         if (prst) begin
             launch_pwr_off <= 1'b0;
@@ -202,6 +211,7 @@
             launch_err_inj <= 22'd0;
             launch_inj_go <= 1'b0;
             launch_mchk_clear <= 9'd0;
+            launch_load <= 5'd0;
         end else if (start) begin
             launch_pwr_off <= pwr_off;
             launch_snoop_en <= snoop_en;
@@ -210,6 +220,7 @@
             launch_err_inj <= go_pending ? go_fields : err_inj;
             launch_inj_go <= go_pending;
             launch_mchk_clear <= clear_pending;
+            launch_load <= written | {go_pending, 4'd0} | {5{reload_seen}};
         end
     end
 
--- a/rtl/cfg_shadow.v
+++ b/rtl/cfg_shadow.v
@@ -16,6 +16,7 @@
     input  wire [21:0] launch_err_inj,
     input  wire        launch_inj_go,
     input  wire [8:0]  launch_mchk_clear,
+    input  wire [4:0]  launch_load,
 
     // SHADOWS
     output reg         pwr_off,
@@ -79,17 +80,23 @@
             inj_en_b <= 1'b0;
             inj_ctl <= 1'b0;
         end else if (capture) begin
-            pwr_off <= launch_pwr_off;
-            snoop_en <= launch_snoop_en;
-            drain_limit <= launch_drain_limit;
-            settle_count <= launch_settle_count;
-            inj_rail <= launch_err_inj[3];
-            inj_presp <= launch_err_inj[4];
-            inj_bit_a <= launch_err_inj[11:5];
-            inj_en_a <= launch_err_inj[12];
-            inj_bit_b <= launch_err_inj[19:13];
-            inj_en_b <= launch_err_inj[20];
-            inj_ctl <= launch_err_inj[21];
+            if (launch_load[0])
+                pwr_off <= launch_pwr_off;
+            if (launch_load[1])
+                snoop_en <= launch_snoop_en;
+            if (launch_load[2])
+                drain_limit <= launch_drain_limit;
+            if (launch_load[3])
+                settle_count <= launch_settle_count;
+            if (launch_load[4]) begin
+                inj_rail <= launch_err_inj[3];
+                inj_presp <= launch_err_inj[4];
+                inj_bit_a <= launch_err_inj[11:5];
+                inj_en_a <= launch_err_inj[12];
+                inj_bit_b <= launch_err_inj[19:13];
+                inj_en_b <= launch_err_inj[20];
+                inj_ctl <= launch_err_inj[21];
+            end
         end
     end
 
--- a/rtl/snoop_ring.v
+++ b/rtl/snoop_ring.v
@@ -271,6 +271,7 @@
     wire [21:0]  launch_err_inj;
     wire         launch_inj_go;
     wire [8:0]   launch_mchk_clear;
+    wire [4:0]   launch_load;
     wire         snap_req;
     wire         snap_ack;
     wire [8:0]   snap_mchk;
@@ -300,6 +301,7 @@
         .launch_err_inj      (launch_err_inj),
         .launch_inj_go       (launch_inj_go),
         .launch_mchk_clear   (launch_mchk_clear),
+        .launch_load         (launch_load),
         .snap_req            (snap_req),
         .snap_ack            (snap_ack),
         .snap_mchk           (snap_mchk),
@@ -336,6 +338,7 @@
         .launch_err_inj      (launch_err_inj),
         .launch_inj_go       (launch_inj_go),
         .launch_mchk_clear   (launch_mchk_clear),
+        .launch_load         (launch_load),
         .pwr_off             (pwr_off),
         .snoop_en            (snoop_en),
         .drain_limit         (drain_limit),
