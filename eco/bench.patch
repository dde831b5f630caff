--- a/tb/snoop_ring_hookup.svh
+++ b/tb/snoop_ring_hookup.svh
@@ -178,7 +178,7 @@
 end
 
 // SEQUENCER AND CONTROL OUTPUT MONITORS
-int settle_count = 'h40;
+int settle_count = 'h80;
 bit x_check = 0;
 int monitor_cycle = 0;
 int good_low_samples = 0;
@@ -232,6 +232,42 @@
   ready_prev = agt_ready;
 end
 
+// STOP RESET AFTER THE SUPPLY RISES
+// The stops leave reset in the cycle in which agt_ready rises, and the bench
+// sees only ports, so the first rise after rst_n stands for the release.
+localparam int SUPPLY_SETTLE_CYCLES = 128;
+
+bit release_armed = 0;
+int supply_cycles = -1;
+logic supply_good_prev = 1'b0;
+logic release_ready_prev = 1'b0;
+
+always @(posedge clk) begin
+  if (rst_n !== 1'b1) begin
+    release_armed = 1;
+    supply_cycles = -1;
+  end else if (reset_acted && release_armed) begin
+    if (pwr_ring_good !== 1'b1)
+      supply_cycles = -1;
+    else if (supply_good_prev !== 1'b1)
+      supply_cycles = 0;
+    else if (supply_cycles >= 0)
+      supply_cycles++;
+    if (agt_ready === 1'b1 && release_ready_prev !== 1'b1) begin
+      release_armed = 0;
+      if (supply_cycles < 0)
+        env.error("the stops left reset with no rise of pwr_ring_good after rst_n");
+      else if (supply_cycles < SUPPLY_SETTLE_CYCLES)
+        env.error($sformatf("the stops left reset %0d cycles after pwr_ring_good rose, VDD_RING needs %0d",
+                            supply_cycles, SUPPLY_SETTLE_CYCLES));
+      else
+        $display("the stops left reset %0d cycles after pwr_ring_good rose", supply_cycles);
+    end
+  end
+  supply_good_prev = pwr_ring_good;
+  release_ready_prev = agt_ready;
+end
+
 // APB MASTER
 int apb_waits_allowed = 0;
 
--- a/tb/snoop_ring_tb.sv
+++ b/tb/snoop_ring_tb.sv
@@ -667,7 +667,12 @@
     // and two cycles before Z's combined response, and stop 0 answers it in the last window
     // cycle with a claim on X's tag. X's interval has closed, so the claim must read none,
     // although Z's record closes before the claim is judged.
+    // X is taken in the cycle in which the home slots pass, a cycle short of a whole lap after
+    // agt_ready rose, so that Y and Z each wait a lap for stop 0's home slot. At another phase
+    // Z's response comes too soon after X's outcome is back.
     wait_cycles(20);
+    while ((env.now + 5 - env.ready_rise_cycle) % LAP != LAP - 1)
+      wait_cycles(1);
     take = env.now + 5;
     for (int i = 0; i < 3; i++) begin
       if (i > 0)
@@ -1269,7 +1274,7 @@
     apb_expect(REG_PWR_STATUS, 32'h1, "PWR_STATUS");
     apb_expect(REG_SNOOP_EN, 32'hFF, "SNOOP_EN");
     apb_expect(REG_DRAIN_LIMIT, 32'h400, "DRAIN_LIMIT");
-    apb_expect(REG_SETTLE_COUNT, 32'h40, "SETTLE_COUNT");
+    apb_expect(REG_SETTLE_COUNT, 32'h80, "SETTLE_COUNT");
     apb_expect(REG_MCHK_STATUS, 32'h0, "MCHK_STATUS");
     apb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
     apb_expect(REG_ERR_INJ, 32'h0, "ERR_INJ");
