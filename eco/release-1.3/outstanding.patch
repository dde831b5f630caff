--- a/rtl/stop_records.v
+++ b/rtl/stop_records.v
@@ -33,6 +33,7 @@
 
     localparam RECORDS = 2 * N_OUT;
     localparam [3:0] OUT_LIMIT = N_OUT[3:0];
+    localparam [3:0] UNSENT_LIMIT = OUT_LIMIT + 4'd2;
 
     localparam [1:0] CLAIM_NONE     = 2'd0;
     localparam [1:0] CLAIM_CROSSING = 2'd1;
@@ -122,19 +123,26 @@
 
     wire [RECORDS-1:0] sent_hit = {RECORDS{outcome_sent}} & ((sent_retired != {RECORDS{1'b0}}) ? sent_retired : sent_live);
 
-    // OUTSTANDING COUNT
+    // OUTSTANDING AND UNSENT COUNTS
+    // A request is outstanding until its combined response is at the agent port, which bounds
+    // the table and the combined-response queue. Its outcome may wait longer for the side band,
+    // so the requests whose outcome has not been sent are counted apart and may be two more,
+    // with two more places in the outcome queue.
     reg  [3:0] outstanding;
-    wire       close_by_retire = (retire_hit & record_outcome_sent) != {RECORDS{1'b0}};
-    wire       close_by_sent   = (sent_hit & (record_retired | retire_hit)) != {RECORDS{1'b0}};
+    reg  [3:0] unsent;
+    wire       delivered = retire_hit != {RECORDS{1'b0}};
 
-    assign insert_allowed   = (outstanding < OUT_LIMIT) && free_found;
-    assign none_outstanding = outstanding == 4'd0;
+    assign insert_allowed   = (outstanding < OUT_LIMIT) && (unsent < UNSENT_LIMIT) && free_found;
+    assign none_outstanding = (outstanding == 4'd0) && (unsent == 4'd0);
 
     always @(posedge clk) begin
-        if (rst)
+        if (rst) begin
             outstanding <= 4'd0;
-        else
-            outstanding <= outstanding + {3'd0, insert} - {3'd0, close_by_retire} - {3'd0, close_by_sent};
+            unsent <= 4'd0;
+        end else begin
+            outstanding <= outstanding + {3'd0, insert} - {3'd0, delivered};
+            unsent <= unsent + {3'd0, insert} - {3'd0, outcome_sent};
+        end
     end
 
     // RECORD STATE
--- a/rtl/stop_insert.v
+++ b/rtl/stop_insert.v
@@ -158,7 +158,7 @@
 
     stop_queue #(
         .WIDTH (9),
-        .DEPTH (N_OUT)
+        .DEPTH (N_OUT + 2)
     ) u_outcome_queue (
         .clk       (clk),
         .rst       (rst),
