diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 22:47:41.465053297 +0000
+++ b/tb/README.rst	2026-12-22 23:34:28.061789944 +0000
@@ -66,53 +66,65 @@
 command adds ``+period_ns``. ``pclk`` runs at 9.97 ns so that it drifts against
 ``clk``.
 
-============== ================================================================== ======
-Run            Contents                                                           Review
-============== ================================================================== ======
-``workload``   every agent injecting on both rails, stop 0 starting 16 cycles     R1
-               late, throughput over a settled window of 10,000 cycles (13 us in
-               all), which must reach 2000 snoops and 2000 combined responses
-               per 1000 cycles
-``latency``    one request per stop and rail into an idle ring, answers in cycle  R5, R9
-               4, granted in cycle 28, then the home slot of every stop on both
-               rails, then every bit of a rail 0 partial response outside the
-               tag and originator, corrected and counted once, still answered
-               in cycle 28
-``conflict``   window edges d - 8, d - 7, d - 1 and d for two pairs, sharer       R2, R3
-               upgrade queued and with its lap complete, dirty owner with two
-               crossing requesters, claim answered after the claimed response
-               left, three requesters that all lose and then progress, a
-               granted request that claims until its outcome is back, a
-               claim on a retried request after its response (none), an old
-               and a new owner that both answer owner, claims on closed
-               requests at the last snooper's launch and just before a later
-               record closes, and every last snooper of both rails answering
-               owner
-``credits``    snoop credits withheld, late, missing and repeated answers, a
-               disabled stop, combined-response credits withheld while the rail
-               runs, missing and late answers at the last snooper, then late
-               answers at stop 2 and error bits at stop 5 for 56 snoops each on
-               both rails, so that every handle meets them
-``errors``     single-bit errors in requests and partial responses (data and      R6
-               check bits), agent error bit, double-bit errors, originator and
-               tag bits, control parity, ``IRQ_ENABLE`` and write-one-to-clear,
-               then every correctable request bit on rail 1 in turn
-``reset_core`` ``rst_n`` alone in mid-traffic with a slow regulator, request in
-               the first cycle after ``agt_ready`` rises, configuration kept,
-               home slots of both rails in step after the reset
-``reset_apb``  ``presetn`` alone in mid-traffic, access held during reset, first
-               access after release, shadows kept until the next write
-``power``      saturated power-down with stop 3 holding its combined responses    R4, R8
-               400 cycles into the drain, request in the falling cycle of
-               ``agt_ready``, a late request ignored, power-up while the supply
-               falls, back-to-back requests, drain time-out, disabled stop kept
-               over the cycles
-``regs``       reset values, read and write, reserved bits, read-only registers,
-               unlisted addresses, power control and status, write-one-to-clear
-``mixed``      random traffic with 30% tracked lines, retry answers and credits
-               withheld for short bursts, then 400 cycles with ``test_mode``
-               high and ``scan_en`` low, which must change nothing
-============== ================================================================== ======
+================== ================================================================== ======
+Run                Contents                                                           Review
+================== ================================================================== ======
+``workload``       every agent injecting on both rails, stop 0 starting 16 cycles     R1
+                   late, throughput over a settled window of 10,000 cycles (13 us in
+                   all), which must reach 2000 snoops and 2000 combined responses
+                   per 1000 cycles
+``sustained_late`` agents on private lines started one at a time in a fixed order,
+                   each seed other than 1 dealing them over the same start cycles,
+                   response buffers freed 0 to 2 cycles after the combined response,
+                   four windows of 1,600 cycles after a warm-up of 1,500, each of
+                   which must reach 2000 snoops and 2000 combined responses per
+                   1000 cycles
+``latency``        one request per stop and rail into an idle ring, answers in cycle  R5, R9
+                   4, granted in cycle 28, then the home slot of every stop on both
+                   rails, then every bit of a rail 0 partial response outside the
+                   tag and originator, corrected and counted once, still answered
+                   in cycle 28
+``conflict``       window edges d - 8, d - 7, d - 1 and d for two pairs, sharer       R2, R3
+                   upgrade queued and with its lap complete, dirty owner with two
+                   crossing requesters, claim answered after the claimed response
+                   left, three requesters that all lose and then progress, a
+                   granted request that claims until its outcome is back, a
+                   claim on a retried request after its response (none), an old
+                   and a new owner that both answer owner, claims on closed
+                   requests at the last snooper's launch and just before a later
+                   record closes, and every last snooper of both rails answering
+                   owner
+``credits``        snoop credits withheld, late, missing and repeated answers, a
+                   disabled stop, combined-response credits withheld while the rail
+                   runs, missing and late answers at the last snooper, then late
+                   answers at stop 2 and error bits at stop 5 for 56 snoops each on
+                   both rails, so that every handle meets them
+``errors``         single-bit errors in requests and partial responses (data and      R6
+                   check bits), agent error bit, double-bit errors, originator and
+                   tag bits, control parity, ``IRQ_ENABLE`` and write-one-to-clear,
+                   then every correctable request bit on rail 1 in turn
+``reset_core``     ``rst_n`` alone in mid-traffic with a slow regulator, request in
+                   the first cycle after ``agt_ready`` rises, configuration kept,
+                   home slots of both rails in step after the reset
+``reset_apb``      ``presetn`` alone in mid-traffic, access held during reset, first
+                   access after release, shadows kept until the next write
+``presetn_keep``   ``presetn`` alone, then a write of another register, with
+                   ``SNOOP_EN``, ``PWR_CTRL``, ``SETTLE_COUNT`` and ``DRAIN_LIMIT``
+                   each kept in the ring: a disabled stop stays disabled, a ring
+                   powered off stays off, the stops leave reset ``SETTLE_COUNT``
+                   plus 22 cycles after ``pwr_ring_good`` rises, and a drain longer
+                   than the reset value of ``DRAIN_LIMIT`` ends idle
+``power``          saturated power-down with stop 3 holding its combined responses    R4, R8
+                   400 cycles into the drain, request in the falling cycle of
+                   ``agt_ready``, a late request ignored, power-up while the supply
+                   falls, back-to-back requests, drain time-out, disabled stop kept
+                   over the cycles
+``regs``           reset values, read and write, reserved bits, read-only registers,
+                   unlisted addresses, power control and status, write-one-to-clear
+``mixed``          random traffic with 30% tracked lines, retry answers and credits
+                   withheld for short bursts, then 400 cycles with ``test_mode``
+                   high and ``scan_en`` low, which must change nothing
+================== ================================================================== ======
 
 The sign-off list is ``workload``, ``latency``, ``conflict``, ``credits``,
 ``errors``, ``reset_core``, ``reset_apb``, ``power``, ``regs``,
@@ -167,6 +179,8 @@
 -------
 
 The workload run measures over cycles 1,500 to 11,500 after its agents start.
+The ``sustained_late`` runs measure four windows of 1,600 cycles from cycle 1,500
+after the first agent starts, and print the lowest window.
 
 - ``snoops_per_kcycle`` is the number of snoops delivered to agents on both rails
   and all stops in the window, divided by 7, per 1,000 cycles.
diff -ruN a/tb/ring_model.sv b/tb/ring_model.sv
--- a/tb/ring_model.sv	2026-12-22 22:47:41.465471511 +0000
+++ b/tb/ring_model.sv	2026-12-22 23:19:59.587882942 +0000
@@ -45,6 +45,7 @@
   localparam int LINE_MODIFIED = 2;
 
   localparam int NUM_HOT = 16;         // tracked lines per rail
+  localparam int MAX_WINDOWS = 16;     // measuring windows of one run
 
   // REGISTERS
   localparam logic [11:0] REG_RING_ID = 12'h000;
@@ -278,6 +279,7 @@
     int late_answers[NUM_STOPS][NUM_RAILS];     // next snoops answered one cycle after the window
     int error_answers[NUM_STOPS][NUM_RAILS];    // next snoops answered with the error bit
     int issue_period;             // 0 sends whenever a credit is held, N rotates one agent a cycle
+    int cresp_free_max;           // response buffers freed 0 to N cycles after the response
     int hot_permille;
     int retry_permille;
     int read_permille;
@@ -334,6 +336,9 @@
     int window_end;
     int window_cresps;
     int window_snoops;
+    int window_length;            // 0 keeps one window, N splits it every N cycles
+    int split_cresps[NUM_RAILS][MAX_WINDOWS];
+    int split_snoops[NUM_RAILS][MAX_WINDOWS];
     int first_after_rise;
     int taken_in_fall_cycle;
     int retry_causes[6];          // no snoop credit, time-out, retry answer, win, lower crossing, error
@@ -376,9 +381,12 @@
     endfunction
 
     // MESSAGES
-    function void error(string text);
+    // A verdict is printed past the limit, after the messages that led to it.
+    function void error(string text, bit verdict = 0);
       errors++;
-      if (error_prints < 40) begin
+      if (verdict)
+        $display("ERROR cycle %0d: %s", now, text);
+      else if (error_prints < 40) begin
         error_prints++;
         $display("ERROR cycle %0d: %s", now, text);
       end
@@ -875,6 +883,18 @@
       return {timeout, err, 3'(owner_stop), owner_valid, shared, granted, q.tag[7:0]};
     endfunction
 
+    // One credit leaves a cycle, so a buffer freed late must not hold back the credits
+    // of buffers freed before it.
+    function void free_buffer(int s, int r);
+      int due = now + 1;
+      int place = cresp_due[s][r].size();
+      if (cresp_free_max > 0)
+        due += random_range(0, cresp_free_max);
+      while (place > 0 && cresp_due[s][r][place - 1] > due)
+        place--;
+      cresp_due[s][r].insert(place, due);
+    endfunction
+
     function void take_cresp(int s, int r, logic [15:0] data);
       int key = request_key(r, s, int'(data[7:0]));
       ring_request q = table_by_key[key];
@@ -889,7 +909,7 @@
       if (hold_cresp_credit[s][r])
         cresp_held[s][r]++;
       else
-        cresp_due[s][r].push_back(now + 1);
+        free_buffer(s, r);
       if (q == null || q.must_ignore) begin
         if (lenient)
           note($sformatf("stop %0d rail %0d combined response for unknown tag %0d", s, r, data[7:0]));
@@ -911,8 +931,11 @@
       q.cresp = data;
       q.granted = data[8];
       cresps_total++;
-      if (window_start >= 0 && now >= window_start && (window_end < 0 || now < window_end))
+      if (window_start >= 0 && now >= window_start && (window_end < 0 || now < window_end)) begin
         window_cresps++;
+        if (window_length > 0 && (now - window_start) / window_length < MAX_WINDOWS)
+          split_cresps[r][(now - window_start) / window_length]++;
+      end
       if (!q.exempt) begin
         if (!q.poisoned) begin
           expected = predict(q, timed_out);
@@ -1123,8 +1146,11 @@
       logic [11:0] answer;
       snoop_delivered[s][r]++;
       snoops_total++;
-      if (window_start >= 0 && now >= window_start && (window_end < 0 || now < window_end))
+      if (window_start >= 0 && now >= window_start && (window_end < 0 || now < window_end)) begin
         window_snoops++;
+        if (window_length > 0 && (now - window_start) / window_length < MAX_WINDOWS)
+          split_snoops[r][(now - window_start) / window_length]++;
+      end
       usable = CREDITS + snoop_matured[s][r];
       if (snoop_delivered[s][r] > usable)
         error($sformatf("stop %0d rail %0d snoop without a credit (%0d delivered, %0d credits)",
diff -ruN a/tb/snoop_ring_tb.sv b/tb/snoop_ring_tb.sv
--- a/tb/snoop_ring_tb.sv	2026-12-22 22:47:41.465837746 +0000
+++ b/tb/snoop_ring_tb.sv	2026-12-22 23:30:45.652973343 +0000
@@ -213,12 +213,14 @@
     take_baseline();
     case (test_name)
       "workload": test_workload();
+      "sustained_late": test_sustained_late();
       "latency": test_latency();
       "conflict": test_conflict();
       "credits": test_credits();
       "errors": test_errors();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
+      "presetn_keep": test_presetn_keep();
       "power": test_power();
       "regs": test_regs();
       "mixed": test_mixed();
@@ -257,6 +259,74 @@
                           snoops, cresps));
   endtask
 
+  // STAGGERED START WITH LATE BUFFER RELEASE
+  // Agents on private lines answer null within the window and free each response buffer 0
+  // to 2 cycles after its combined response. They start one at a time, given as (stop, rail,
+  // cycles to the next start). Seed 1 keeps the order below, and other seeds deal the 16
+  // agents at random over the same start cycles. Each window of 1,600 cycles after a warm-up
+  // of 1,500 must reach 2000 snoops and 2000 combined responses per 1000 cycles, counted as
+  // in the sustained workload.
+  task automatic test_sustained_late();
+    int order[16][3] = '{'{6, 0, 8}, '{4, 0, 4}, '{1, 0, 10}, '{7, 1, 2}, '{7, 0, 7}, '{0, 0, 7}, '{3, 0, 4},
+                         '{3, 1, 10}, '{2, 1, 13}, '{5, 1, 3}, '{1, 1, 12}, '{0, 1, 8}, '{2, 0, 10}, '{5, 0, 6},
+                         '{6, 1, 13}, '{4, 1, 11}};
+    int windows = 4;
+    int length = 1600;
+    int start;
+    real lowest_snoops = 1.0e9;
+    real lowest_cresps = 1.0e9;
+    env.hot_permille = 0;
+    env.answer_delays(1, WINDOW);
+    env.cresp_free_max = 2;
+
+    // Drawn order over the same start cycles
+    if (seed != 1)
+      for (int i = 15; i >= 0; i--) begin
+        int j = env.random_range(0, i);
+        int agent[2] = '{order[j][0], order[j][1]};
+        order[j][0] = order[i][0];
+        order[j][1] = order[i][1];
+        order[i][0] = agent[0];
+        order[i][1] = agent[1];
+      end
+
+    // Slot counters run mod 8 and mod 16 from the stop reset, so an idle ring repeats every
+    // 16 cycles. The first agent starts 7 cycles after agt_ready is seen high, modulo 16.
+    start = env.ready_rise_cycle + 7;
+    while (start < env.now + 5)
+      start += 16;
+    env.window_start = start + 1500;
+    env.window_end = env.window_start + windows * length;
+    env.window_length = length;
+    for (int i = 0; i < 16; i++) begin
+      env.set_traffic(order[i][0], order[i][1], 1, start);
+      $display("stop %0d rail %0d starts in cycle %0d", order[i][0], order[i][1], start);
+      start += order[i][2];
+    end
+    while (env.now < env.window_end + 1)
+      wait_cycles(1);
+
+    // Windows
+    for (int w = 0; w < windows; w++) begin
+      real rail_cresps[2];
+      real snoops = real'(env.split_snoops[0][w] + env.split_snoops[1][w]) / 7.0 * 1000.0 / real'(length);
+      real cresps = real'(env.split_cresps[0][w] + env.split_cresps[1][w]) * 1000.0 / real'(length);
+      for (int r = 0; r < 2; r++)
+        rail_cresps[r] = real'(env.split_cresps[r][w]) * 1000.0 / real'(length);
+      $display("window %0d from cycle %0d: %0.1f snoops and %0.1f combined responses per 1000 cycles (rails %0.1f/%0.1f)",
+               w, env.window_start + w * length, snoops, cresps, rail_cresps[0], rail_cresps[1]);
+      if (snoops < lowest_snoops)
+        lowest_snoops = snoops;
+      if (cresps < lowest_cresps)
+        lowest_cresps = cresps;
+      if (snoops < 2000.0 || cresps < 2000.0)
+        env.error($sformatf("window %0d: throughput of %0.1f snoops and %0.1f combined responses per 1000 cycles, at least 2000 required",
+                            w, snoops, cresps));
+    end
+    $display("FIGURE snoops_per_kcycle %0d", int'($floor(lowest_snoops)));
+    $display("FIGURE cresps_per_kcycle %0d", int'($floor(lowest_cresps)));
+  endtask
+
   // UNCONTENDED LATENCY
   // Agents answer in the last cycle of the window. Each stop and rail sends one request into
   // an idle ring, which must be inserted the cycle after it is taken and answered in cycle 28.
@@ -1122,6 +1192,146 @@
     wait_cycles(800);
   endtask
 
+  // CONFIGURATION KEPT OVER PRESETN
+  // presetn alone, then a write of another register, must leave the ring as last configured:
+  // SNOOP_EN over a write of IRQ_ENABLE, PWR_CTRL over ERR_INJ, SETTLE_COUNT over DRAIN_LIMIT
+  // and DRAIN_LIMIT over SETTLE_COUNT. The registers themselves read their reset values
+  // after presetn, so only the ring is judged.
+  task automatic apb_reset_pulse();
+    @(posedge pclk);
+    #2.3 presetn = 1'b0;
+    wait_pclk(4);
+    #1.9 presetn = 1'b1;
+  endtask
+
+  function automatic int snoops_at(input int stop);
+    return env.snoop_delivered[stop][0] + env.snoop_delivered[stop][1];
+  endfunction
+
+  // Power cycle of an idle ring, giving the cycles from the rise of pwr_ring_good to the
+  // rise of agt_ready, when the stops leave reset.
+  task automatic power_cycle(output int wake);
+    int fall;
+    int rise = -1;
+    power_down(1, fall);
+    wait_request(1'b0, 4000);
+    wait_supply(1'b0, 2000);
+    apb_write(REG_PWR_CTRL, 32'h0);
+    wake = -1;
+    for (int i = 0; i < 6000; i++) begin
+      @(posedge clk);
+      if (pwr_ring_good === 1'b1 && rise < 0)
+        rise = i;
+      if (agt_ready === 1'b1) begin
+        wake = rise < 0 ? -1 : i - rise;
+        break;
+      end
+    end
+    if (wake < 0)
+      env.error("the ring did not come up after the power cycle");
+    else
+      $display("power cycle: the stops left reset %0d cycles after pwr_ring_good rose", wake);
+    wait_cycles(2);
+  endtask
+
+  task automatic test_presetn_keep();
+    int fall;
+    int wake;
+    int opening[8];
+    int closing[8];
+    bit reached;
+    bit rose;
+    env.hot_permille = 80;
+
+    // SNOOP_EN, then IRQ_ENABLE
+    change_snoop_enable(8'hFD);
+    env.all_traffic(1);
+    wait_cycles(500);
+    foreach (opening[s])
+      opening[s] = snoops_at(s);
+    apb_reset_pulse();
+    wait_cycles(200);
+    apb_write(REG_IRQ_ENABLE, 32'h1FF);
+    wait_pclk(14);
+    wait_cycles(500);
+    foreach (closing[s])
+      closing[s] = snoops_at(s);
+    if (closing[1] != opening[1])
+      env.error($sformatf("stop 1 delivered %0d snoops after presetn and a write of IRQ_ENABLE, SNOOP_EN bit 1 is clear",
+                          closing[1] - opening[1]), 1);
+    if (closing[2] == opening[2])
+      env.error("SNOOP_EN case: stop 2 delivered nothing, so the traffic stopped", 1);
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    change_snoop_enable(8'hFF);
+    env.all_traffic(0);
+    wait_quiet(RESPONSE_BOUND);
+
+    // PWR_CTRL, then ERR_INJ
+    power_down(1, fall);
+    wait_request(1'b0, 4000);
+    wait_supply(1'b0, 2000);
+    apb_reset_pulse();
+    apb_write(REG_ERR_INJ, 32'h0000_0A25);
+    rose = 0;
+    for (int i = 0; i < 2000 && !rose; i++) begin
+      @(posedge clk);
+      if (pwr_ring_req !== 1'b0 || agt_ready !== 1'b0) begin
+        env.error($sformatf("pwr_ring_req %b and agt_ready %b %0d cycles after presetn and a write of ERR_INJ, PWR_CTRL asks for the ring off",
+                            pwr_ring_req, agt_ready, i), 1);
+        rose = 1;
+      end
+    end
+    apb_write(REG_PWR_CTRL, 32'h0);
+    wait_ready(1'b1, 6000, reached);
+    wait_cycles(2);
+
+    // SETTLE_COUNT, then DRAIN_LIMIT
+    // The first power cycle shows the written count in force before presetn.
+    apb_write(REG_SETTLE_COUNT, 32'hAA);
+    settle_count = 'hAA;
+    wait_pclk(14);
+    power_cycle(wake);
+    if (wake != 'hAA + 22)
+      env.error($sformatf("the stops left reset %0d cycles after pwr_ring_good rose, SETTLE_COUNT 0xAA gives %0d",
+                          wake, 'hAA + 22), 1);
+    apb_reset_pulse();
+    apb_write(REG_DRAIN_LIMIT, 32'h400);
+    wait_pclk(14);
+    power_cycle(wake);
+    if (wake != 'hAA + 22)
+      env.error($sformatf("the stops left reset %0d cycles after pwr_ring_good rose after presetn and a write of DRAIN_LIMIT, SETTLE_COUNT 0xAA gives %0d",
+                          wake, 'hAA + 22), 1);
+
+    // DRAIN_LIMIT, then SETTLE_COUNT
+    // Stop 2 keeps its response buffers 1,400 cycles into the drain, longer than the reset
+    // value of DRAIN_LIMIT allows, so only the written limit lets the drain end idle.
+    apb_write(REG_DRAIN_LIMIT, 32'h1000);
+    drain_limit = 'h1000;
+    wait_pclk(14);
+    apb_reset_pulse();
+    apb_write(REG_SETTLE_COUNT, 32'hAA);
+    wait_pclk(14);
+    env.all_traffic(1);
+    wait_cycles(1000);
+    for (int r = 0; r < 2; r++)
+      env.hold_cresp_credit[2][r] = 1;
+    power_down(1, fall);
+    wait_cycles(1400);
+    for (int r = 0; r < 2; r++)
+      env.hold_cresp_credit[2][r] = 0;
+    wait_request(1'b0, 6000);
+    if (env.open_requests() != 0)
+      env.error($sformatf("%0d accepted requests open when the ring supply was released", env.open_requests()));
+    wait_supply(1'b0, 2000);
+    if (drain_cycles >= 0 && drain_cycles < 1400)
+      env.error($sformatf("drain ended after %0d cycles with stop 2 still holding its responses, DRAIN_LIMIT 0x1000 was written before presetn",
+                          drain_cycles), 1);
+    check_drain("drain after presetn and a write of SETTLE_COUNT");
+    apb_write(REG_PWR_CTRL, 32'h0);
+    wait_ready(1'b1, 6000, reached);
+    wait_cycles(800);
+  endtask
+
   // POWER CYCLES
   task automatic power_down(input bit drain_clean, output int fall_cycle);
     bit reached;
