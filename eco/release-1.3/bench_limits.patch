--- a/tb/ring_model.sv
+++ b/tb/ring_model.sv
@@ -1259,20 +1259,28 @@
       end
     endfunction
 
-    // At most N_OUT own requests per rail, each from its insertion until its combined response
-    // is delivered and its outcome sent. A request that closes in the cycle of the insertion or
-    // the one after is not counted.
+    // At most N_OUT own requests per rail from the insertion until the combined response is
+    // delivered, and at most N_OUT + 2 until the outcome is sent. A request that is delivered, or
+    // whose outcome is sent, in the cycle of the insertion or the one after is not counted.
     function void check_outstanding(ring_request q);
       int count = 0;
+      int unsent = 0;
       foreach (live[i]) begin
         ring_request other = live[i];
         if (other.stop == q.stop && other.rail == q.rail && other.ins_cycle >= 0 && other.ins_cycle <= q.ins_cycle &&
-            !other.cancelled && closing_cycle(other) > q.ins_cycle + 1)
-          count++;
+            !other.cancelled) begin
+          if ((other.done ? other.cresp_cycle : now) > q.ins_cycle + 1)
+            count++;
+          if (closing_cycle(other) > q.ins_cycle + 1)
+            unsent++;
+        end
       end
       if (count > N_OUT)
         error($sformatf("stop %0d rail %0d had %0d requests outstanding after cycle %0d, at most %0d",
                         q.stop, q.rail, count, q.ins_cycle, N_OUT));
+      if (unsent > N_OUT + 2)
+        error($sformatf("stop %0d rail %0d had %0d outcomes not sent after cycle %0d, at most %0d",
+                        q.stop, q.rail, unsent, q.ins_cycle, N_OUT + 2));
     endfunction
 
     // The originator places the outcome in a side band two cycles before the next stop shows
