--- a/tb/ring_stop_tb.sv	2026-12-23 00:34:22.513519036 +0000
+++ b/tb/ring_stop_tb.sv	2026-12-23 00:34:22.515630881 +0000
@@ -1681,6 +1681,29 @@
       chk[r].tag_gap = 0;
     end
     wait_cycles(2000);
+
+    // Saturated side bands hold back the stop's outcomes for about one round
+    // trip, which fills six places. Stops 1 to 6 (stop 6 now sending too) keep
+    // their outcomes for 100 cycles and then release them together while stop 0
+    // keeps its own, so the side bands reach the stop full for about 80 cycles and
+    // all eight places fill. Keeping an outcome while a free side band passes
+    // breaks the placement rule of the specification (Resolution and outcomes) on
+    // purpose. The model stops count unsent outcomes apart from the outstanding
+    // limit, as the stop does, so each can hold eight.
+    for (int r = 0; r < 2; r++) begin
+      nb[r].rate_pct[6] = 100;
+      nb[r].unsent_apart = 1;
+    end
+    for (int round = 0; round < 4; round++) begin
+      for (int r = 0; r < 2; r++)
+        for (int x = 0; x < 8; x++) nb[r].outcome_hold[x] = (x != 0 && x != 7);
+      wait_cycles(100);
+      for (int r = 0; r < 2; r++)
+        for (int x = 0; x < 8; x++) nb[r].outcome_hold[x] = (x == 0);
+      wait_cycles(100);
+    end
+    for (int r = 0; r < 2; r++)
+      for (int x = 0; x < 8; x++) nb[r].outcome_hold[x] = 0;
   endtask
 
   // Request-rail reservation with neighbours that keep the insertion rules. Stops
--- a/tb/stop_neighbours.sv	2026-12-23 00:34:22.513603114 +0000
+++ b/tb/stop_neighbours.sv	2026-12-23 00:34:22.515718475 +0000
@@ -237,6 +237,8 @@
     req_c q[8][$];
     int head_since[8];
     int outstanding[8];
+    int undelivered[8];
+    int unsent[8];
     launch_t launches[8][$];
     outcome_t ocq[8][$];
     int next_tag[8];
@@ -247,6 +249,7 @@
     int rate_pct[8];        // chance per cycle that the stop's agent presents a request
     int pend_max[8];        // requests waiting at the agent and in the queue
     bit borrow_from_arrival = 0;  // a queued request counts its wait from its arrival, not from reaching the head
+    bit unsent_apart = 0;   // N_OUT counts undelivered requests, with up to N_OUT + 2 outcomes unsent
     int pct_shared = 20, pct_owner = 5, pct_retry = 5;
     int pct_crossing = 0, pct_win = 0, pct_error = 0, pct_timeout = 0, pct_nocredit = 0;
     bit force_own_granted = 0;    // answers to the stop under test's requests never stop a grant
@@ -254,6 +257,7 @@
     bit stop_active[8];
     bit tolerate_errors = 0;  // error runs: bad parity and uncorrectable messages from the stop under test are expected
     bit cresp_hold[8];      // the stop's agent keeps its combined-response credits
+    bit outcome_hold[8];    // the stop keeps its outcomes queued and places none
     req_c held[8][$];
 
     // the requests in flight, by originator and tag
@@ -271,11 +275,14 @@
         pe[k][1] = '{v: 0, rsv: 0, par: 1, d: '0};
         head_since[k] = 0;
         outstanding[k] = 0;
+        undelivered[k] = 0;
+        unsent[k] = 0;
         next_tag[k] = 0;
         rate_pct[k] = 0;
         pend_max[k] = 4;
         stop_active[k] = 1;
         cresp_hold[k] = 0;
+        outcome_hold[k] = 0;
         launch_wait_max[k] = 0;
         outcome_wait_max[k] = 0;
       end
@@ -381,6 +388,12 @@
       return l;
     endfunction
 
+    function bit below_limit(int x);
+      if (unsent_apart)
+        return undelivered[x] < N_OUT && unsent[x] < N_OUT + 2;
+      return outstanding[x] < N_OUT;
+    endfunction
+
     // Request rail: stop x sees slot `in` arrive in cycle n and loads its register
     function rslot_t proc_req(int x, rslot_t in, int n);
       rslot_t out = in;
@@ -430,7 +443,7 @@
         end
       end
       // insertion
-      if (!out.v && stop_active[x] && q[x].size() > 0 && q[x][0].avail <= n && outstanding[x] < N_OUT &&
+      if (!out.v && stop_active[x] && q[x].size() > 0 && q[x][0].avail <= n && below_limit(x) &&
           (!out.rsv || home) && (!removed || home) &&
           (home || outstanding[x] == 0 || n - (borrow_from_arrival ? q[x][0].avail : head_since[x]) >= 8)) begin
         req_c r = q[x].pop_front();
@@ -440,22 +453,25 @@
           out.rsv = 0;
         r.ins = n;
         outstanding[x]++;
+        undelivered[x]++;
+        unsent[x]++;
         if (q[x].size() > 0)
           head_since[x] = (q[x][0].avail > n + 1) ? q[x][0].avail : n + 1;
       end
       // reservation of the home slot
       if (home) begin
-        if (out.v && q[x].size() > 0 && q[x][0].avail <= n && n - head_since[x] >= 16 && outstanding[x] < N_OUT)
+        if (out.v && q[x].size() > 0 && q[x][0].avail <= n && n - head_since[x] >= 16 && below_limit(x))
           out.rsv = 1;
         else if (!out.v && (q[x].size() == 0 || q[x][0].avail > n))
           out.rsv = 0;
       end
       // outcome placement
-      if (!out.oc[0] && ocq[x].size() > 0 && ocq[x][0].ready <= n) begin
+      if (!out.oc[0] && !outcome_hold[x] && ocq[x].size() > 0 && ocq[x][0].ready <= n) begin
         outcome_t o = ocq[x].pop_front();
         int waited = n - o.ready;
         if (waited > outcome_wait_max[x]) outcome_wait_max[x] = waited;
         out.oc = make_outcome(x, o.r.tag, o.r.granted);
+        unsent[x]--;
         o.r.ocm = n + 1;
         try_finish(o.r, x);
       end
@@ -542,6 +558,7 @@
         if (x != S && !cresp_hold[x] && held[x].size() > 0 && held[x][0].resolved < n) begin
           req_c r = held[x].pop_front();
           r.done_at = n;
+          undelivered[x]--;
           try_finish(r, x);
         end
     endfunction
