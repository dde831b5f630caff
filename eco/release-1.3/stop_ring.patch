diff -ruN a/tb/stop_ring.mk b/tb/stop_ring.mk
--- a/tb/stop_ring.mk	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/stop_ring.mk	2026-12-22 23:03:20.227683959 +0000
@@ -0,0 +1,36 @@
+# RING OF TILES
+# stop_ring_tb on eight ring_stop tiles joined as in the top, throughput under staggered starts.
+STOP_RING_BUILD ?= build/stop_ring
+STOP_RING_DEPTH ?= 40
+STOP_RING_THREADS ?= 4
+STOP_RING_PERIOD_NS ?= 1
+STOP_RING_RTL := $(wildcard tb/cells/*.v) rtl/clock_gate.v rtl/secded_enc.v rtl/secded_dec.v rtl/stop_queue.v \
+            rtl/stop_insert.v rtl/stop_snoop.v rtl/stop_table.v rtl/stop_records.v rtl/stop_launch.v \
+            rtl/stop_merge.v rtl/stop_resolve.v rtl/stop_rail.v rtl/ring_stop.v
+STOP_RING_FILES := tb/stop_ring_tb.sv
+
+# A run named NAME-seedN passes +test=NAME +seed=N.
+STOP_RING_RUNS ?= start_order start_order-seed6 start_order-seed8 late_credit late_credit-seed8
+
+.PHONY: stop-ring
+
+$(STOP_RING_BUILD)/verilator/stop_ring_tb: $(STOP_RING_RTL) $(STOP_RING_FILES) tb/stop_ring.mk
+	mkdir -p $(STOP_RING_BUILD)
+	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module stop_ring_tb \
+	  -GIFT_DEPTH=$(STOP_RING_DEPTH) -j $(STOP_RING_THREADS) --Mdir $(STOP_RING_BUILD)/verilator -o stop_ring_tb \
+	  $(STOP_RING_RTL) $(STOP_RING_FILES) > $(STOP_RING_BUILD)/verilator_build.log 2>&1
+
+stop-ring: $(STOP_RING_BUILD)/verilator/stop_ring_tb
+	@failed=0; \
+	for run in $(STOP_RING_RUNS); do \
+	  args="+test=$$(echo $$run | sed 's/-seed/ +seed=/') +period_ns=$(STOP_RING_PERIOD_NS)"; \
+	  start=$$(date +%s.%N); \
+	  $< $$args > $(STOP_RING_BUILD)/$$run.log 2>&1; \
+	  end=$$(date +%s.%N); \
+	  result=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $(STOP_RING_BUILD)/$$run.log | tail -n 1); \
+	  if [ "$$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(STOP_RING_BUILD)/$$run.log; then \
+	    result=FAIL; failed=1; else result=PASS; fi; \
+	  printf "%-20s %s %6.2f s  %s\n" $$run $$result $$(echo "$$end - $$start" | bc) \
+	    "$$(grep '^FIGURE' $(STOP_RING_BUILD)/$$run.log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
+	done; \
+	exit $$failed
diff -ruN a/tb/stop_ring_tb.sv b/tb/stop_ring_tb.sv
--- a/tb/stop_ring_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/stop_ring_tb.sv	2026-12-22 23:03:20.227620059 +0000
@@ -0,0 +1,674 @@
+`timescale 1ns/1ps
+
+package stop_ring_pkg;
+
+  localparam int STOPS = 8;
+  localparam int QUEUE_DEPTH = 4;
+  localparam int CREDITS = 4;
+  localparam int WINDOW = 4;
+
+  class ring_request;
+    int rail;
+    int orig;
+    int tag;
+    logic [100:0] bits;
+    int inserted = -1;
+    int cresp = -1;
+    int outcome_sent = -1;
+    bit [7:0] snooped = '0;
+    bit [7:0] shown = '0;
+
+    function string name();
+      return $sformatf("stop %0d rail %0d tag %0d", orig, rail, tag);
+    endfunction
+  endclass
+
+  typedef struct {
+    int due;
+    int deadline;
+    int handle;
+  } answer_t;
+
+  // One agent on one rail. It sends to lines of its own, answers null within the window and
+  // returns snoop credits at once.
+  class ring_agent;
+    int stop;
+    int rail;
+    int unsigned rng;
+    bit issuing = 0;
+    int late_max = 0;           // combined-response credits up to this many cycles late
+
+    int req_credits = QUEUE_DEPTH;
+    int lresp_credits = CREDITS;
+    int serial = 0;
+    int next_tag = 0;
+    bit tag_busy[256];
+    ring_request waiting[$];    // issued, not yet inserted
+    ring_request delivered[$];  // combined response delivered, ocm_back not yet seen
+    answer_t answers[$];
+    int snoop_credits_owed = 0;
+    int cresp_credit_due[$];
+    int missed_answers = 0;
+    int late_credits = 0;
+
+    // decided in this cycle, at the stop's input in the next one
+    bit req_valid;
+    logic [100:0] req_data;
+    bit snoop_credit;
+    bit lresp_valid;
+    logic [5:0] lresp_handle;
+    logic [11:0] lresp_data;
+    bit cresp_credit;
+
+    function new(int s, int r, int unsigned seed);
+      stop = s;
+      rail = r;
+      rng = seed * 7919 + s * 131 + r * 17 + 1;
+      foreach (tag_busy[t])
+        tag_busy[t] = 0;
+      clear();
+    endfunction
+
+    function int unsigned random();
+      rng = rng * 1103515245 + 12345;
+      return (rng >> 8) & 32'h00ff_ffff;
+    endfunction
+
+    function void clear();
+      req_valid = 0;
+      req_data = '0;
+      snoop_credit = 0;
+      lresp_valid = 0;
+      lresp_handle = '0;
+      lresp_data = '0;
+      cresp_credit = 0;
+    endfunction
+
+    function ring_request make_request();
+      ring_request q = new();
+      int tag = -1;
+      for (int t = 0; t < 256 && tag < 0; t++)
+        if (!tag_busy[(next_tag + t) % 256])
+          tag = (next_tag + t) % 256;
+      if (tag < 0)
+        return null;
+      next_tag = (tag + 1) % 256;
+      tag_busy[tag] = 1;
+      q.rail = rail;
+      q.orig = stop;
+      q.tag = tag;
+      q.bits = '0;
+      q.bits[28:0] = 29'(serial * 5 + stop);
+      q.bits[84:29] = {24'(stop + 1), 31'(serial), 1'(rail)};
+      q.bits[90:85] = 6'd1;
+      q.bits[100:93] = 8'(tag);
+      serial++;
+      return q;
+    endfunction
+
+    function void plan_answer(int n, int handle);
+      answer_t a;
+      a.due = n + 1 + int'(random() % WINDOW);
+      a.deadline = n + WINDOW;
+      a.handle = handle;
+      answers.push_back(a);
+      snoop_credits_owed++;
+    endfunction
+
+    function void plan_cresp_credit(int n);
+      int late = (late_max > 0) ? int'(random() % (late_max + 1)) : 0;
+      if (late > 0)
+        late_credits++;
+      cresp_credit_due.push_back(n + late);
+    endfunction
+
+    // Inputs for cycle n, after the outputs of cycle n were taken
+    function ring_request decide(int n);
+      ring_request q = null;
+      int pick = -1;
+      clear();
+
+      // request
+      if (issuing && req_credits > 0) begin
+        q = make_request();
+        if (q != null) begin
+          req_valid = 1;
+          req_data = q.bits;
+          req_credits--;
+          waiting.push_back(q);
+        end
+      end
+
+      // snoop credit
+      if (snoop_credits_owed > 0) begin
+        snoop_credit = 1;
+        snoop_credits_owed--;
+      end
+
+      // answer, earliest deadline first
+      foreach (answers[k])
+        if (answers[k].due <= n && (pick < 0 || answers[k].deadline < answers[pick].deadline))
+          pick = k;
+      if (pick >= 0 && lresp_credits > 0) begin
+        if (answers[pick].deadline < n)
+          missed_answers++;
+        lresp_valid = 1;
+        lresp_handle = 6'(answers[pick].handle);
+        lresp_data = '0;
+        lresp_credits--;
+        answers.delete(pick);
+      end
+
+      // combined-response credit
+      pick = -1;
+      foreach (cresp_credit_due[k])
+        if (pick < 0 && cresp_credit_due[k] <= n)
+          pick = k;
+      if (pick >= 0) begin
+        cresp_credit = 1;
+        cresp_credit_due.delete(pick);
+      end
+      return q;
+    endfunction
+
+    function bit quiet();
+      return waiting.size() == 0 && delivered.size() == 0 && answers.size() == 0 && snoop_credits_owed == 0 &&
+             cresp_credit_due.size() == 0;
+    endfunction
+  endclass
+
+endpackage
+
+module stop_ring_tb #(
+  parameter int IFT_DEPTH = 40
+);
+  import stop_ring_pkg::*;
+
+  localparam int N_OUT = IFT_DEPTH / 8;
+  localparam int RESET_CYCLES = 16;
+  localparam int WARMUP = 1500;
+  localparam int SPAN = 1600;          // cycles per throughput window
+  localparam int SPANS = 4;
+  localparam int DRAIN_LIMIT = 3000;
+
+  // CLOCK AND RESET
+  real period_ns = 1.0;
+  logic clk = 1'b0;
+  logic stop_rst = 1'b1;
+  string test_name = "start_order";
+  int unsigned seed = 1;
+  int cyc = -RESET_CYCLES;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever #(period_ns / 2.0) clk = ~clk;
+  end
+
+  // RING HOPS
+  // Hop s leaves stop s: requests go on to stop s + 1, partial responses back to stop s - 1.
+  wire [2*STOPS-1:0]   req_hop_valid;
+  wire [2*STOPS-1:0]   req_hop_reserve;
+  wire [2*STOPS-1:0]   req_hop_parity;
+  wire [224*STOPS-1:0] req_hop_data;
+  wire [28*STOPS-1:0]  req_hop_outcome;
+  wire [2*STOPS-1:0]   presp_hop_valid;
+  wire [2*STOPS-1:0]   presp_hop_reserve;
+  wire [2*STOPS-1:0]   presp_hop_parity;
+  wire [80*STOPS-1:0]  presp_hop_data;
+
+  // AGENT PORTS
+  logic [2*STOPS-1:0]   agt_req_valid = '0;
+  logic [202*STOPS-1:0] agt_req_data = '0;
+  wire  [2*STOPS-1:0]   agt_req_credit;
+  wire  [2*STOPS-1:0]   agt_snoop_valid;
+  wire  [208*STOPS-1:0] agt_snoop_data;
+  wire  [12*STOPS-1:0]  agt_snoop_handle;
+  logic [2*STOPS-1:0]   agt_snoop_credit = '0;
+  logic [2*STOPS-1:0]   agt_lresp_valid = '0;
+  logic [12*STOPS-1:0]  agt_lresp_handle = '0;
+  logic [24*STOPS-1:0]  agt_lresp_data = '0;
+  wire  [2*STOPS-1:0]   agt_lresp_credit;
+  wire  [4*STOPS-1:0]   agt_lresp_claim;
+  wire  [2*STOPS-1:0]   agt_cresp_valid;
+  wire  [32*STOPS-1:0]  agt_cresp_data;
+  logic [2*STOPS-1:0]   agt_cresp_credit = '0;
+  wire  [2*STOPS-1:0]   agt_ocm_valid;
+  wire  [24*STOPS-1:0]  agt_ocm_data;
+  wire  [2*STOPS-1:0]   agt_ocm_back;
+
+  // STATUS
+  wire [STOPS-1:0]   sts_idle;
+  wire [2*STOPS-1:0] sts_ce;
+  wire [2*STOPS-1:0] sts_mce;
+  wire [2*STOPS-1:0] sts_timeout;
+  wire [4*STOPS-1:0] scan_out;
+
+  // STOPS
+  genvar g;
+  generate
+    for (g = 0; g < STOPS; g = g + 1) begin : g_stop
+      localparam int P = (g + STOPS - 1) % STOPS;
+      localparam int N = (g + 1) % STOPS;
+
+      ring_stop #(
+        .IFT_DEPTH (IFT_DEPTH)
+      ) u_stop (
+        .clk               (clk),
+        .stop_rst          (stop_rst),
+        .stop_id           (3'(g)),
+        .req_in_valid      (req_hop_valid[P*2 +: 2]),
+        .req_in_reserve    (req_hop_reserve[P*2 +: 2]),
+        .req_in_parity     (req_hop_parity[P*2 +: 2]),
+        .req_in_data       (req_hop_data[P*224 +: 224]),
+        .req_in_outcome    (req_hop_outcome[P*28 +: 28]),
+        .req_out_valid     (req_hop_valid[g*2 +: 2]),
+        .req_out_reserve   (req_hop_reserve[g*2 +: 2]),
+        .req_out_parity    (req_hop_parity[g*2 +: 2]),
+        .req_out_data      (req_hop_data[g*224 +: 224]),
+        .req_out_outcome   (req_hop_outcome[g*28 +: 28]),
+        .presp_in_valid    (presp_hop_valid[N*2 +: 2]),
+        .presp_in_reserve  (presp_hop_reserve[N*2 +: 2]),
+        .presp_in_parity   (presp_hop_parity[N*2 +: 2]),
+        .presp_in_data     (presp_hop_data[N*80 +: 80]),
+        .presp_out_valid   (presp_hop_valid[g*2 +: 2]),
+        .presp_out_reserve (presp_hop_reserve[g*2 +: 2]),
+        .presp_out_parity  (presp_hop_parity[g*2 +: 2]),
+        .presp_out_data    (presp_hop_data[g*80 +: 80]),
+        .agt_req_valid     (agt_req_valid[g*2 +: 2]),
+        .agt_req_data      (agt_req_data[g*202 +: 202]),
+        .agt_req_credit    (agt_req_credit[g*2 +: 2]),
+        .agt_snoop_valid   (agt_snoop_valid[g*2 +: 2]),
+        .agt_snoop_data    (agt_snoop_data[g*208 +: 208]),
+        .agt_snoop_handle  (agt_snoop_handle[g*12 +: 12]),
+        .agt_snoop_credit  (agt_snoop_credit[g*2 +: 2]),
+        .agt_lresp_valid   (agt_lresp_valid[g*2 +: 2]),
+        .agt_lresp_handle  (agt_lresp_handle[g*12 +: 12]),
+        .agt_lresp_data    (agt_lresp_data[g*24 +: 24]),
+        .agt_lresp_credit  (agt_lresp_credit[g*2 +: 2]),
+        .agt_lresp_claim   (agt_lresp_claim[g*4 +: 4]),
+        .agt_cresp_valid   (agt_cresp_valid[g*2 +: 2]),
+        .agt_cresp_data    (agt_cresp_data[g*32 +: 32]),
+        .agt_cresp_credit  (agt_cresp_credit[g*2 +: 2]),
+        .agt_ocm_valid     (agt_ocm_valid[g*2 +: 2]),
+        .agt_ocm_data      (agt_ocm_data[g*24 +: 24]),
+        .agt_ocm_back      (agt_ocm_back[g*2 +: 2]),
+        .cfg_snoop_en      (1'b1),
+        .cfg_inj_arm       (1'b0),
+        .cfg_inj_rail      (1'b0),
+        .cfg_inj_presp     (1'b0),
+        .cfg_inj_bit_a     (7'd0),
+        .cfg_inj_en_a      (1'b0),
+        .cfg_inj_bit_b     (7'd0),
+        .cfg_inj_en_b      (1'b0),
+        .cfg_inj_ctl       (1'b0),
+        .sts_idle          (sts_idle[g]),
+        .sts_ce            (sts_ce[g*2 +: 2]),
+        .sts_mce           (sts_mce[g*2 +: 2]),
+        .sts_timeout       (sts_timeout[g*2 +: 2]),
+        .scan_en           (1'b0),
+        .test_mode         (1'b0),
+        .scan_in           (4'd0),
+        .scan_out          (scan_out[g*4 +: 4])
+      );
+    end
+  endgenerate
+
+  // SCOREBOARD STATE
+  ring_agent agents[STOPS][2];
+  ring_request open_requests[2][STOPS][256];
+  int errors = 0;
+  int completed = 0;
+  int open_count = 0;
+  int outstanding_max = 0;
+  int outstanding_over = 0;      // requests outstanding longer than 8 x N_OUT cycles
+  int inserted[SPANS][2];
+  int cresps[SPANS][2];
+  int snoops[SPANS][2];
+  int start_cycle[STOPS][2];
+
+  // The first agent issues in this cycle, counted from the first cycle with the stop reset low.
+  // Whether an order loses throughput depends on its start cycles modulo the lap. From cycle 2
+  // the fixed order loses it on rail 1.
+  int first_start = 2;
+
+  function automatic void error(string text);
+    errors++;
+    if (errors <= 30)
+      $display("BENCH FAIL cycle %0d: %s", cyc, text);
+  endfunction
+
+  function automatic int span_of(int n);
+    if (n < WARMUP || n >= WARMUP + SPANS * SPAN)
+      return -1;
+    return (n - WARMUP) / SPAN;
+  endfunction
+
+  function automatic ring_request find(int r, int orig, int tag, string what);
+    ring_request q = open_requests[r][orig][tag];
+    if (q == null)
+      error($sformatf("%s at rail %0d for stop %0d tag %0d, which has no open request", what, r, orig, tag));
+    return q;
+  endfunction
+
+  // OUTPUTS OF CYCLE n AT STOP s AND RAIL r
+  function automatic void take_outputs(int n, int s, int r);
+    ring_agent a = agents[s][r];
+    int w = span_of(n);
+    logic [111:0] slot = req_hop_data[s*224 + r*112 +: 112];
+    logic [13:0] outcome = req_hop_outcome[s*28 + r*14 +: 14];
+
+    // insertion: a request of this stop never arrives here, so each one leaving is new
+    if (req_hop_valid[s*2 + r] && int'(slot[103:101]) == s) begin
+      if (a.waiting.size() == 0)
+        error($sformatf("stop %0d rail %0d inserted tag %0d with nothing issued", s, r, slot[100:93]));
+      else begin
+        ring_request q = a.waiting.pop_front();
+        if (slot[100:0] !== q.bits)
+          error($sformatf("%s inserted as %h, issued %h", q.name(), slot[100:0], q.bits));
+        q.inserted = n - 1;
+        if (w >= 0)
+          inserted[w][r]++;
+      end
+    end
+
+    // own outcome entering the side band
+    if (outcome[0] && int'(outcome[4:2]) == s) begin
+      ring_request q = find(r, s, int'(outcome[12:5]), "outcome sent");
+      if (q != null) begin
+        if (!outcome[1])
+          error($sformatf("%s sent an outcome that is not granted", q.name()));
+        if (q.outcome_sent >= 0)
+          error($sformatf("%s sent its outcome twice", q.name()));
+        q.outcome_sent = n - 1;
+      end
+    end
+
+    // snoop
+    if (agt_snoop_valid[s*2 + r]) begin
+      logic [103:0] d = agt_snoop_data[s*208 + r*104 +: 104];
+      int handle = int'(agt_snoop_handle[s*12 + r*6 +: 6]);
+      ring_request q = find(r, int'(d[103:101]), int'(d[100:93]), $sformatf("snoop at stop %0d", s));
+      if (q != null) begin
+        if (q.orig == s || q.snooped[s])
+          error($sformatf("%s snooped again at stop %0d", q.name(), s));
+        if (d[100:0] !== q.bits)
+          error($sformatf("%s snooped at stop %0d as %h, sent %h", q.name(), s, d[100:0], q.bits));
+        q.snooped[s] = 1;
+      end
+      if (handle >= IFT_DEPTH)
+        error($sformatf("stop %0d rail %0d gave handle %0d", s, r, handle));
+      a.plan_answer(n, handle);
+      if (w >= 0)
+        snoops[w][r]++;
+    end
+
+    // answer credit
+    if (agt_lresp_credit[s*2 + r]) begin
+      a.lresp_credits++;
+      if (agt_lresp_claim[s*4 + r*2 +: 2] != 2'd0)
+        error($sformatf("stop %0d rail %0d qualified claim %0d on an answer without a claim", s, r,
+                        agt_lresp_claim[s*4 + r*2 +: 2]));
+    end
+
+    // combined response
+    if (agt_cresp_valid[s*2 + r]) begin
+      logic [15:0] d = agt_cresp_data[s*32 + r*16 +: 16];
+      ring_request q = find(r, s, int'(d[7:0]), "combined response");
+      if (q != null) begin
+        if (q.inserted < 0 || q.cresp >= 0)
+          error($sformatf("%s combined response %h out of turn", q.name(), d));
+        if (d[15:8] !== 8'h01)
+          error($sformatf("%s combined response %h, expected granted alone", q.name(), d));
+        if (q.snooped != ~(8'd1 << s))
+          error($sformatf("%s snooped at stops %b", q.name(), q.snooped));
+        q.cresp = n;
+        a.delivered.push_back(q);
+      end
+      a.plan_cresp_credit(n);
+      if (w >= 0)
+        cresps[w][r]++;
+    end
+
+    // outcome of another stop
+    if (agt_ocm_valid[s*2 + r]) begin
+      logic [11:0] d = agt_ocm_data[s*24 + r*12 +: 12];
+      ring_request q = find(r, int'(d[10:8]), int'(d[7:0]), $sformatf("outcome at stop %0d", s));
+      if (q != null) begin
+        if (!d[11] || q.orig == s || q.shown[s])
+          error($sformatf("%s outcome %h at stop %0d", q.name(), d, s));
+        q.shown[s] = 1;
+      end
+    end
+
+    // outcome back
+    if (agt_ocm_back[s*2 + r]) begin
+      if (a.delivered.size() == 0)
+        error($sformatf("stop %0d rail %0d ocm_back with no combined response delivered", s, r));
+      else begin
+        ring_request q = a.delivered.pop_front();
+        int held;
+        if (q.shown != ~(8'd1 << s))
+          error($sformatf("%s ocm_back with its outcome shown at stops %b", q.name(), q.shown));
+        if (q.outcome_sent < 0)
+          error($sformatf("%s ocm_back before its outcome was sent", q.name()));
+        held = ((q.cresp > q.outcome_sent) ? q.cresp : q.outcome_sent) - q.inserted;
+        if (held > outstanding_max)
+          outstanding_max = held;
+        if (held > 8 * N_OUT)
+          outstanding_over++;
+        open_requests[r][s][q.tag] = null;
+        a.tag_busy[q.tag] = 0;
+        open_count--;
+        completed++;
+      end
+    end
+
+    // request credit
+    if (agt_req_credit[s*2 + r]) begin
+      a.req_credits++;
+      if (a.req_credits > QUEUE_DEPTH)
+        error($sformatf("stop %0d rail %0d returned a request credit too many", s, r));
+    end
+
+    // status
+    if (sts_timeout[s*2 + r])
+      error($sformatf("stop %0d rail %0d answer timeout", s, r));
+    if (sts_mce[s*2 + r])
+      error($sformatf("stop %0d rail %0d machine check", s, r));
+    if (sts_ce[s*2 + r])
+      error($sformatf("stop %0d rail %0d corrected error with none injected", s, r));
+  endfunction
+
+  // CYCLE LOOP
+  // Agent decisions of one cycle reach the stops in the next, as through the top's
+  // agent-port registers. Inputs change and outputs are read on the falling edge.
+  always @(negedge clk) begin
+    stop_rst = (cyc < 0);
+    if (cyc >= 0) begin
+      for (int s = 0; s < STOPS; s++)
+        for (int r = 0; r < 2; r++) begin
+          ring_agent a;
+          a = agents[s][r];
+          agt_req_valid[s*2 + r] = a.req_valid;
+          agt_req_data[s*202 + r*101 +: 101] = a.req_data;
+          agt_snoop_credit[s*2 + r] = a.snoop_credit;
+          agt_lresp_valid[s*2 + r] = a.lresp_valid;
+          agt_lresp_handle[s*12 + r*6 +: 6] = a.lresp_handle;
+          agt_lresp_data[s*24 + r*12 +: 12] = a.lresp_data;
+          agt_cresp_credit[s*2 + r] = a.cresp_credit;
+        end
+      for (int s = 0; s < STOPS; s++)
+        for (int r = 0; r < 2; r++)
+          take_outputs(cyc, s, r);
+      for (int s = 0; s < STOPS; s++)
+        for (int r = 0; r < 2; r++) begin
+          ring_request q;
+          if (cyc == start_cycle[s][r])
+            agents[s][r].issuing = 1;
+          q = agents[s][r].decide(cyc);
+          if (q != null) begin
+            open_requests[r][s][q.tag] = q;
+            open_count++;
+          end
+        end
+    end
+    cyc++;
+  end
+
+  // START ORDER
+  // Seed 1 is a fixed order, every other seed a random order of stops and rails with random gaps.
+  task automatic plan_starts(int unsigned order_seed, int first);
+    int fixed[16][3] = '{'{2, 0, 2}, '{2, 1, 11}, '{7, 1, 1}, '{3, 1, 5}, '{6, 0, 8}, '{4, 1, 3}, '{3, 0, 13},
+                         '{4, 0, 6}, '{6, 1, 4}, '{7, 0, 2}, '{1, 1, 3}, '{5, 1, 6}, '{0, 0, 2}, '{0, 1, 1},
+                         '{5, 0, 12}, '{1, 0, 6}};
+    int unsigned rng = order_seed * 2654435761 + 97;
+    int t = first;
+    string text = "";
+    if (order_seed != 1) begin
+      for (int k = 15; k > 0; k--) begin
+        int j;
+        int keep[3];
+        rng = rng * 1103515245 + 12345;
+        j = int'((rng >> 8) % (k + 1));
+        keep = fixed[k];
+        fixed[k] = fixed[j];
+        fixed[j] = keep;
+      end
+      for (int k = 0; k < 16; k++) begin
+        rng = rng * 1103515245 + 12345;
+        fixed[k][2] = 1 + int'((rng >> 8) % 13);
+      end
+    end
+    for (int k = 0; k < 16; k++) begin
+      start_cycle[fixed[k][0]][fixed[k][1]] = t;
+      text = {text, $sformatf(" (%0d,%0d,%0d)", fixed[k][0], fixed[k][1], fixed[k][2])};
+      t += fixed[k][2];
+    end
+    $display("start order from cycle %0d (stop, rail, cycles to the next start):%s", first, text);
+  endtask
+
+  // RUN
+  initial begin
+    int late = 0;
+    int quiet_for = 0;
+    int limit = DRAIN_LIMIT;
+    real lowest[2][2];          // [rail][requests, combined responses]
+    real lowest_snoops = 1.0e9;
+    real lowest_cresps = 1.0e9;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    $display("test %s seed %0d IFT_DEPTH %0d clock %0.3f ns", test_name, seed, IFT_DEPTH, period_ns);
+    case (test_name)
+      "start_order": late = 0;
+      "late_credit": late = 2;
+      default: begin
+        $display("BENCH FAIL unknown test %s", test_name);
+        $finish;
+      end
+    endcase
+    for (int s = 0; s < STOPS; s++)
+      for (int r = 0; r < 2; r++) begin
+        agents[s][r] = new(s, r, seed);
+        agents[s][r].late_max = late;
+        for (int t = 0; t < 256; t++)
+          open_requests[r][s][t] = null;
+      end
+    void'($value$plusargs("first_start=%d", first_start));
+    plan_starts(seed, first_start);
+
+    // traffic
+    wait (cyc == WARMUP + SPANS * SPAN);
+    @(posedge clk);
+    for (int s = 0; s < STOPS; s++)
+      for (int r = 0; r < 2; r++)
+        agents[s][r].issuing = 0;
+
+    // drain
+    while (quiet_for < 40 && limit > 0) begin
+      bit quiet;
+      quiet = (open_count == 0);
+      @(posedge clk);
+      limit--;
+      for (int s = 0; s < STOPS; s++)
+        for (int r = 0; r < 2; r++)
+          if (!agents[s][r].quiet())
+            quiet = 0;
+      quiet_for = quiet ? quiet_for + 1 : 0;
+    end
+    if (limit == 0)
+      error($sformatf("%0d requests still open %0d cycles after the traffic stopped", open_count, DRAIN_LIMIT));
+
+    // final checks
+    for (int s = 0; s < STOPS; s++) begin
+      if (!sts_idle[s])
+        error($sformatf("stop %0d not idle after the drain", s));
+      for (int r = 0; r < 2; r++) begin
+        ring_agent a;
+        a = agents[s][r];
+        if (a.req_credits != QUEUE_DEPTH || a.lresp_credits != CREDITS)
+          error($sformatf("stop %0d rail %0d agent holds %0d request and %0d answer credits at the end", s, r,
+                          a.req_credits, a.lresp_credits));
+        if (a.missed_answers > 0)
+          error($sformatf("stop %0d rail %0d agent answered %0d snoops after the window", s, r, a.missed_answers));
+      end
+    end
+
+    // throughput
+    for (int r = 0; r < 2; r++) begin
+      lowest[r][0] = 1.0e9;
+      lowest[r][1] = 1.0e9;
+    end
+    for (int w = 0; w < SPANS; w++) begin
+      real snoop_rate;
+      real cresp_rate;
+      snoop_rate = real'(snoops[w][0] + snoops[w][1]) / 7.0 * 1000.0 / real'(SPAN);
+      cresp_rate = real'(cresps[w][0] + cresps[w][1]) * 1000.0 / real'(SPAN);
+      $display("window %0d, cycles %0d to %0d: requests %0.1f %0.1f, combined responses %0.1f %0.1f (rail 0, rail 1), snoops / 7 %0.1f per 1000 cycles",
+               w, WARMUP + w * SPAN, WARMUP + (w + 1) * SPAN - 1,
+               real'(inserted[w][0]) * 1000.0 / real'(SPAN), real'(inserted[w][1]) * 1000.0 / real'(SPAN),
+               real'(cresps[w][0]) * 1000.0 / real'(SPAN), real'(cresps[w][1]) * 1000.0 / real'(SPAN), snoop_rate);
+      for (int r = 0; r < 2; r++) begin
+        real ins;
+        real cr;
+        ins = real'(inserted[w][r]) * 1000.0 / real'(SPAN);
+        cr = real'(cresps[w][r]) * 1000.0 / real'(SPAN);
+        if (ins < lowest[r][0]) lowest[r][0] = ins;
+        if (cr < lowest[r][1]) lowest[r][1] = cr;
+        if (ins < 1000.0 || cr < 1000.0)
+          error($sformatf("window %0d rail %0d: %0.1f requests and %0.1f combined responses per 1000 cycles, 1000 required",
+                          w, r, ins, cr));
+      end
+      if (snoop_rate < lowest_snoops) lowest_snoops = snoop_rate;
+      if (cresp_rate < lowest_cresps) lowest_cresps = cresp_rate;
+    end
+    begin
+      int late_total = 0;
+      for (int s = 0; s < STOPS; s++)
+        for (int r = 0; r < 2; r++)
+          late_total += agents[s][r].late_credits;
+      $display("combined-response credits returned late: %0d", late_total);
+    end
+    $display("FIGURE snoops_per_kcycle %0.1f", lowest_snoops);
+    $display("FIGURE cresps_per_kcycle %0.1f", lowest_cresps);
+    $display("FIGURE rail0_requests_per_kcycle %0.1f", lowest[0][0]);
+    $display("FIGURE rail1_requests_per_kcycle %0.1f", lowest[1][0]);
+    $display("FIGURE rail0_cresps_per_kcycle %0.1f", lowest[0][1]);
+    $display("FIGURE rail1_cresps_per_kcycle %0.1f", lowest[1][1]);
+    $display("FIGURE outstanding_max_cycles %0d", outstanding_max);
+    $display("FIGURE outstanding_over_%0d_cycles %0d", 8 * N_OUT, outstanding_over);
+    $display("SUMMARY test %s seed %0d, %0d requests completed, %0d errors", test_name, seed, completed, errors);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL %0d errors", errors);
+    $finish;
+  end
+
+  // WATCHDOG
+  always @(posedge clk)
+    if (cyc > WARMUP + SPANS * SPAN + DRAIN_LIMIT + 500) begin
+      $display("BENCH FAIL watchdog at cycle %0d", cyc);
+      $finish;
+    end
+
+endmodule
