--- a/tb/README.rst
+++ b/tb/README.rst
@@ -114,6 +114,17 @@
                    powered off stays off, the stops leave reset ``SETTLE_COUNT``
                    plus 22 cycles after ``pwr_ring_good`` rises, and a drain longer
                    than the reset value of ``DRAIN_LIMIT`` ends idle
+``reset_race``     ``rst_n`` alone at every ``clk`` cycle from 14 before to 26 after
+                   the end of the access phase of a write: of ``IRQ_ENABLE``,
+                   ``MCHK_STATUS``, ``ERR_INJ`` or ``SNOOP_EN`` with the ring up and
+                   in traffic, and of ``IRQ_ENABLE``, ``PWR_CTRL``,
+                   ``SETTLE_COUNT`` or ``DRAIN_LIMIT`` with the ring off through
+                   ``PWR_CTRL``, 328 races in all. After each, a ring powered off
+                   stays off, the stops leave reset ``SETTLE_COUNT`` plus 22 cycles
+                   after ``pwr_ring_good`` rises, stop 1 (disabled in
+                   ``SNOOP_EN``) takes no snoop, and a drain that cannot go idle
+                   ends by time-out after the written ``DRAIN_LIMIT`` of 64 cycles.
+                   ``+race_stride=N`` takes every Nth offset only
 ``power``          saturated power-down with stop 3 holding its combined responses    R4, R8
                    400 cycles into the drain, request in the falling cycle of
                    ``agt_ready``, a late request ignored, power-up while the supply
@@ -128,8 +139,11 @@
 
 The sign-off list is ``workload``, ``latency``, ``conflict``, ``credits``,
 ``errors``, ``reset_core``, ``reset_apb``, ``power``, ``regs``,
-``workload +seed=2`` and ``mixed +seed=3``. Together they take about 20 s in
-Verilator, of which the bit sweep in ``errors`` takes about 4 s.
+``workload +seed=2``, ``mixed +seed=3`` and ``presetn_keep``. Together they
+take about 20 s in Verilator, of which the bit sweep in ``errors`` takes about
+4 s. The three ``sustained_late`` runs and ``reset_race +race_stride=4`` run
+as extra benches of the top's sign-off, which repeats them for every mutant;
+``make bench-1.4`` runs ``reset_race`` at every offset.
 
 Limits of the checks
 --------------------
--- a/tb/snoop_ring_tb.sv
+++ b/tb/snoop_ring_tb.sv
@@ -6,6 +6,7 @@
 
   localparam real PCLK_HALF_NS = 4.985;   // 9.97 ns, so pclk drifts against clk
   localparam int CYCLE_LIMIT = 60000;
+  int cycle_limit = CYCLE_LIMIT;           // a run of many power cycles raises it
 
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -34,7 +35,7 @@
 
   always @(posedge clk) begin
     watchdog_cycles++;
-    if (watchdog_cycles > CYCLE_LIMIT) begin
+    if (watchdog_cycles > cycle_limit) begin
       $display("BENCH FAIL watchdog after %0d cycles in test %s", watchdog_cycles, test_name);
       $fatal(1, "watchdog");
     end
@@ -221,6 +222,7 @@
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
       "presetn_keep": test_presetn_keep();
+      "reset_race": test_reset_race();
       "power": test_power();
       "regs": test_regs();
       "mixed": test_mixed();
@@ -1332,6 +1334,215 @@
     wait_cycles(800);
   endtask
 
+
+  // RST_N AROUND A WRITE'S TRANSFER
+  // rst_n alone falls at each clk cycle from 14 before to 26 after the end of the access
+  // phase of a write, with SNOOP_EN, SETTLE_COUNT and DRAIN_LIMIT written long before. The
+  // racing write is of IRQ_ENABLE, MCHK_STATUS, ERR_INJ or SNOOP_EN with the ring up, and of
+  // IRQ_ENABLE, PWR_CTRL, SETTLE_COUNT or DRAIN_LIMIT with the ring off through PWR_CTRL, each
+  // with the value that the register holds. After every reset the ring must run with all four
+  // as written: a ring powered off stays off, the stops leave reset SETTLE_COUNT plus 22
+  // cycles after pwr_ring_good rises, stop 1 takes no snoop, and a drain that cannot go idle
+  // ends by time-out after DRAIN_LIMIT cycles. +race_stride=N takes every Nth offset only.
+  localparam int RACE_FIRST = -14;
+  localparam int RACE_LAST = 26;
+  localparam real PCLK_NS = 2.0 * PCLK_HALF_NS;
+
+  realtime access_end_time = -1.0;      // the last access phase's end
+  logic [11:0] access_end_addr;
+
+  always @(posedge pclk)
+    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+      access_end_time = $realtime;
+      access_end_addr = apb_paddr;
+    end
+
+  // A write from the next rising edge of pclk ends its access phase three edges later. Offset 0
+  // is the last rising edge of clk before that end, and rst_n falls 0.29 ns after the clk edge
+  // offset cycles from there and stays low for 20 cycles. clk rises at (n + 1/2) periods.
+  task automatic write_across_reset(input logic [11:0] addr, input logic [31:0] data, input int offset,
+                                    input string name);
+    realtime access_end;
+    realtime edge_before;
+    realtime fall_at;
+    env.expect_clean_drain = 0;
+    @(posedge pclk);
+    access_end = $realtime + 3.0 * PCLK_NS;
+    edge_before = (0.5 + $floor(access_end / period_ns - 0.5)) * period_ns;
+    fall_at = edge_before + real'(offset) * period_ns + 0.29;
+    access_end_time = -1.0;
+    fork
+      apb_write(addr, data);
+      begin
+        #(fall_at - $realtime) rst_n = 1'b0;
+        wait_cycles(20);
+        #0.53 rst_n = 1'b1;
+      end
+    join
+    if (access_end_time < 0.0 || access_end_addr !== addr)
+      env.error($sformatf("%s: the write of %03h ended no access phase", name, addr), 1);
+    else if (access_end_time > access_end + 0.001 || access_end_time < access_end - 0.001)
+      env.error($sformatf("%s: the access phase ended at %0.3f ns, not at %0.3f ns", name, access_end_time, access_end), 1);
+    $display("%s: access phase of %03h ended at %0.3f ns, rst_n fell at %0.3f ns", name, addr, access_end_time, fall_at);
+  endtask
+
+  // Cycles from the rise of pwr_ring_good to the rise of agt_ready, -1 if the ring did not come
+  // up within the limit.
+  task automatic wait_wake(input int limit, output int wake);
+    int rise = -1;
+    logic good_before = pwr_ring_good;
+    wake = -1;
+    for (int i = 0; i < limit; i++) begin
+      @(posedge clk);
+      if (pwr_ring_good === 1'b1 && good_before !== 1'b1)
+        rise = i;
+      else if (pwr_ring_good !== 1'b1)
+        rise = -1;
+      good_before = pwr_ring_good;
+      if (agt_ready === 1'b1 && rise >= 0) begin
+        wake = i - rise;
+        return;
+      end
+    end
+  endtask
+
+  // SETTLE_COUNT and SNOOP_EN in the ring that has just come up
+  task automatic check_wake_and_enable(input string name, input int wake);
+    int opening[8];
+    int closing[8];
+    if (wake < 0) begin
+      env.error($sformatf("%s: the ring did not come up", name), 1);
+      return;
+    end
+    if (wake != 'hAA + 22)
+      env.error($sformatf("%s: the stops left reset %0d cycles after pwr_ring_good rose, SETTLE_COUNT 0xAA gives %0d",
+                          name, wake, 'hAA + 22), 1);
+    wait_cycles(2);
+    env.expect_clean_drain = 1;
+    foreach (opening[s])
+      opening[s] = snoops_at(s);
+    wait_cycles(200);
+    foreach (closing[s])
+      closing[s] = snoops_at(s);
+    if (closing[1] != opening[1])
+      env.error($sformatf("%s: stop 1 delivered %0d snoops, SNOOP_EN bit 1 is clear", name, closing[1] - opening[1]), 1);
+    if (closing[2] == opening[2])
+      env.error($sformatf("%s: stop 2 delivered nothing, so the traffic stopped", name), 1);
+  endtask
+
+  // DRAIN_LIMIT, written as 0x40: stop 2 keeps its response buffers through the drain, so that
+  // the drain ends by time-out 64 cycles after agt_ready falls, where the reset value of 1,024
+  // cycles lets it run until the buffers are freed 300 cycles in. The ring is left off through
+  // PWR_CTRL. Requests cut off by the time-out are not judged.
+  localparam int RACE_DRAIN_LIMIT = 'h40;
+  localparam int RACE_DRAIN_SLACK = 8;       // cycles from the time-out to the fall of pwr_ring_req
+
+  task automatic check_drain_limit(input string name);
+    int fall;
+    for (int r = 0; r < 2; r++)
+      env.hold_cresp_credit[2][r] = 1;
+    wait_cycles(40);
+    power_down(0, fall);
+    for (int i = 0; i < 300 && pwr_ring_req === 1'b1; i++)
+      @(posedge clk);
+    for (int r = 0; r < 2; r++)
+      env.hold_cresp_credit[2][r] = 0;
+    wait_request(1'b0, 4000);
+    wait_supply(1'b0, 2000);
+    if (drain_cycles < RACE_DRAIN_LIMIT || drain_cycles > RACE_DRAIN_LIMIT + RACE_DRAIN_SLACK)
+      env.error($sformatf("%s: drain of %0d cycles with stop 2 holding its responses, DRAIN_LIMIT 0x%0h ends it by time-out after %0d",
+                          name, drain_cycles, RACE_DRAIN_LIMIT, RACE_DRAIN_LIMIT), 1);
+  endtask
+
+  task automatic test_reset_race();
+    logic [11:0] up_addr[4] = '{REG_IRQ_ENABLE, REG_MCHK_STATUS, REG_ERR_INJ, REG_SNOOP_EN};
+    logic [31:0] up_data[4] = '{32'h0, 32'h0, 32'h0, 32'hFD};
+    logic [11:0] off_addr[4] = '{REG_IRQ_ENABLE, REG_PWR_CTRL, REG_SETTLE_COUNT, REG_DRAIN_LIMIT};
+    logic [31:0] off_data[4] = '{32'h0, 32'h1, 32'hAA, RACE_DRAIN_LIMIT};
+    int stride = 1;
+    int wake;
+    int races = 0;
+    string name;
+    logic [31:0] data;
+    cycle_limit = 2000000;
+    env.hot_permille = 0;
+    timeouts_checked = 0;
+    regulator_off_ns = 120.0;
+    regulator_on_ns = 150.0;
+
+    change_snoop_enable(8'hFD);
+    apb_write(REG_SETTLE_COUNT, 32'hAA);
+    settle_count = 'hAA;
+    apb_write(REG_DRAIN_LIMIT, RACE_DRAIN_LIMIT);
+    drain_limit = RACE_DRAIN_LIMIT;
+    void'($value$plusargs("race_stride=%d", stride));
+    wait_pclk(14);
+    env.all_traffic(1);
+    wait_cycles(500);
+
+    // Ring up, traffic running. Each race ends with a drain and a power-up through PWR_CTRL.
+    foreach (up_addr[w])
+      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset += stride) begin
+        name = $sformatf("ring up, write of %03h, rst_n at %0d", up_addr[w], offset);
+        write_across_reset(up_addr[w], up_data[w], offset, name);
+        wait_wake(8000, wake);
+        check_wake_and_enable(name, wake);
+        check_drain_limit(name);
+        apb_write(REG_PWR_CTRL, 32'h0);
+        wait_wake(8000, wake);
+        wait_cycles(2);
+        env.expect_clean_drain = 1;
+        wait_cycles(100);
+        races++;
+      end
+
+    // Ring off through PWR_CTRL. Each race ends with a drain that leaves the ring off again.
+    check_drain_limit("drain before the races with the ring off");
+    foreach (off_addr[w])
+      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset += stride) begin
+        bit came_up = 0;
+        name = $sformatf("ring off, write of %03h, rst_n at %0d", off_addr[w], offset);
+        write_across_reset(off_addr[w], off_data[w], offset, name);
+        for (int i = 0; i < 400 && !came_up; i++) begin
+          @(posedge clk);
+          if (pwr_ring_req !== 1'b0 || agt_ready !== 1'b0) begin
+            env.error($sformatf("%s: pwr_ring_req %b and agt_ready %b %0d cycles after rst_n rose, PWR_CTRL asks for the ring off",
+                                name, pwr_ring_req, agt_ready, i), 1);
+            came_up = 1;
+          end
+        end
+        apb_read(REG_PWR_CTRL, data);
+        if (data !== 32'h1)
+          env.error($sformatf("%s: PWR_CTRL reads %08h, 1 was written", name, data), 1);
+        if (came_up) begin
+          // The ring is coming up on its own: let it, then take it down again.
+          wait_wake(8000, wake);
+          wait_cycles(2);
+          env.expect_clean_drain = 1;
+          wait_cycles(300);
+        end else begin
+          apb_write(REG_PWR_CTRL, 32'h0);
+          wait_wake(8000, wake);
+          check_wake_and_enable(name, wake);
+        end
+        check_drain_limit(name);
+        races++;
+      end
+
+    // Ring up again for the end of the run, with the time-outs cleared
+    wait_pclk(14);
+    apb_expect(REG_MCHK_STATUS, 32'h100, "MCHK_STATUS after the drain time-outs");
+    apb_write(REG_MCHK_STATUS, 32'h100);
+    apb_write(REG_PWR_CTRL, 32'h0);
+    wait_wake(8000, wake);
+    check_wake_and_enable("after the races", wake);
+    apb_write(REG_DRAIN_LIMIT, 32'h400);
+    drain_limit = 'h400;
+    take_baseline();
+    timeouts_checked = 1;
+    $display("%0d races of a write and rst_n", races);
+  endtask
+
   // POWER CYCLES
   task automatic power_down(input bit drain_clean, output int fall_cycle);
     bit reached;
