--- a/tb/ring_stop_tb.sv
+++ b/tb/ring_stop_tb.sv
@@ -317,6 +317,50 @@
       return c;
     endfunction
 
+    // own requests certainly or possibly in cycle n without their combined
+    // response delivered, which the outstanding limit counts
+    function int undelivered_certain(int n);
+      int c = 0;
+      foreach (own_all[i]) begin
+        req_c r = own_all[i];
+        if (r.ins <= n - 2 && (r.cresp < 0 || r.cresp > n + 1))
+          c++;
+      end
+      return c;
+    endfunction
+
+    function int undelivered_upper(int n);
+      int c = 0;
+      foreach (own_all[i]) begin
+        req_c r = own_all[i];
+        if (r.ins <= n && (r.cresp < 0 || r.cresp >= n - 1))
+          c++;
+      end
+      return c;
+    endfunction
+
+    // own requests certainly or possibly in cycle n without their outcome sent,
+    // at most two more than the outstanding limit
+    function int unsent_certain(int n);
+      int c = 0;
+      foreach (own_all[i]) begin
+        req_c r = own_all[i];
+        if (r.ins <= n - 2 && (r.ocm < 0 || r.ocm > n + 1))
+          c++;
+      end
+      return c;
+    endfunction
+
+    function int unsent_upper(int n);
+      int c = 0;
+      foreach (own_all[i]) begin
+        req_c r = own_all[i];
+        if (r.ins <= n && (r.ocm < 0 || r.ocm >= n - 1))
+          c++;
+      end
+      return c;
+    endfunction
+
     function int pulses_upto(ref int pulses[$], input int c);
       int k = 0;
       foreach (pulses[i])
@@ -402,8 +446,10 @@
           if (!home && outstanding_certain(n - 1) > 0 && (n - 1) - r.arrive < 7)
             error($sformatf("cycle %0d: %s borrowed slot %0d after waiting %0d cycles with requests outstanding",
                             n, r.name(), slot, (n - 1) - r.arrive));
-          if (outstanding_certain(n - 1) >= N_OUT)
-            error($sformatf("cycle %0d: %s inserted with %0d requests outstanding", n, r.name(), outstanding_certain(n - 1)));
+          if (undelivered_certain(n - 1) >= N_OUT)
+            error($sformatf("cycle %0d: %s inserted with %0d requests outstanding", n, r.name(), undelivered_certain(n - 1)));
+          if (unsent_certain(n - 1) >= N_OUT + 2)
+            error($sformatf("cycle %0d: %s inserted with %0d outcomes not sent", n, r.name(), unsent_certain(n - 1)));
           if (records_lower(n - 1) >= 2 * N_OUT)
             error($sformatf("cycle %0d: %s inserted with every record held", n, r.name()));
           r.ins = n - 1;
@@ -415,7 +461,8 @@
           last_activity = n;
         end
       end else if (!q.v && home && own_q.size() > 0 && own_q[0].arrive <= n - 3 &&
-                   outstanding_upper(n - 1) < N_OUT && records_upper(n - 1) < 2 * N_OUT)
+                   undelivered_upper(n - 1) < N_OUT && unsent_upper(n - 1) < N_OUT + 2 &&
+                   records_upper(n - 1) < 2 * N_OUT)
         error($sformatf("cycle %0d: home slot passed empty while %s waited", n, own_q[0].name()));
       // reserve bit
       if (!home) begin
@@ -1030,14 +1077,18 @@
       if (live_entries > max_table) max_table = live_entries;
       if (live_entries + own_live > max_table_with_own) max_table_with_own = live_entries + own_live;
       if (rec > max_records) max_records = rec;
-      if (outstanding_certain(n) > max_outstanding) max_outstanding = outstanding_certain(n);
-      if (outstanding_certain(n) > N_OUT)
-        error($sformatf("cycle %0d: %0d own requests outstanding", n, outstanding_certain(n)));
+      if (undelivered_certain(n) > max_outstanding) max_outstanding = undelivered_certain(n);
+      if (undelivered_certain(n) > N_OUT)
+        error($sformatf("cycle %0d: %0d own requests outstanding", n, undelivered_certain(n)));
+      if (unsent_certain(n) > N_OUT + 2)
+        error($sformatf("cycle %0d: %0d own outcomes not sent", n, unsent_certain(n)));
       if (launch_pending.size() > max_launch) max_launch = launch_pending.size();
       begin
         int w = 0;
         foreach (oc_q[i]) if (oc_q[i].resolved < n) w++;
         if (w > max_outcome_q) max_outcome_q = w;
+        if (w > N_OUT + 2)
+          error($sformatf("cycle %0d: %0d outcomes waiting", n, w));
       end
       if (cresp_q.size() > max_cresp_q) max_cresp_q = cresp_q.size();
       if (cresp_q.size() > N_OUT)
