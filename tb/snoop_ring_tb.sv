// Self-checking top-level testbench of the snoop ring.
`timescale 1ns/1ps

module snoop_ring_tb;
  import ring_model_pkg::*;

  localparam real PCLK_HALF_NS = 4.985;   // 9.97 ns, so pclk drifts against clk
  localparam int CYCLE_LIMIT = 60000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 1.0;
  string test_name = "workload";
  int unsigned seed = 1;
  ring_env env;

  `include "snoop_ring_hookup.svh"

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.217;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // WATCHDOG
  int watchdog_cycles = 0;

  always @(posedge clk) begin
    watchdog_cycles++;
    if (watchdog_cycles > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog after %0d cycles in test %s", watchdog_cycles, test_name);
      $fatal(1, "watchdog");
    end
  end

  // DRAIN LENGTH
  int drain_limit = 'h400;
  int drain_clock = 0;
  int drain_start = -1;
  int drain_cycles = -1;                // agt_ready fall to pwr_ring_req fall, last power-down
  logic drain_ready_prev = 1'b0;
  logic drain_req_prev = 1'b0;

  always @(posedge clk) begin
    drain_clock++;
    if (drain_ready_prev === 1'b1 && agt_ready === 1'b0)
      drain_start = drain_clock;
    if (drain_req_prev === 1'b1 && pwr_ring_req === 1'b0 && drain_start >= 0) begin
      drain_cycles = drain_clock - drain_start;
      drain_start = -1;
    end
    drain_ready_prev = agt_ready;
    drain_req_prev = pwr_ring_req;
  end

  // COUNTER BASELINES
  int ce_base[8];
  int timeout_base[8];
  int timeout_model_base[8];
  bit ce_free = 1;
  bit timeouts_checked = 1;

  task automatic read_counters(output int ce[8], output int timeouts[8]);
    logic [31:0] data;
    for (int s = 0; s < 8; s++) begin
      apb_read(REG_CE_COUNT + 12'(4 * s), data);
      ce[s] = int'(data[15:0]);
      if (data[31:16] !== '0)
        env.error($sformatf("CE_COUNT%0d reserved bits read %04h", s, data[31:16]));
      apb_read(REG_TIMEOUT_COUNT + 12'(4 * s), data);
      timeouts[s] = int'(data[15:0]);
      if (data[31:16] !== '0)
        env.error($sformatf("TIMEOUT_COUNT%0d reserved bits read %04h", s, data[31:16]));
    end
  endtask

  task automatic take_baseline();
    read_counters(ce_base, timeout_base);
    timeout_model_base = env.timeouts_expected;
  endtask

  // Counters are read through a snapshot that can lag by 12 pclk cycles.
  task automatic check_counters();
    int ce[8];
    int timeouts[8];
    logic [31:0] mchk;
    wait_pclk(14);
    read_counters(ce, timeouts);
    for (int s = 0; s < 8; s++) begin
      int expected = env.timeouts_expected[s] - timeout_model_base[s];
      if (ce_free && ce[s] != ce_base[s])
        env.error($sformatf("CE_COUNT%0d moved from %0d to %0d with no error injected", s, ce_base[s], ce[s]));
      if (timeouts_checked && timeouts[s] - timeout_base[s] != expected)
        env.error($sformatf("TIMEOUT_COUNT%0d moved by %0d, expected %0d", s, timeouts[s] - timeout_base[s], expected));
    end
    apb_read(REG_MCHK_STATUS, mchk);
    if (mchk !== 32'h0)
      env.error($sformatf("MCHK_STATUS reads %03h at the end", mchk));
  endtask

  // COMMON STEPS
  task automatic wait_quiet(input int limit);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (env.quiet())
        return;
    end
    env.error($sformatf("ring not quiet after %0d cycles, %0d requests open", limit, env.outstanding()));
  endtask

  task automatic wait_answered(input int id, input int limit);
    ring_request q;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      q = env.directed_request(id);
      if (q != null && q.done)
        return;
    end
    env.error($sformatf("directed request %0d not answered within %0d cycles", id, limit));
  endtask

  task automatic wait_granted(input int id, input int limit);
    ring_request q;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      q = env.directed_request(id);
      if (q != null && q.done && q.granted)
        return;
    end
    env.error($sformatf("directed request %0d not granted within %0d cycles", id, limit));
  endtask

  // A change of SNOOP_EN reaches the stops within 12 pclk cycles. Deliveries at the
  // changed stops are optional for requests issued or in flight meanwhile.
  task automatic change_snoop_enable(input logic [7:0] mask);
    logic [7:0] changed = mask ^ env.snoop_en;
    env.snoop_en_uncertain = changed;
    foreach (env.live[i])
      env.live[i].enable_uncertain |= changed;
    env.set_snoop_enable(mask & env.snoop_en);
    apb_write(REG_SNOOP_EN, {24'h0, mask});
    wait_pclk(14);
    wait_cycles(60);
    env.set_snoop_enable(mask);
    env.snoop_en_uncertain = '0;
  endtask

  task automatic power_up_at_start();
    bit reached;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(4);
    #1.37 presetn = 1'b1;
    wait_cycles(23);
    #0.41 rst_n = 1'b1;
    wait_ready(1'b1, 4000, reached);
    if (!reached) begin
      $display("BENCH FAIL ring never came up");
      $fatal(1, "no agt_ready");
    end
    x_check = 1;
  endtask

  // Pulse on rst_n alone
  task automatic core_reset(input int low_cycles);
    bit reached;
    env.expect_clean_drain = 0;
    #0.29 rst_n = 1'b0;
    wait_cycles(low_cycles);
    #0.53 rst_n = 1'b1;
    wait_ready(1'b1, 6000, reached);
    wait_cycles(2);
    env.expect_clean_drain = 1;
  endtask

  task automatic finish_run();
    env.all_traffic(0);
    wait_quiet(RESPONSE_BOUND);
    wait_cycles(2 * OUTCOME_BOUND);
    env.final_checks();
    check_counters();
    $display("SUMMARY test %s: %0d combined responses (%0d granted, %0d retried), %0d snoops, %0d claims checked, %0d unchecked, claims none/crossing/win %0d/%0d/%0d",
             test_name, env.cresps_total, env.granted_total, env.retried_total, env.snoops_total,
             env.claims_checked, env.claims_unchecked, env.claim_kinds[0], env.claim_kinds[1], env.claim_kinds[2]);
    $display("SUMMARY %0d cycles, %0d requests cancelled at the last rise of agt_ready", watchdog_cycles, env.cancelled_at_rise);
    $display("SUMMARY two owner answers in %0d combined responses, %0d of them with a win claim", env.owner_pairs,
             env.owner_pairs_won);
    $display("SUMMARY retries by first cause: no snoop credit %0d, time-out %0d, retry answer %0d, win %0d, lower crossing %0d, error %0d",
             env.retry_causes[0], env.retry_causes[1], env.retry_causes[2], env.retry_causes[3], env.retry_causes[4], env.retry_causes[5]);
    if (env.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", env.errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    env = new(seed);
    power_up_at_start();
    $display("test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
    take_baseline();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "conflict": test_conflict();
      "credits": test_credits();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "power": test_power();
      "regs": test_regs();
      "mixed": test_mixed();
      default: env.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // SUSTAINED WORKLOAD
  // snoops_per_kcycle is the number of snoops delivered to agents in the window, on both
  // rails and all stops, divided by 7 and scaled to 1000 cycles. cresps_per_kcycle is the
  // number of requests whose combined response was delivered in the window, summed over both
  // rails and all stops, per 1000 cycles. Full rate on both rails gives 2000 for each.
  task automatic test_workload();
    int stagger[2][8] = '{'{16, 0, 2, 4, 1, 3, 5, 6}, '{3, 16, 6, 0, 5, 1, 4, 2}};
    int start = env.now + 20;
    int window = 10000;
    real snoops;
    real cresps;
    env.hot_permille = 60;
    env.answer_delays(1, WINDOW);
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 2; r++)
        env.set_traffic(s, r, 1, start + stagger[r][s]);
    wait_cycles(1500);
    env.window_start = env.now + 1;
    wait_cycles(window);
    env.window_end = env.now + 1;
    snoops = real'(env.window_snoops) / 7.0 * 1000.0 / real'(window);
    cresps = real'(env.window_cresps) * 1000.0 / real'(window);
    $display("window of %0d cycles: %0d snoops, %0d combined responses", window, env.window_snoops, env.window_cresps);
    $display("FIGURE snoops_per_kcycle %0d", int'(snoops));
    $display("FIGURE cresps_per_kcycle %0d", int'(cresps));
    if (snoops < 2000.0 || cresps < 2000.0)
      env.error($sformatf("throughput of %0.1f snoops and %0.1f combined responses per 1000 cycles, at least 2000 required",
                          snoops, cresps));
  endtask

  // UNCONTENDED LATENCY
  // Agents answer in the last cycle of the window. Each stop and rail sends one request into
  // an idle ring, which must be inserted the cycle after it is taken and answered in cycle 28.
  task automatic test_latency();
    int worst = 0;
    env.answer_delays(WINDOW, WINDOW);
    for (int r = 0; r < 2; r++)
      for (int s = 0; s < 8; s++) begin
        int id = 100 + 8 * r + s;
        int cycle = env.now + 5;
        ring_request q;
        env.schedule(id, s, r, cycle, -1, CMD_PRIVATE, cycle + 1);
        wait_answered(id, 200);
        q = env.directed_request(id);
        if (q == null || !q.done)
          continue;
        if (!q.granted)
          env.error($sformatf("%s not granted in an idle ring", q.name()));
        if (q.cresp_cycle - q.issue_cycle != 28)
          env.error($sformatf("%s answered after %0d cycles, expected 28", q.name(), q.cresp_cycle - q.issue_cycle));
        if (q.cresp_cycle - q.issue_cycle > worst)
          worst = q.cresp_cycle - q.issue_cycle;
        if (r == 0 && s == 0)
          for (int k = 1; k < 8; k++)
            $display("stop %0d snoop of stop 0 at the output in cycle %0d", k, q.deliv_cycle[k] - q.issue_cycle);
        wait_cycles(20);
      end
    $display("FIGURE uncontended_latency_cycles %0d", worst);

    home_slot_phase();
    sweep_response_bits(0);
  endtask

  // Insertion seen from the snoops
  function automatic int inserted_cycle(ring_request q);
    int cycle = -1;
    if (q == null || !q.done)
      return -1;
    for (int k = 7; k > 0; k--)
      if (q.deliv_cycle[(q.stop + k) % 8] >= 0)
        cycle = q.deliv_cycle[(q.stop + k) % 8] - k - 1;    // snoop out at stop O + k in cycle k + 1
    return cycle;
  endfunction

  // HOME SLOTS
  // Each stop in turn takes two requests on both rails in consecutive cycles. The first is
  // inserted at once into a borrowed slot, and the second, with one request outstanding, only
  // into the stop's home slot. Home slots pass their stops in the same cycles around the ring
  // and on both rails, so every second request must go in at one phase of the 8-cycle lap.
  task automatic home_slot_phase();
    int phase = -1;
    for (int s = 0; s < 8; s++) begin
      int take = env.now + 5;
      for (int r = 0; r < 2; r++) begin
        env.schedule(140 + 4 * s + 2 * r, s, r, take, -1, CMD_PRIVATE);
        env.schedule(141 + 4 * s + 2 * r, s, r, take + 1, -1, CMD_PRIVATE);
      end
      wait_cycles(50);
      for (int r = 0; r < 2; r++) begin
        int first = inserted_cycle(env.directed_first_attempt(140 + 4 * s + 2 * r));
        int second = inserted_cycle(env.directed_first_attempt(141 + 4 * s + 2 * r));
        if (first < 0 || second < 0) begin
          env.error($sformatf("home slot case of stop %0d rail %0d not answered", s, r));
          continue;
        end
        if (first != take + 1)
          env.error($sformatf("stop %0d rail %0d inserted into an idle ring in cycle %0d, expected %0d", s, r,
                              first, take + 1));
        if (second < take + 2 || second >= take + 2 + LAP)
          env.error($sformatf("stop %0d rail %0d waited %0d cycles for its home slot", s, r, second - take - 2));
        if (phase < 0)
          phase = second % LAP;
        else if (second % LAP != phase)
          env.error($sformatf("stop %0d rail %0d inserted at phase %0d of the lap, home slots pass at phase %0d",
                              s, r, second % LAP, phase));
      end
      wait_quiet(200);
    end
  endtask

  // SINGLE-BIT SWEEP OF THE PARTIAL RESPONSE CODE
  // Every bit outside the tag and originator, flipped by the last snooper with the originator
  // taken in turn. The next stop corrects and counts it, and makes new check bits, so no other
  // stop counts it and the response still arrives in cycle 28.
  task automatic sweep_response_bits(input int rail);
    int expected[8] = '{default: 0};
    int ce[8];
    int timeouts[8];
    int id = 1200;
    logic [31:0] mchk;
    ce_free = 0;
    for (int b = PRESP_ORIG_LSB + 3; b < 40; b++) begin
      int origin = b % 8;
      inject((origin + 7) % 8, rail, 1, b, -1, 0);
      env.schedule(id, origin, rail, env.now + 5, -1, CMD_PRIVATE, env.now + 6);
      expected[(origin + 6) % 8]++;
      id++;
    end
    wait_quiet(300);
    for (int i = 1200; i < id; i++) begin
      ring_request q = env.directed_first_attempt(i);
      if (q == null || !q.done || !q.granted)
        env.error($sformatf("request %0d of the partial response sweep not granted", i));
      else if (q.cresp_cycle - q.issue_cycle != 28)
        env.error($sformatf("%s of the partial response sweep answered after %0d cycles, expected 28",
                            q.name(), q.cresp_cycle - q.issue_cycle));
    end
    wait_pclk(14);
    read_counters(ce, timeouts);
    for (int s = 0; s < 8; s++)
      if (ce[s] - ce_base[s] != expected[s])
        env.error($sformatf("partial response sweep: CE_COUNT%0d moved by %0d, expected %0d", s, ce[s] - ce_base[s],
                            expected[s]));
    ce_base = ce;
    apb_read(REG_MCHK_STATUS, mchk);
    if (mchk !== 32'h0)
      env.error($sformatf("partial response sweep: MCHK_STATUS reads %03h", mchk));
    ce_free = 1;
  endtask

  // CONFLICTS ON ONE LINE
  // Pair of requests A (stop a) and B (stop b < a) to one line, B taken offset cycles after A,
  // where the distance d from a to b sets the window edges d - 8, d - 7, d - 1 and d. At d - 8
  // and d the later request finds the slot taken and is inserted a cycle late.
  task automatic conflict_pair(input int id, input int rail, input int line, input int stop_a, input int stop_b,
                               input int edge_index);
    int d = ring_distance(stop_a, stop_b);
    int offsets[4] = '{d - 8, d - 7, d - 1, d};
    int claim_at_b[4] = '{CLAIM_WIN, CLAIM_CROSSING, CLAIM_CROSSING, CLAIM_NONE};
    int claim_at_a[4] = '{CLAIM_NONE, CLAIM_CROSSING, CLAIM_CROSSING, CLAIM_WIN};
    int offset = offsets[edge_index];
    int take_a = env.now + 12;
    int take_b = take_a + offset;
    int ins_a = edge_index == 0 ? take_a + 2 : take_a + 1;
    int ins_b = edge_index == 3 ? take_b + 2 : take_b + 1;
    ring_request a;
    ring_request b;
    env.schedule(id, stop_a, rail, take_a, line, CMD_READ_OWN, ins_a);
    env.schedule(id + 1, stop_b, rail, take_b, line, CMD_READ_OWN, ins_b);
    wait_cycles(offset > 0 ? offset + 60 : 60);
    a = env.directed_first_attempt(id);
    b = env.directed_first_attempt(id + 1);
    if (a == null || b == null || !a.done || !b.done) begin
      env.error($sformatf("conflict pair %0d not answered", id));
      return;
    end
    $display("pair stops %0d/%0d offset %0d: claims %s/%s, granted %0d/%0d", stop_a, stop_b, offset,
             claim_name(b.qclaim[stop_a]), claim_name(a.qclaim[stop_b]), a.granted, b.granted);
    if (a.qclaim[stop_b] != claim_at_b[edge_index] || b.qclaim[stop_a] != claim_at_a[edge_index])
      env.error($sformatf("pair %0d offset %0d: claim at stop %0d %s (expected %s), at stop %0d %s (expected %s)",
                          id, offset, stop_b, claim_name(a.qclaim[stop_b]), claim_name(claim_at_b[edge_index]),
                          stop_a, claim_name(b.qclaim[stop_a]), claim_name(claim_at_a[edge_index])));
    if (a.granted == b.granted)
      env.error($sformatf("pair %0d offset %0d: exactly one of two crossing requests must win", id, offset));
    if (a.granted != (edge_index == 3))
      env.error($sformatf("pair %0d offset %0d: stop %0d granted %0d", id, offset, stop_a, a.granted));
    wait_granted(id, 600);
    wait_granted(id + 1, 600);
    wait_quiet(600);
  endtask

  task automatic test_conflict();
    ring_request a;
    ring_request b;
    ring_request c;
    int take;
    int version;
    env.answer_delays(3, 3);

    // WINDOW EDGES
    for (int e = 0; e < 4; e++)
      conflict_pair(10 + 2 * e, 0, e, 3, 1, e);
    for (int e = 0; e < 4; e++)
      conflict_pair(20 + 2 * e, 1, e, 5, 2, e);

    // SHARER UPGRADE STILL QUEUED
    // Stop 5 holds line 4 shared, and its upgrade is taken the cycle before a read for
    // ownership from stop 2 passes. The upgrade is inserted a cycle late, its claim is none,
    // stop 2 wins and stop 5 must drop its copy on the outcome.
    env.schedule(30, 5, 0, env.now + 5, 4, CMD_READ_SHARED);
    wait_granted(30, 200);
    wait_quiet(200);
    take = env.now + 10;
    env.schedule(31, 2, 0, take, 4, CMD_READ_OWN, take + 1);
    env.schedule(32, 5, 0, take + 3, 4, CMD_READ_OWN, take + 5);
    wait_cycles(60);
    a = env.directed_first_attempt(31);
    b = env.directed_first_attempt(32);
    if (a == null || b == null || !a.done || !b.done)
      env.error("upgrade case not answered");
    else begin
      if (a.qclaim[5] != CLAIM_NONE || !a.granted || b.granted)
        env.error($sformatf("queued upgrade: claim %s, granted %0d/%0d", claim_name(a.qclaim[5]), a.granted, b.granted));
      if (env.line_state[5][0][4] != LINE_INVALID)
        env.error("stop 5 kept line 4 after a granted read for ownership");
    end
    wait_granted(32, 600);
    wait_quiet(600);

    // SHARER UPGRADE WITH ITS LAP COMPLETE
    env.schedule(33, 5, 0, env.now + 5, 5, CMD_READ_SHARED);
    wait_granted(33, 200);
    wait_quiet(200);
    take = env.now + 10;
    env.schedule(34, 5, 0, take, 5, CMD_READ_OWN, take + 1);
    env.schedule(35, 2, 0, take + 8, 5, CMD_READ_OWN, take + 9);
    wait_cycles(60);
    a = env.directed_first_attempt(35);
    b = env.directed_first_attempt(34);
    if (a == null || b == null || !a.done || !b.done)
      env.error("completed upgrade case not answered");
    else begin
      if (a.qclaim[5] != CLAIM_WIN || a.granted || !b.granted)
        env.error($sformatf("completed upgrade: claim %s, granted %0d/%0d", claim_name(a.qclaim[5]), a.granted, b.granted));
      if (env.line_state[5][0][5] != LINE_MODIFIED)
        env.error("stop 5 lost line 5 although its own upgrade won");
    end
    wait_granted(35, 600);
    wait_quiet(600);

    // DIRTY OWNER AND TWO CROSSING REQUESTERS
    // Stop 6 owns line 6. Stops 3 and 1 cross, and stop 4 answers retry to stop 1, so both
    // lose. The owner must keep its data through both retried outcomes.
    env.schedule(40, 6, 0, env.now + 5, 6, CMD_READ_OWN);
    wait_granted(40, 200);
    wait_quiet(200);
    version = env.line_version[6][0][6];
    take = env.now + 10;
    env.override_answer(42, 4, 0, CODE_RETRY, 0, 0);
    env.schedule(41, 3, 0, take, 6, CMD_READ_OWN, take + 1);
    env.schedule(42, 1, 0, take - 1, 6, CMD_READ_OWN, take);
    wait_cycles(80);
    a = env.directed_first_attempt(41);
    b = env.directed_first_attempt(42);
    if (a == null || b == null || !a.done || !b.done)
      env.error("dirty owner case not answered");
    else begin
      if (a.granted || b.granted)
        env.error($sformatf("dirty owner case: granted %0d/%0d, both must be retried", a.granted, b.granted));
      if (!a.cresp[10] || a.cresp[13:11] != 3'd6 || !b.cresp[10] || b.cresp[13:11] != 3'd6)
        env.error("dirty owner case: stop 6 not reported as owner");
      if (a.ocm_cycle[6] < 0 || b.ocm_cycle[6] < 0)
        env.error("dirty owner case: outcomes missing at stop 6");
      else if (env.line_state[6][0][6] != LINE_MODIFIED || env.line_version[6][0][6] != version)
        env.error("dirty owner case: stop 6 lost its data on a retried outcome");
    end
    wait_granted(41, 1000);
    wait_granted(42, 1000);
    wait_quiet(600);

    // CLAIM ANSWERED AFTER THE CLAIMED RESPONSE LEFT
    // Stop 2's own request is answered in cycle 28, while the snoop from stop 6 reaches
    // stop 2 in cycle 25 and is answered in cycle 30. The claim must still count as a win.
    env.answer_delays(WINDOW, WINDOW);
    take = env.now + 10;
    env.schedule(50, 2, 1, take, 7, CMD_READ_OWN, take + 1);
    env.schedule(51, 6, 1, take + 20, 7, CMD_READ_OWN, take + 21);
    wait_cycles(80);
    a = env.directed_first_attempt(51);
    b = env.directed_first_attempt(50);
    if (a == null || b == null || !a.done || !b.done)
      env.error("late claim case not answered");
    else begin
      if (!(a.answer_cycle[2] > b.cresp_cycle && a.answer_claim[2]))
        env.error($sformatf("late claim case not reached: answer in cycle %0d, own response in cycle %0d",
                            a.answer_cycle[2], b.cresp_cycle));
      if (a.qclaim[2] != CLAIM_WIN || a.granted || !b.granted)
        env.error($sformatf("late claim case: claim %s, granted %0d/%0d", claim_name(a.qclaim[2]), a.granted, b.granted));
    end
    wait_granted(51, 1000);
    wait_quiet(600);
    env.answer_delays(3, 3);

    // THREE REQUESTERS THAT ALL LOSE
    // Stops 6, 3 and 1 take requests in cycles T - 5, T - 2 and T. Stop 6 meets a crossing
    // from stop 3, stop 3 one from stop 1, and stop 1 a win from stop 6. The reissue wait of
    // 16 * attempt + 4 * stop cycles then spreads them.
    take = env.now + 15;
    env.schedule(60, 1, 0, take, 8, CMD_READ_OWN, take + 1);
    env.schedule(61, 3, 0, take - 2, 8, CMD_READ_OWN, take - 1);
    env.schedule(62, 6, 0, take - 5, 8, CMD_READ_OWN, take - 4);
    wait_cycles(70);
    a = env.directed_first_attempt(60);
    b = env.directed_first_attempt(61);
    c = env.directed_first_attempt(62);
    if (a == null || b == null || c == null || !a.done || !b.done || !c.done)
      env.error("three requester case not answered");
    else if (a.granted || b.granted || c.granted)
      env.error($sformatf("three requester case: granted %0d/%0d/%0d, all must lose", a.granted, b.granted, c.granted));
    wait_granted(60, 2000);
    wait_granted(61, 2000);
    wait_granted(62, 2000);
    wait_quiet(600);
    $display("line 8 granted %0d times", env.grants_on_line[0][8]);

    // GRANTED REQUEST CLAIMS UNTIL ITS OUTCOME IS BACK
    // Stop 0 holds line 9 shared. Stop 1's read for ownership G is granted in cycle T + 28, and
    // stop 4's read R reaches stop 0 before G's outcome does, so stop 0 answers shared. R then
    // reaches stop 1 after G's combined response but before G's outcome is back there: stop 1
    // must claim, the claim is a win and R is retried.
    env.schedule(70, 0, 0, env.now + 5, 9, CMD_READ_SHARED);
    wait_granted(70, 200);
    wait_quiet(200);
    take = env.now + 10;
    env.schedule(71, 1, 0, take, 9, CMD_READ_OWN, take + 1);
    env.schedule(72, 4, 0, take + 25, 9, CMD_READ_SHARED, take + 26);
    wait_cycles(80);
    a = env.directed_first_attempt(71);
    b = env.directed_first_attempt(72);
    if (a == null || b == null || !a.done || !b.done || a.back_cycle < 0)
      env.error("outcome claim case not answered");
    else begin
      if (!(b.deliv_cycle[1] > a.cresp_cycle && b.deliv_cycle[1] < a.back_cycle))
        env.error($sformatf("outcome claim case not reached: snoop at stop 1 in cycle %0d, own response %0d, outcome back %0d",
                            b.deliv_cycle[1], a.cresp_cycle, a.back_cycle));
      if (b.answer_code[0] != CODE_SHARED)
        env.error("outcome claim case: stop 0 did not answer shared");
      if (!a.granted || b.qclaim[1] != CLAIM_WIN || b.granted)
        env.error($sformatf("outcome claim case: claim %s, granted %0d/%0d", claim_name(b.qclaim[1]), a.granted, b.granted));
    end
    wait_granted(72, 1000);
    wait_quiet(600);
    if (env.line_state[1][0][9] != LINE_SHARED || env.line_state[4][0][9] != LINE_SHARED || env.line_state[0][0][9] != LINE_INVALID)
      env.error("outcome claim case: line 9 not shared by stops 1 and 4 alone at the end");

    // RETRIED REQUEST STOPS CLAIMING AT ITS COMBINED RESPONSE
    // Stop 3's request B is retried by stop 5. A snoop from stop 6 reaches stop 3 four cycles
    // after B's combined response, and stop 3 answers it with a claim on B's tag: the claim
    // interval is over, so the claim must come back as none.
    take = env.now + 10;
    env.override_answer(73, 5, 0, CODE_RETRY, 0, 0);
    env.override_answer(74, 3, 0, -1, 0, 0, 73);
    env.schedule(73, 3, 0, take, 10, CMD_READ_OWN, take + 1);
    env.schedule(74, 6, 0, take + 26, -1, CMD_READ_OWN, take + 27);
    wait_cycles(80);
    a = env.directed_first_attempt(73);
    b = env.directed_first_attempt(74);
    if (a == null || b == null || !a.done || !b.done)
      env.error("retried claim case not answered");
    else begin
      if (a.granted || !(b.deliv_cycle[3] > a.cresp_cycle + 1 && b.deliv_cycle[3] <= a.cresp_cycle + 8))
        env.error($sformatf("retried claim case not reached: granted %0d, snoop at stop 3 in cycle %0d, own response %0d",
                            a.granted, b.deliv_cycle[3], a.cresp_cycle));
      if (!b.answer_claim[3] || b.qclaim[3] != CLAIM_NONE || !b.granted)
        env.error($sformatf("retried claim case: claim sent %0d, qualified %s, granted %0d",
                            b.answer_claim[3], claim_name(b.qclaim[3]), b.granted));
    end
    wait_granted(73, 1000);
    wait_quiet(600);

    // OLD AND NEW OWNER BOTH ANSWER OWNER
    // Stop 6 owns line 11. Stop 2's read for ownership G is granted, and stop 4's read R
    // reaches stop 6 before G's outcome, so stop 6 answers owner. R reaches stop 2 before G's
    // outcome is back, and stop 2 answers owner with its claim in the last window cycle. The
    // win claim drops stop 2's owner bit: R is retried with stop 6 as owner and no error.
    env.schedule(75, 6, 0, env.now + 5, 11, CMD_READ_OWN);
    wait_granted(75, 200);
    wait_quiet(200);
    env.override_answer(77, 2, WINDOW, CODE_OWNER, 0, 0);
    take = env.now + 10;
    env.schedule(76, 2, 0, take, 11, CMD_READ_OWN, take + 1);
    env.schedule(77, 4, 0, take + 26, 11, CMD_READ_SHARED, take + 27);
    wait_cycles(80);
    a = env.directed_first_attempt(76);
    b = env.directed_first_attempt(77);
    if (a == null || b == null || !a.done || !b.done)
      env.error("two owner case not answered");
    else begin
      if (!a.granted || b.answer_code[6] != CODE_OWNER || !b.answer_claim[2])
        env.error($sformatf("two owner case not reached: granted %0d, stop 6 answered %0d, stop 2 claim %0d",
                            a.granted, b.answer_code[6], b.answer_claim[2]));
      if (b.qclaim[2] != CLAIM_WIN || b.granted || b.cresp[14] || !b.cresp[10] || b.cresp[13:11] != 3'd6)
        env.error($sformatf("two owner case: claim %s, response %04h, expected retried with owner 6 and no error",
                            claim_name(b.qclaim[2]), b.cresp));
    end
    wait_granted(77, 1000);
    wait_quiet(600);

    // CLAIM ON A CLOSED REQUEST AT THE LAST SNOOPER
    // As in the retried claim case, but on rail 1 and at stop 0, the last snooper of stop 1's
    // requests, with the answer in the last window cycle, so that the launch judges the claim
    // from the answer inputs rather than the table.
    take = env.now + 10;
    env.override_answer(78, 5, 0, CODE_RETRY, 0, 0);
    env.override_answer(79, 0, WINDOW, -1, 0, 0, 78);
    env.schedule(78, 0, 1, take, 12, CMD_READ_OWN, take + 1);
    env.schedule(79, 1, 1, take + 24, -1, CMD_READ_OWN, take + 25);
    wait_cycles(80);
    a = env.directed_first_attempt(78);
    b = env.directed_first_attempt(79);
    if (a == null || b == null || !a.done || !b.done)
      env.error("last snooper claim case not answered");
    else begin
      if (a.granted || !(b.deliv_cycle[0] > a.cresp_cycle + 1 && b.deliv_cycle[0] <= a.cresp_cycle + 8) ||
          b.answer_cycle[0] - b.deliv_cycle[0] != WINDOW)
        env.error($sformatf("last snooper claim case not reached: granted %0d, snoop at stop 0 in cycle %0d, own response %0d, answer %0d",
                            a.granted, b.deliv_cycle[0], a.cresp_cycle, b.answer_cycle[0]));
      if (!b.answer_claim[0] || b.qclaim[0] != CLAIM_NONE || !b.granted)
        env.error($sformatf("last snooper claim case: claim sent %0d, qualified %s, granted %0d",
                            b.answer_claim[0], claim_name(b.qclaim[0]), b.granted));
    end
    wait_granted(78, 1000);
    wait_quiet(600);

    // CLAIM ON A CLOSED REQUEST JUST BEFORE A LATER ONE CLOSES
    // Stop 0 takes requests X, Y and Z on rail 1 into its first three records. X is granted,
    // and stop 5 retries Y and Z. A snoop from stop 2 reaches stop 0 after X's outcome is back
    // and two cycles before Z's combined response, and stop 0 answers it in the last window
    // cycle with a claim on X's tag. X's interval has closed, so the claim must read none,
    // although Z's record closes before the claim is judged.
    wait_cycles(20);
    take = env.now + 5;
    for (int i = 0; i < 3; i++) begin
      if (i > 0)
        env.override_answer(120 + i, 5, 0, CODE_RETRY, 0, 0);
      env.schedule(120 + i, 0, 1, take + i, -1, CMD_READ_OWN);
    end
    env.override_answer(123, 0, WINDOW, -1, 0, 0, 120);
    c = null;
    for (int i = 0; i < 200 && (c == null || c.ins_cycle < 0); i++) begin
      @(posedge clk);
      c = env.directed_first_attempt(122);
    end
    if (c == null || c.ins_cycle < 0)
      env.error("closed claim case: Z not inserted");
    else begin
      env.schedule(123, 2, 1, c.ins_cycle + 18, -1, CMD_READ_OWN, c.ins_cycle + 19);
      wait_answered(123, 200);
      a = env.directed_first_attempt(120);
      b = env.directed_first_attempt(123);
      if (a == null || b == null || !a.done || !b.done || !c.done)
        env.error("closed claim case not answered");
      else begin
        if (!a.granted || c.granted || a.back_cycle < 0 || !(b.deliv_cycle[0] > a.back_cycle + 1 && b.deliv_cycle[0] <= c.cresp_cycle))
          env.error($sformatf("closed claim case not reached: X %0d, snoop at stop 0 in cycle %0d, X back %0d, Z response %0d",
                              a.granted, b.deliv_cycle[0], a.back_cycle, c.cresp_cycle));
        if (!b.answer_claim[0] || b.qclaim[0] != CLAIM_NONE || !b.granted)
          env.error($sformatf("closed claim case: claim sent %0d, qualified %s, granted %0d",
                              b.answer_claim[0], claim_name(b.qclaim[0]), b.granted));
      end
    end
    for (int i = 1; i < 3; i++)
      wait_granted(120 + i, 1000);
    wait_quiet(600);

    // EVERY LAST SNOOPER ANSWERS OWNER
    // For each stop and rail, the request's last snooper first takes line 14 for ownership, and
    // then answers owner to the originator's read. Its answer reaches the launch through the
    // table, and the combined response must name it as owner.
    for (int r = 0; r < NUM_RAILS; r++)
      for (int o = 0; o < NUM_STOPS; o++) begin
        int last = (o + NUM_STOPS - 1) % NUM_STOPS;
        int id = 80 + 2 * (8 * r + o);
        env.schedule(id, last, r, env.now + 5, 14, CMD_READ_OWN);
        wait_granted(id, 400);
        wait_quiet(400);
        env.schedule(id + 1, o, r, env.now + 5, 14, CMD_READ_SHARED);
        wait_answered(id + 1, 400);
        a = env.directed_first_attempt(id + 1);
        if (a == null || !a.done || !a.granted || !a.cresp[10] || int'(a.cresp[13:11]) != last)
          env.error($sformatf("last snooper %0d on rail %0d: read from stop %0d not granted with it as owner", last, r, o));
        wait_quiet(400);
      end
  endtask

  // CREDITS, TIME-OUTS AND A DISABLED STOP
  task automatic test_credits();
    ring_request q;
    int take;
    int delivered;
    env.answer_delays(2, 2);

    // Snoop credits withheld at stop 4
    env.hold_snoop_credit[4][0] = 1;
    take = env.now + 5;
    for (int i = 0; i < 7; i++)
      env.schedule(100 + i, 0, 0, take + 5 * i, -1, CMD_PRIVATE);
    wait_cycles(150);
    delivered = 0;
    for (int i = 0; i < 7; i++) begin
      q = env.directed_first_attempt(100 + i);
      if (q == null || !q.done)
        env.error($sformatf("credit request %0d not answered", i));
      else begin
        if (q.deliv_cycle[4] >= 0)
          delivered++;
        if (q.granted != (i < CREDITS))
          env.error($sformatf("credit request %0d granted %0d", i, q.granted));
      end
    end
    if (delivered != CREDITS)
      env.error($sformatf("stop 4 delivered %0d snoops with %0d credits", delivered, CREDITS));
    env.hold_snoop_credit[4][0] = 0;
    wait_quiet(1000);

    // Late, missing and repeated answers
    env.schedule(110, 1, 0, env.now + 5, -1, CMD_PRIVATE);
    env.override_answer(110, 2, WINDOW + 1, -1, 0, 0);
    wait_answered(110, 100);
    wait_cycles(20);
    env.schedule(111, 1, 0, env.now + 5, -1, CMD_PRIVATE);
    env.override_answer(111, 3, -1, -1, 0, 0);
    wait_answered(111, 100);
    wait_cycles(20);
    env.schedule(112, 1, 1, env.now + 5, -1, CMD_PRIVATE);
    env.override_answer(112, 5, 1, CODE_SHARED, 0, 1);
    wait_answered(112, 100);
    q = env.directed_first_attempt(110);
    if (q != null && (q.granted || !q.cresp[15]))
      env.error("late answer not taken as a timeout");
    q = env.directed_first_attempt(111);
    if (q != null && (q.granted || !q.cresp[15]))
      env.error("missing answer not taken as a timeout");
    q = env.directed_first_attempt(112);
    if (q != null && (!q.granted || !q.cresp[9]))
      env.error("repeated answer changed the response");
    wait_quiet(1000);

    // Stop 6 disabled
    change_snoop_enable(8'hBF);
    for (int s = 0; s < 8; s++)
      env.schedule(120 + s, s, 1, env.now + 5 + 4 * s, -1, CMD_PRIVATE);
    wait_cycles(100);
    for (int s = 0; s < 8; s++) begin
      q = env.directed_first_attempt(120 + s);
      if (q == null || !q.done || !q.granted)
        env.error($sformatf("request from stop %0d with stop 6 disabled not granted", s));
    end
    wait_quiet(600);
    change_snoop_enable(8'hFF);

    // Response credits withheld at stop 1
    env.answer_delays(WINDOW, WINDOW);
    delivered = env.cresp_delivered[1][1];
    env.hold_cresp_credit[1][1] = 1;
    env.hot_permille = 0;
    env.set_traffic(1, 1, 1, env.now + 2);
    wait_cycles(100);
    for (int s = 2; s < 8; s++) begin
      env.schedule(130 + s, s, 1, env.now + 5, -1, CMD_PRIVATE);
      wait_answered(130 + s, 100);
      q = env.directed_request(130 + s);
      if (q != null && q.done && q.cresp_cycle - q.issue_cycle > 30)
        env.error($sformatf("stop %0d answered after %0d cycles while stop 1 held its responses", s, q.cresp_cycle - q.issue_cycle));
    end
    if (env.cresp_delivered[1][1] - delivered != CREDITS)
      env.error($sformatf("stop 1 delivered %0d combined responses with %0d credits", env.cresp_delivered[1][1] - delivered, CREDITS));
    env.set_traffic(1, 1, 0, 0);
    env.hold_cresp_credit[1][1] = 0;
    wait_quiet(1000);

    // Missing and late answers at the last snooper
    // Stop 0 is the last snooper of stop 1 and stop 5 that of stop 6. The ring is otherwise
    // idle, so the late answer cannot meet a newer snoop under its handle.
    env.answer_delays(2, 2);
    for (int r = 0; r < 2; r++) begin
      env.schedule(150 + 2 * r, 1, r, env.now + 5, -1, CMD_PRIVATE);
      env.override_answer(150 + 2 * r, 0, -1, -1, 0, 0);
      wait_answered(150 + 2 * r, 100);
      wait_cycles(20);
      env.schedule(151 + 2 * r, 6, r, env.now + 5, -1, CMD_PRIVATE);
      env.override_answer(151 + 2 * r, 5, WINDOW + 1, -1, 0, 0);
      wait_answered(151 + 2 * r, 100);
      wait_cycles(20);
    end
    for (int i = 150; i < 154; i++) begin
      q = env.directed_first_attempt(i);
      if (q != null && (q.granted || !q.cresp[15] || q.cresp[10]))
        env.error($sformatf("%s: no answer from the last snooper in the window, but granted %0d timeout %0d owner %0d",
                            q.name(), q.granted, q.cresp[15], q.cresp[10]));
    end
    wait_quiet(1000);
    answers_at_every_handle();
  endtask

  // ANSWERS AT EVERY HANDLE
  // On both rails stop 2 answers one cycle after the window and stop 5 sets the error bit, for
  // more snoops than the table has entries, so that these answers reach every handle that the
  // stops give out. Only stops 0, 1, 4 and 7 send, so neither stop is ever the last snooper.
  // Each of these requests is retried until the two agents answer normally again.
  task automatic answers_at_every_handle();
    int senders[4] = '{0, 1, 4, 7};
    bit finished = 0;
    env.hot_permille = 0;
    env.answer_delays(1, WINDOW);
    for (int r = 0; r < 2; r++) begin
      env.late_answers[2][r] = IFT_DEPTH + 8;
      env.error_answers[5][r] = IFT_DEPTH + 8;
      foreach (senders[i])
        env.set_traffic(senders[i], r, 1, env.now + 2);
    end
    for (int i = 0; i < 1000 && !finished; i++) begin
      wait_cycles(1);
      finished = 1;
      for (int r = 0; r < 2; r++)
        if (env.late_answers[2][r] != 0 || env.error_answers[5][r] != 0)
          finished = 0;
    end
    if (!finished)
      env.error("stops 2 and 5 did not see enough snoops for every handle");
    env.all_traffic(0);
    wait_quiet(2000);
  endtask

  // ERROR INJECTION
  task automatic inject(input int stop, input int rail, input bit presp, input int bit_a, input int bit_b,
                        input bit control);
    logic [31:0] value = '0;
    value[2:0] = 3'(stop);
    value[3] = rail[0];
    value[4] = presp;
    value[11:5] = 7'(bit_a < 0 ? 0 : bit_a);
    value[12] = bit_a >= 0;
    value[19:13] = 7'(bit_b < 0 ? 0 : bit_b);
    value[20] = bit_b >= 0;
    value[21] = control;
    apb_write(REG_ERR_INJ, value);
    apb_write(REG_ERR_INJ_GO, 32'h1);
    wait_pclk(14);
  endtask

  task automatic expect_ce(input string name, input int stop, input bit downstream_optional);
    int ce[8];
    int timeouts[8];
    wait_pclk(14);
    read_counters(ce, timeouts);
    for (int s = 0; s < 8; s++) begin
      int delta = ce[s] - ce_base[s];
      if (s == stop) begin
        if (delta != 1)
          env.error($sformatf("%s: CE_COUNT%0d moved by %0d, expected 1", name, s, delta));
      end
      else if (delta != 0 && !(downstream_optional && delta == 1))
        env.error($sformatf("%s: CE_COUNT%0d moved by %0d", name, s, delta));
      else if (delta != 0)
        env.note($sformatf("%s: corrected again at stop %0d", name, s));
    end
    ce_base = ce;
  endtask

  // A machine check must set the bit of the stop that received the message. Other stops that
  // see the same raw message may set theirs too.
  task automatic expect_machine_check(input string name, input int stop, input bit test_irq);
    logic [31:0] mchk;
    wait_pclk(14);
    apb_read(REG_MCHK_STATUS, mchk);
    if (!mchk[stop] || mchk[8] || mchk[31:9] != 0)
      env.error($sformatf("%s: MCHK_STATUS %03h, expected bit %0d", name, mchk, stop));
    if (test_irq) begin
      if (apb_irq !== 1'b0)
        env.error($sformatf("%s: apb_irq high with IRQ_ENABLE clear", name));
      apb_write(REG_IRQ_ENABLE, 32'h1FF);
      wait_pclk(14);
      if (apb_irq !== 1'b1)
        env.error($sformatf("%s: apb_irq low with MCHK_STATUS %03h enabled", name, mchk));
      apb_write(REG_MCHK_STATUS, 32'h0);
      wait_pclk(14);
      apb_expect(REG_MCHK_STATUS, mchk, "MCHK_STATUS after writing 0");
    end
    apb_write(REG_MCHK_STATUS, mchk);
    wait_pclk(14);
    apb_expect(REG_MCHK_STATUS, 32'h0, "MCHK_STATUS after clearing");
    if (apb_irq !== 1'b0)
      env.error($sformatf("%s: apb_irq still high after clearing", name));
  endtask

  // A message whose originator, tag or control bits were hit can leave the ring in a state
  // that only a reset ends, so every machine check is followed by a core reset.
  task automatic fatal_case(input string name, input int id, input int from_stop, input int rail,
                            input bit presp, input int bit_a, input int bit_b, input bit control,
                            input int check_stop, input bit poisoned, input bit test_irq);
    ring_request q;
    logic [103:0] flips = '0;
    env.lenient = 1;
    inject(presp ? (from_stop + 7) % 8 : from_stop, rail, presp, bit_a, bit_b, control);
    if (bit_a >= 0 && bit_a < 104)
      flips[bit_a] = 1'b1;
    if (bit_b >= 0 && bit_b < 104)
      flips[bit_b] = 1'b1;
    env.mark_directed(id, !poisoned, poisoned, flips);
    env.schedule(id, from_stop, rail, env.now + 5, -1, CMD_PRIVATE);
    wait_cycles(128);
    q = env.directed_request(id);
    if (poisoned && (q == null || !q.done))
      env.error($sformatf("%s: no combined response", name));
    expect_machine_check(name, check_stop, test_irq);
    core_reset(10);
    env.lenient = 0;
    take_baseline();
  endtask

  task automatic test_errors();
    ring_request q;
    env.answer_delays(2, 2);
    ce_free = 0;

    // Corrected errors
    inject(2, 0, 0, 40, -1, 0);
    env.schedule(200, 2, 0, env.now + 5, -1, CMD_PRIVATE);
    wait_granted(200, 200);
    expect_ce("request address bit", 3, 1);
    inject(4, 1, 0, 108, -1, 0);
    env.schedule(201, 4, 1, env.now + 5, -1, CMD_PRIVATE);
    wait_granted(201, 200);
    expect_ce("request check bit", 5, 1);
    inject(5, 1, 1, 20, -1, 0);
    env.schedule(202, 6, 1, env.now + 5, -1, CMD_PRIVATE);
    wait_granted(202, 200);
    expect_ce("partial response bit", 4, 0);
    inject(0, 0, 1, 36, -1, 0);
    env.schedule(203, 1, 0, env.now + 5, -1, CMD_PRIVATE);
    wait_granted(203, 200);
    expect_ce("partial response check bit", 7, 0);
    wait_quiet(300);

    // Agent error bit
    env.schedule(210, 0, 0, env.now + 5, -1, CMD_PRIVATE);
    env.override_answer(210, 3, 0, -1, 1, 0);
    wait_answered(210, 100);
    q = env.directed_first_attempt(210);
    if (q != null && (q.granted || !q.cresp[14]))
      env.error("agent error not merged into the combined response");
    wait_quiet(300);
    check_counters();

    // Machine checks
    ce_free = 0;
    fatal_case("double request error", 220, 2, 0, 0, 40, 50, 0, 3, 1, 1);
    fatal_case("double partial response error", 221, 6, 1, 1, 20, 25, 0, 4, 0, 0);
    fatal_case("request originator bit", 222, 2, 0, 0, REQ_ORIG_LSB, -1, 0, 3, 0, 0);
    fatal_case("request tag bit", 223, 5, 1, 0, REQ_TAG_LSB + 3, -1, 0, 6, 0, 0);
    fatal_case("partial response tag bit", 224, 6, 1, 1, PRESP_TAG_LSB + 3, -1, 0, 4, 0, 0);
    fatal_case("request control parity", 225, 2, 0, 0, -1, -1, 1, 3, 0, 0);
    fatal_case("partial response control parity", 226, 6, 0, 1, -1, -1, 1, 4, 0, 0);
    ce_free = 1;
    timeouts_checked = 1;
    env.schedule(230, 3, 1, env.now + 5, -1, CMD_PRIVATE);
    wait_granted(230, 200);

    sweep_request_bits(1);
  endtask

  // SINGLE-BIT SWEEP OF THE REQUEST CODE
  // Every correctable request bit on one rail, with the originator taken in turn. The first
  // stop after the originator must count each error. The interface does not say whether a
  // stop forwards the corrected request, so the stops further on may count it again.
  task automatic sweep_request_bits(input int rail);
    int first[8] = '{default: 0};
    int later[8] = '{default: 0};
    int ce[8];
    int timeouts[8];
    int id = 1000;
    logic [31:0] mchk;
    ce_free = 0;
    for (int b = 0; b < 112; b++) begin
      int origin = b % 8;
      if (b >= REQ_TAG_LSB && b < REQ_ORIG_LSB + 3)
        continue;
      inject(origin, rail, 0, b, -1, 0);
      env.schedule(id, origin, rail, env.now + 5, -1, CMD_PRIVATE, env.now + 6);
      id++;
      first[(origin + 1) % 8]++;
      for (int k = 2; k < 8; k++)
        later[(origin + k) % 8]++;
    end
    wait_quiet(300);
    for (int i = 1000; i < id; i++) begin
      ring_request q = env.directed_first_attempt(i);
      if (q == null || !q.done || !q.granted)
        env.error($sformatf("request %0d of the bit sweep not granted", i));
    end
    wait_pclk(14);
    read_counters(ce, timeouts);
    for (int s = 0; s < 8; s++) begin
      int delta = ce[s] - ce_base[s];
      if (delta < first[s] || delta > first[s] + later[s])
        env.error($sformatf("bit sweep: CE_COUNT%0d moved by %0d, expected %0d to %0d", s, delta, first[s],
                            first[s] + later[s]));
    end
    ce_base = ce;
    apb_read(REG_MCHK_STATUS, mchk);
    if (mchk !== 32'h0)
      env.error($sformatf("bit sweep: MCHK_STATUS reads %03h", mchk));
    ce_free = 1;
  endtask

  // RESET OF THE CORE DOMAIN ALONE
  task automatic test_reset_core();
    env.hot_permille = 80;
    change_snoop_enable(8'hEF);
    regulator_off_ns = 500.0;
    regulator_on_ns = 200.0;
    env.all_traffic(1);
    wait_cycles(1500);
    timeouts_checked = 0;
    core_reset(12);
    if (env.cancelled_at_rise == 0)
      env.error("a core reset in mid-traffic cancelled no request");
    wait_cycles(4);
    if (env.first_after_rise == 0)
      env.error("no request was issued in the first cycle after agt_ready rose");
    take_baseline();
    timeouts_checked = 1;
    wait_cycles(1500);

    // Home slots after the reset
    env.all_traffic(0);
    wait_quiet(RESPONSE_BOUND);
    env.answer_delays(1, WINDOW);
    home_slot_phase();
  endtask

  // RESET OF THE APB DOMAIN ALONE
  task automatic test_reset_apb();
    env.hot_permille = 80;
    change_snoop_enable(8'hFB);
    apb_write(REG_IRQ_ENABLE, 32'h1FF);
    apb_write(REG_DRAIN_LIMIT, 32'h300);
    env.all_traffic(1);
    wait_cycles(1000);
    ready_dropped = 0;

    // Access during presetn
    @(posedge pclk);
    #2.3 presetn = 1'b0;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = REG_SNOOP_EN;
    apb_pwdata = 32'h0000_0000;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    repeat (4) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0)
        env.error("apb_pready high during presetn");
    end
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_pclk(3);

    // First access after release
    #1.9 presetn = 1'b1;
    apb_expect(REG_SNOOP_EN, 32'hFF, "SNOOP_EN after presetn");
    apb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after presetn");
    apb_expect(REG_DRAIN_LIMIT, 32'h400, "DRAIN_LIMIT after presetn");
    apb_expect(REG_RING_ID, RING_ID_VALUE, "RING_ID after presetn");

    // The shadows keep stop 2 disabled until the next write.
    wait_cycles(500);
    if (ready_dropped)
      env.error("agt_ready fell during presetn");
    change_snoop_enable(8'hFF);
    wait_cycles(800);
  endtask

  // POWER CYCLES
  task automatic power_down(input bit drain_clean, output int fall_cycle);
    bit reached;
    env.expect_clean_drain = drain_clean;
    drain_cycles = -1;
    apb_write(REG_PWR_CTRL, 32'h1);
    wait_ready(1'b0, 400, reached);
    wait_cycles(1);
    fall_cycle = env.ready_fall_cycle;
  endtask

  task automatic wait_supply(input logic level, input int limit);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (pwr_ring_good === level)
        return;
    end
    env.error($sformatf("pwr_ring_good did not reach %b", level));
  endtask

  task automatic wait_request(input logic level, input int limit);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (pwr_ring_req === level)
        return;
    end
    env.error($sformatf("pwr_ring_req did not reach %b", level));
  endtask

  // A drain that ends with the ring idle must end before DRAIN_LIMIT and record no time-out.
  task automatic check_drain(input string name);
    logic [31:0] mchk;
    $display("%s: drain of %0d cycles", name, drain_cycles);
    if (drain_cycles < 0 || drain_cycles >= drain_limit)
      env.error($sformatf("%s: drain took %0d cycles, DRAIN_LIMIT is %0d", name, drain_cycles, drain_limit));
    wait_pclk(14);
    apb_read(REG_MCHK_STATUS, mchk);
    if (mchk !== 32'h0)
      env.error($sformatf("%s: MCHK_STATUS reads %03h after a drain that ended idle", name, mchk));
    if (apb_irq !== 1'b0)
      env.error($sformatf("%s: apb_irq high after a drain that ended idle", name));
  endtask

  task automatic test_power();
    int fall;
    bit reached;
    int taken_before;
    regulator_off_ns = 400.0;
    regulator_on_ns = 700.0;
    env.hot_permille = 80;
    change_snoop_enable(8'hDF);
    apb_write(REG_IRQ_ENABLE, 32'h100);
    env.all_traffic(1);
    wait_cycles(1500);

    // Saturated power-down, stop 3 last
    // Stop 3 keeps its combined-response credits until 400 cycles into the drain, long after
    // the other stops have gone idle. The drain must wait for its responses.
    for (int r = 0; r < 2; r++)
      env.hold_cresp_credit[3][r] = 1;
    power_down(1, fall);
    wait_cycles(400);
    for (int r = 0; r < 2; r++)
      env.hold_cresp_credit[3][r] = 0;
    wait_request(1'b0, 4000);
    if (env.open_requests() != 0)
      env.error($sformatf("%0d accepted requests open when the ring supply was released", env.open_requests()));
    wait_supply(1'b0, 2000);
    wait_pclk(14);
    apb_expect(REG_PWR_STATUS, 32'h0, "PWR_STATUS with the ring down");
    check_drain("saturated power-down");
    apb_write(REG_PWR_CTRL, 32'h0);
    wait_ready(1'b1, 4000, reached);
    wait_pclk(14);
    apb_expect(REG_PWR_STATUS, 32'h1, "PWR_STATUS with the ring up");
    wait_cycles(800);

    // Saturated agents send in step, so here one agent a cycle sends, to be sure of a
    // request in the falling cycle. A request three cycles after the grace is ignored.
    env.issue_period = 16;
    wait_cycles(200);
    taken_before = env.taken_in_fall_cycle;
    power_down(1, fall);
    env.schedule(300, 3, 0, fall + GRACE + 3, -1, CMD_PRIVATE, -1, 1);
    if (env.taken_in_fall_cycle == taken_before)
      env.error("no request was issued in the cycle agt_ready fell");

    // Power-up while the supply falls
    wait_request(1'b0, 4000);
    if (env.open_requests() != 0)
      env.error($sformatf("%0d accepted requests open when the ring supply was released", env.open_requests()));
    apb_write(REG_PWR_CTRL, 32'h0);
    if (pwr_ring_good !== 1'b1)
      env.note("supply already down when the power-up request arrived");
    wait_ready(1'b1, 6000, reached);
    check_drain("power-down with a request in the falling cycle");
    env.issue_period = 0;
    wait_cycles(600);

    // Back-to-back requests
    drain_cycles = -1;
    apb_write(REG_PWR_CTRL, 32'h1);
    apb_write(REG_PWR_CTRL, 32'h0);
    wait_ready(1'b0, 400, reached);
    wait_ready(1'b1, 6000, reached);
    check_drain("back-to-back power requests");
    wait_cycles(600);

    // Drain time-out
    // Stops 0 to 3 keep their response buffers, so the ring cannot go idle. Snoops cut off
    // by the clamps may then be counted as answer time-outs.
    timeouts_checked = 0;
    apb_write(REG_DRAIN_LIMIT, 32'h40);
    for (int s = 0; s < 4; s++)
      env.hold_cresp_credit[s][0] = 1;
    wait_cycles(40);
    power_down(0, fall);
    wait_request(1'b0, 4000);
    for (int s = 0; s < 4; s++)
      env.hold_cresp_credit[s][0] = 0;
    wait_pclk(14);
    apb_expect(REG_MCHK_STATUS, 32'h100, "MCHK_STATUS after a drain time-out");
    if (apb_irq !== 1'b1)
      env.error("apb_irq low after an enabled drain time-out");
    apb_write(REG_MCHK_STATUS, 32'h100);
    wait_pclk(14);
    if (apb_irq !== 1'b0)
      env.error("apb_irq high after clearing the drain time-out");
    apb_write(REG_PWR_CTRL, 32'h0);
    wait_ready(1'b1, 6000, reached);
    wait_cycles(2);
    env.expect_clean_drain = 1;
    apb_write(REG_DRAIN_LIMIT, 32'h400);
    take_baseline();
    timeouts_checked = 1;
    wait_cycles(800);
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [11:0] unlisted[7] = '{12'h028, 12'h030, 12'h03C, 12'h080, 12'h100, 12'hFFC, 12'h002};
    logic [31:0] data;
    bit busy_seen;
    bit reached;

    // Reset values
    wait_pclk(14);
    apb_expect(REG_RING_ID, RING_ID_VALUE, "RING_ID");
    apb_expect(REG_PWR_CTRL, 32'h0, "PWR_CTRL");
    apb_expect(REG_PWR_STATUS, 32'h1, "PWR_STATUS");
    apb_expect(REG_SNOOP_EN, 32'hFF, "SNOOP_EN");
    apb_expect(REG_DRAIN_LIMIT, 32'h400, "DRAIN_LIMIT");
    apb_expect(REG_SETTLE_COUNT, 32'h40, "SETTLE_COUNT");
    apb_expect(REG_MCHK_STATUS, 32'h0, "MCHK_STATUS");
    apb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    apb_expect(REG_ERR_INJ, 32'h0, "ERR_INJ");
    for (int s = 0; s < 8; s++) begin
      apb_expect(REG_CE_COUNT + 12'(4 * s), 32'h0, $sformatf("CE_COUNT%0d", s));
      apb_expect(REG_TIMEOUT_COUNT + 12'(4 * s), 32'h0, $sformatf("TIMEOUT_COUNT%0d", s));
    end

    // Read and write, reserved bits
    apb_write(REG_SNOOP_EN, 32'hFFFF_FF5A);
    apb_expect(REG_SNOOP_EN, 32'h5A, "SNOOP_EN");
    apb_write(REG_SNOOP_EN, 32'hFF);
    apb_write(REG_DRAIN_LIMIT, 32'hFFFF_1234);
    apb_expect(REG_DRAIN_LIMIT, 32'h1234, "DRAIN_LIMIT");
    apb_write(REG_DRAIN_LIMIT, 32'h400);
    apb_write(REG_SETTLE_COUNT, 32'hABCD_0052);
    apb_expect(REG_SETTLE_COUNT, 32'h52, "SETTLE_COUNT");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'h1FF, "IRQ_ENABLE");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_ERR_INJ, 32'hFFFF_FFFF);
    apb_expect(REG_ERR_INJ, 32'h003F_FFFF, "ERR_INJ");
    apb_write(REG_ERR_INJ, 32'h0);
    apb_write(REG_PWR_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_PWR_CTRL, 32'h0, "PWR_CTRL");
    apb_read(REG_ERR_INJ_GO, data);

    // Read-only registers
    apb_write(REG_RING_ID, 32'h0);
    apb_expect(REG_RING_ID, RING_ID_VALUE, "RING_ID after a write");
    apb_write(REG_PWR_STATUS, 32'h0);
    apb_write(REG_CE_COUNT + 12'h4, 32'h55);
    apb_write(REG_TIMEOUT_COUNT + 12'h1C, 32'h55);
    wait_pclk(14);
    apb_expect(REG_PWR_STATUS, 32'h1, "PWR_STATUS after a write");
    apb_expect(REG_CE_COUNT + 12'h4, 32'h0, "CE_COUNT1 after a write");
    apb_expect(REG_TIMEOUT_COUNT + 12'h1C, 32'h0, "TIMEOUT_COUNT7 after a write");

    // Unlisted addresses
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], data, 1'b1);
      apb_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
    end

    // Power control
    settle_count = 'h52;
    drain_cycles = -1;
    apb_write(REG_PWR_CTRL, 32'h1);
    apb_expect(REG_PWR_CTRL, 32'h1, "PWR_CTRL");
    busy_seen = 0;
    for (int i = 0; i < 200; i++) begin
      apb_read(REG_PWR_STATUS, data);
      busy_seen |= data[1];
      if (data == 32'h0)
        break;
    end
    if (data != 32'h0)
      env.error($sformatf("PWR_STATUS %0h after the power-down", data));
    apb_write(REG_PWR_CTRL, 32'h0);
    for (int i = 0; i < 200; i++) begin
      apb_read(REG_PWR_STATUS, data);
      busy_seen |= data[1];
      if (data == 32'h1)
        break;
    end
    if (data != 32'h1)
      env.error($sformatf("PWR_STATUS %0h after the power-up", data));
    check_drain("power control");
    if (!busy_seen)
      env.error("PWR_STATUS never showed the sequence busy");

    // Write-one-to-clear on a drain time-out
    apb_write(REG_DRAIN_LIMIT, 32'h10);
    env.hold_cresp_credit[0][0] = 1;
    for (int i = 0; i < CREDITS + 2; i++)
      env.schedule(400 + i, 0, 0, env.now + 5 + 6 * i, -1, CMD_PRIVATE);
    wait_cycles(100);
    env.expect_clean_drain = 0;
    apb_write(REG_PWR_CTRL, 32'h1);
    wait_request(1'b0, 4000);
    env.hold_cresp_credit[0][0] = 0;
    wait_pclk(14);
    apb_expect(REG_MCHK_STATUS, 32'h100, "MCHK_STATUS after a drain time-out");
    if (apb_irq !== 1'b0)
      env.error("apb_irq high with IRQ_ENABLE clear");
    apb_write(REG_IRQ_ENABLE, 32'h100);
    wait_pclk(14);
    if (apb_irq !== 1'b1)
      env.error("apb_irq low with the drain time-out enabled");
    apb_write(REG_MCHK_STATUS, 32'h0FF);
    wait_pclk(14);
    apb_expect(REG_MCHK_STATUS, 32'h100, "MCHK_STATUS after writing other bits");
    apb_write(REG_MCHK_STATUS, 32'h100);
    wait_pclk(14);
    apb_expect(REG_MCHK_STATUS, 32'h0, "MCHK_STATUS after clearing");
    if (apb_irq !== 1'b0)
      env.error("apb_irq high after clearing");
    apb_write(REG_PWR_CTRL, 32'h0);
    wait_ready(1'b1, 4000, reached);
    wait_cycles(2);
    env.expect_clean_drain = 1;
    apb_write(REG_DRAIN_LIMIT, 32'h400);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    take_baseline();
  endtask

  // MIXED RANDOM TRAFFIC
  task automatic test_mixed();
    env.hot_permille = 300;
    env.retry_permille = 20;
    env.answer_delays(1, WINDOW);
    env.all_traffic(1);
    for (int i = 0; i < 40; i++) begin
      int s = env.random_range(0, 7);
      int r = env.random_range(0, 1);
      bit snoops = env.random_range(0, 1);
      wait_cycles(env.random_range(50, 150));
      if (snoops)
        env.hold_snoop_credit[s][r] = 1;
      else
        env.hold_cresp_credit[s][r] = 1;
      wait_cycles(env.random_range(5, 40));
      env.hold_snoop_credit[s][r] = 0;
      env.hold_cresp_credit[s][r] = 0;
    end

    // Clock gates held open
    // With scan_en low, test_mode only holds the clamps released, the stop clocks running and
    // pwr_ring_req high, as a running ring has them anyway, so the traffic must not change.
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(400);
    @(negedge clk);
    test_mode = 1'b0;
  endtask

endmodule
