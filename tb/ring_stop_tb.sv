`timescale 1ns/1ps

package stop_check_pkg;
  import ring_model_pkg::*;
  import stop_neighbours_pkg::*;

  localparam int INF = 32'h3fff_ffff;

  // What the top's agent-port registers hold for one rail in one cycle
  typedef struct {
    bit req_v;
    logic [100:0] req_d;
    bit snoop_credit;
    bit lresp_v;
    logic [5:0] lresp_h;
    logic [11:0] lresp_d;
    bit cresp_credit;
  } agent_in_t;

  // Stop outputs of one rail in one cycle
  typedef struct {
    rslot_t req_out;
    pslot_t presp_out;
    bit req_credit;
    bit snoop_v;
    logic [103:0] snoop_d;
    logic [5:0] snoop_h;
    bit lresp_credit;
    logic [1:0] lresp_claim;
    bit cresp_v;
    logic [15:0] cresp_d;
    bit ocm_v;
    logic [11:0] ocm_d;
    bit ocm_back;
    bit sts_ce;
    bit sts_mce;
    bit sts_timeout;
  } stop_out_t;

  typedef struct {
    int cycle;          // at the top's input
    int handle;
    logic [11:0] data;
  } answer_plan_t;

  typedef struct {
    int lo;
    int hi;
    req_c r;
  } window_t;

  class stop_check;
    int S;
    int rail;
    neighbours nb;
    int errors = 0;
    int unsigned rng;
    bit snoop_en = 1;

    // inputs of the last cycles
    rslot_t rin[3];          // [0] this cycle, [1] one before, [2] two prev_p
    pslot_t pin[3];
    agent_in_t top_now;      // decided in this cycle at the top's input
    agent_in_t stop_in;      // at the stop's input in this cycle (top_now of the cycle before)

    // AGENT
    int req_credits = QUEUE_DEPTH;
    req_c send_q[$];         // planned, not yet presented
    req_c own_q[$];          // presented, not yet inserted
    req_c own_all[$];        // inserted, kept for claim judgement
    int tag_free_at[256];
    req_c tag_owner[256];
    int lresp_credits = CREDITS;
    answer_plan_t plans[$];
    int snoop_credit_owed = 0;
    int cresp_credit_owed = 0;
    bit hold_snoop_credit = 0;
    bit hold_cresp_credit = 0;
    int answer_min = 1, answer_max = 4;
    int pct_late = 0, pct_twice = 0, pct_silent = 0, pct_claim = 0, pct_err = 0;
    int pct_shared = 20, pct_owner = 5, pct_retry = 5;
    int own_rate_pct = 0;
    int own_pend_max = 6;
    int tag_gap = 16;
    int force_delay = -1;    // every answer this many cycles after the snoop
    int claim_line_tag = -1; // answer every snoop with a claim under this tag
    int pct_late_last = 0;   // snoops that end at this stop: left unanswered, then answered one cycle late
    int close_slack = 0;     // claims this close to the end of a claim interval are left unjudged

    // SCOREBOARD
    req_c by_handle[64];
    int live_entries = 0;
    req_c launch_pending[$];
    req_c cresp_q[$];
    req_c oc_q[$];
    req_c back_q[$];
    int ocm_expect_cycle[$];
    logic [11:0] ocm_expect_data[$];
    window_t timeouts[$];
    int snoop_credit_pulses[$];   // cycles at the stop's input
    int snoops_delivered = 0;
    int cresp_credit_pulses[$];
    int cresps_delivered = 0;
    int req_credits_seen = 0;
    int inserted_seen = 0;
    int last_activity = 0;

    // ERRORS ON THE RING AND INJECTION (specification, Check bits and errors)
    window_t ce_exp[$];
    window_t mce_exp[$];
    bit ce_optional[$];
    bit mce_optional[$];
    int pct_flip_req = 0, pct_flip_presp = 0, pct_double_req = 0, pct_flip_ctl = 0, pct_flip_oc = 0;
    bit inj_pending = 0;
    bit oc_any = 0;
    int pct_junk = 0;         // empty slots carry stale data, which nothing may read
    bit inj_presp = 0;
    bit inj_ctl = 0;
    int inj_bit = 0;
    int inj_arm = 0;
    bit rin_fixed[3];         // the request that arrived held a corrected error
    logic [111:0] rin_clean[3];
    int ce_seen = 0, mce_seen = 0, inj_seen = 0, poisoned_seen = 0;

    // FIGURES REACHED
    int max_table = 0, max_table_with_own = 0, max_records = 0, max_outstanding = 0;
    int max_launch = 0, max_outcome_q = 0, max_cresp_q = 0, max_launch_wait = 0, max_outcome_wait = 0;
    int max_own_q = 0;
    bit trace = 0;
    int presp_reserve_set = 0, presp_reserve_taken = 0, req_reserve_set = 0, req_reserve_released = 0;
    int claims_checked = 0, claims_unjudged = 0;
    int claim_kinds[3];
    int win_after_cresp = 0, older_record_decided = 0;
    int late_reused_handle = 0, req_reserve_taken = 0;
    int late_discarded = 0, twice_discarded = 0, timeouts_seen = 0, nocredit_retries = 0, disabled_nulls = 0;
    int snoops_total = 0, cresps_total = 0, granted_total = 0, launches = 0, merges = 0;
    int last_window_launches = 0;

    function new(int stop, int r, neighbours n, int unsigned seed);
      S = stop;
      rail = r;
      nb = n;
      rng = seed * 31 + r * 1013 + 17;
      for (int t = 0; t < 256; t++)
        tag_free_at[t] = 0;
      for (int k = 0; k < 3; k++) begin
        rin[k] = '{v: 0, rsv: 0, par: 1, d: '0, oc: EMPTY_OUTCOME};
        pin[k] = '{v: 0, rsv: 0, par: 1, d: '0};
      end
      top_now = '{default: 0};
      stop_in = '{default: 0};
      claim_kinds = '{0, 0, 0};
    endfunction

    function void error(string text);
      errors++;
      if (errors < 40)
        $display("BENCH FAIL rail %0d: %s", rail, text);
    endfunction

    function int unsigned random();
      rng = rng * 1103515245 + 12345;
      return (rng >> 8) & 32'h00ff_ffff;
    endfunction

    function bit chance(int pct);
      return (random() % 100) < pct;
    endfunction

    // CLAIM INTERVALS OF OWN REQUESTS (specification, Claims and request records)
    function int close_of(req_c r);
      if (r.cresp < 0)
        return INF;
      if (!r.granted)
        return r.cresp;
      if (r.back < 0)
        return INF;
      return (r.cresp > r.back - 1) ? r.cresp : r.back - 1;
    endfunction

    // Qualified claim for a snoop that reached the stop in cycle a, judged against
    // the own requests with this tag. The interface note leaves open whether the
    // cycle that ends a claim interval is inside it, so that cycle is not judged.
    function void judge(int tag, int a, output int claim, output bit certain, output bit by_older);
      claim = CLAIM_NONE;
      certain = 1;
      by_older = 0;
      for (int i = own_all.size() - 1; i >= 0; i--) begin
        req_c r = own_all[i];
        int c;
        if (r.tag != tag)
          continue;
        if (r.ins >= a)
          continue;
        c = close_of(r);
        if (c != INF && a - c <= close_slack && a - c >= -close_slack)
          certain = 0;
        if (a <= c) begin
          claim = (a - r.ins < LAP) ? CLAIM_CROSSING : CLAIM_WIN;
          if (i != own_all.size() - 1) begin
            for (int j = i + 1; j < own_all.size(); j++)
              if (own_all[j].tag == tag)
                by_older = 1;
          end
          return;
        end
      end
    endfunction

    function local_t dut_local(req_c r);
      local_t l;
      l = '{kind: LOCAL_ANSWER, code: 0, claim: 0, err: 0, uncertain: 0};
      if (r.poisoned) begin
        // an uncorrectable snoop: error set whatever the agent answers
        l.kind = LOCAL_ANSWER;
        l.err = (r.deliv >= 0);
        l.code = -1;
        l.claim = CLAIM_NONE;
        return l;
      end
      if (!r.snoop_en)
        l.kind = LOCAL_DISABLED;
      else if (r.deliv < 0)
        l.kind = LOCAL_NOCREDIT;
      else if (r.dut_answered)
        l = r.dut;
      else
        l.kind = LOCAL_TIMEOUT;
      return l;
    endfunction

    // Compares a partial response that the stop sent with what the model expects
    function void compare_presp(string what, logic [39:0] raw, logic [32:0] expect_p, local_t l, logic [32:0] prev_p);
      logic [32:0] got;
      logic [32:0] mask = '1;
      int st;
      decode_presp(raw, got, st);
      if (st != 0 || raw[39:33] != encode_presp(raw[32:0]) >> 33)
        error($sformatf("%s: check bits wrong (%h)", what, raw));
      if (l.uncertain) begin
        mask[11] = 0;
        mask[12] = 0;
        mask[15:13] = 0;
        mask[16] = 0;
        mask[17] = 0;
        mask[18 + S] = 0;
        mask[26] = 0;
      end
      if (l.code == -1) begin
        mask[11] = 0;
        mask[12] = 0;
        mask[15:13] = 0;
        mask[16] = 0;
        mask[17] = 0;
        mask[18 + S] = 0;
        mask[27] = 0;
        if (!l.err) mask[26] = 0;
      end
      if (l.kind == LOCAL_ANSWER && l.claim == CLAIM_WIN && l.code != CODE_RETRY && !prev_p[16])
        mask[16] = 0;   // whether a win also sets retry is not stated
      if (expect_p[26] && l.kind == LOCAL_ANSWER && l.code == CODE_OWNER && prev_p[12])
        mask[15:13] = 0;  // two owners: which stop is named is not stated
      if ((got & mask) != (expect_p & mask))
        error($sformatf("%s: partial response %h, expected %h (mask %h)", what, got, expect_p, mask));
    endfunction

    function int count_records(int n);
      int c = 0;
      foreach (own_all[i]) begin
        int cl = close_of(own_all[i]);
        if (own_all[i].ins < n && (cl == INF || n - cl <= 15))
          c++;
      end
      return c;
    endfunction

    // records that may still be held, kept 15 cycles after the close with two cycles of slack
    function int records_upper(int n);
      int c = 0;
      foreach (own_all[i]) begin
        int cl = close_of(own_all[i]);
        if (own_all[i].ins <= n && (cl == INF || n - cl <= 17))
          c++;
      end
      return c;
    endfunction

    function int records_lower(int n);
      int c = 0;
      foreach (own_all[i]) begin
        int cl = close_of(own_all[i]);
        if (own_all[i].ins < n - 1 && (cl == INF || n - cl < 6))
          c++;
      end
      return c;
    endfunction

    // own requests certainly outstanding in cycle n: inserted, and the combined
    // response not yet delivered or the outcome not yet sent
    function int outstanding_certain(int n);
      int c = 0;
      foreach (own_all[i]) begin
        req_c r = own_all[i];
        if (r.ins <= n - 2 && ((r.cresp < 0 || r.cresp > n + 1) || (r.ocm < 0 || r.ocm > n + 1)))
          c++;
      end
      return c;
    endfunction

    function int outstanding_upper(int n);
      int c = 0;
      foreach (own_all[i]) begin
        req_c r = own_all[i];
        if (r.ins <= n && ((r.cresp < 0 || r.cresp >= n - 1) || (r.ocm < 0 || r.ocm >= n - 1)))
          c++;
      end
      return c;
    endfunction

    function int pulses_upto(ref int pulses[$], input int c);
      int k = 0;
      foreach (pulses[i])
        if (pulses[i] <= c) k++;
      return k;
    endfunction

    // CHECKS ON THE OUTPUTS OF CYCLE n
    function void check_request_rail(int n, stop_out_t o);
      rslot_t i = rin[1];
      rslot_t q = o.req_out;
      int slot = nb.req_slot(S, n);
      bit home = (slot == S);
      bit freed = 0;
      bit oc_free = 0;
      if (inj_pending && !inj_presp && q.v && n >= inj_arm + 1) begin
        rslot_t u = q;
        logic [103:0] b;
        int st;
        if (inj_ctl) u.par = ~u.par;
        else u.d[inj_bit] = ~u.d[inj_bit];
        decode_request(u.d, b, st);
        if ((st == 0 || (rin[1].v && u.d === rin[1].d)) && u.par === ~(u.v ^ u.rsv)) begin
          q = u;
          inj_pending = 0;
          inj_seen++;
        end else if (n > inj_arm + 3 && !(rin[1].v && int'(rin[1].d[103:101]) != (S + 1) % 8)) begin
          // the stop sent a request of its own without the armed flip
          error($sformatf("cycle %0d: armed injection of request bit %0d (control %0d) not applied", n, inj_bit, inj_ctl));
          inj_pending = 0;
        end
      end
      if (q.par !== ~(q.v ^ q.rsv))
        error($sformatf("cycle %0d: req_out control parity wrong", n));
      // side band
      if (i.oc[0] && int'(i.oc[4:2]) == (S + 1) % 8)
        oc_free = 1;
      else if (!i.oc[0])
        oc_free = 1;
      if (!oc_free && i.oc[13] !== ~(^i.oc[12:0])) begin
        // an outcome with a parity error: what the stop forwards is not stated
      end else if (!oc_free) begin
        if (q.oc !== i.oc)
          error($sformatf("cycle %0d: outcome side band %h not forwarded (%h)", n, i.oc, q.oc));
      end else if (oc_q.size() > 0 && oc_q[0].resolved + 2 <= n) begin
        req_c r = oc_q.pop_front();
        if (q.oc !== make_outcome(S, r.tag, r.granted))
          error($sformatf("cycle %0d: %s outcome expected in the free side band, got %h", n, r.name(), q.oc));
        r.ocm = n;
        if (n - (r.resolved + 2) > max_outcome_wait) max_outcome_wait = n - (r.resolved + 2);
        back_q.push_back(r);
      end else if (q.oc[0] || q.oc[13] !== ~(^q.oc[12:0]))
        error($sformatf("cycle %0d: side band %h where it should be empty", n, q.oc));
      // request
      if (i.v) begin
        logic [103:0] b;
        int st;
        decode_request(i.d, b, st);
        if (int'(b[103:101]) == (S + 1) % 8)
          freed = 1;
      end
      if (i.v && !freed) begin
        if (!q.v || (q.d !== i.d && !(rin_fixed[1] && q.d === rin_clean[1])))
          error($sformatf("cycle %0d: request not forwarded unchanged (in %h out %h v%0d)", n, i.d, q.d, q.v));
      end else if (q.v) begin
        // own insertion
        logic [103:0] b;
        int st;
        req_c r;
        decode_request(q.d, b, st);
        if (st != 0)
          error($sformatf("cycle %0d: inserted request has wrong check bits", n));
        if (own_q.size() == 0) begin
          error($sformatf("cycle %0d: request inserted with none presented", n));
        end else begin
          r = own_q.pop_front();
          if (b[100:0] !== r.bits[100:0] || int'(b[103:101]) != S)
            error($sformatf("cycle %0d: inserted %h, expected %s %h", n, b, r.name(), r.bits));
          if (r.arrive > n - 1)
            error($sformatf("cycle %0d: %s inserted before it reached the stop", n, r.name()));
          if (i.rsv && !home)
            error($sformatf("cycle %0d: %s inserted into a slot reserved for another stop", n, r.name()));
          if (!home && outstanding_certain(n - 1) > 0 && (n - 1) - r.arrive < 7)
            error($sformatf("cycle %0d: %s borrowed slot %0d after waiting %0d cycles with requests outstanding",
                            n, r.name(), slot, (n - 1) - r.arrive));
          if (outstanding_certain(n - 1) >= N_OUT)
            error($sformatf("cycle %0d: %s inserted with %0d requests outstanding", n, r.name(), outstanding_certain(n - 1)));
          if (records_lower(n - 1) >= 2 * N_OUT)
            error($sformatf("cycle %0d: %s inserted with every record held", n, r.name()));
          r.ins = n - 1;
          if (trace) $display("trace rail %0d cycle %0d insert tag %0d arrived %0d slot %0d home %0d outstanding %0d records %0d",
                              rail, n - 1, r.tag, r.arrive, slot, home, outstanding_certain(n - 1), count_records(n - 1));
          own_all.push_back(r);
          inserted_seen++;
          nb.add(r);
          last_activity = n;
        end
      end else if (!q.v && home && own_q.size() > 0 && own_q[0].arrive <= n - 3 &&
                   outstanding_upper(n - 1) < N_OUT && records_upper(n - 1) < 2 * N_OUT)
        error($sformatf("cycle %0d: home slot passed empty while %s waited", n, own_q[0].name()));
      // reserve bit
      if (!home) begin
        if (q.rsv !== i.rsv)
          error($sformatf("cycle %0d: reserve bit of slot %0d changed by a stop that is not its home", n, slot));
      end else begin
        if (q.rsv && !i.rsv) begin
          req_reserve_set++;
          if (own_q.size() == 0 || own_q[0].arrive > n - 16)
            error($sformatf("cycle %0d: home slot reserved without a request that waited 16 cycles", n));
        end
        if (!q.v && i.rsv && !q.rsv)
          req_reserve_released++;
        if (q.v && i.rsv && (!i.v || freed))
          req_reserve_taken++;
        if (!q.v && q.rsv && (own_q.size() == 0 || own_q[0].arrive > n - 2))
          error($sformatf("cycle %0d: reservation left on the free home slot with nothing waiting", n));
      end
    endfunction

    function void check_presp_rail(int n, stop_out_t o);
      pslot_t a = pin[2];
      pslot_t q = o.presp_out;
      int slot = nb.presp_slot(2 * S, n);
      bit home = ((slot >> 1) == S);
      bit own_freed = 0;
      if (inj_pending && inj_presp && q.v && n >= inj_arm + 1) begin
        pslot_t u = q;
        logic [32:0] b;
        int st;
        if (inj_ctl) u.par = ~u.par;
        else u.d[inj_bit] = ~u.d[inj_bit];
        decode_presp(u.d, b, st);
        if (st == 0 && u.par === ~(u.v ^ u.rsv)) begin
          q = u;
          inj_pending = 0;
          inj_seen++;
        end else if (n > inj_arm + 3 && !(pin[2].v && int'(pin[2].d[10:8]) != S)) begin
          // the stop launched a response without the armed flip
          error($sformatf("cycle %0d: armed injection of response bit %0d (control %0d) not applied", n, inj_bit, inj_ctl));
          inj_pending = 0;
        end
      end
      if (q.par !== ~(q.v ^ q.rsv))
        error($sformatf("cycle %0d: presp_out control parity wrong", n));
      if (a.v) begin
        logic [32:0] p;
        int st;
        decode_presp(a.d, p, st);
        if (int'(p[10:8]) == S)
          own_freed = 1;
        else begin
          req_c r = nb.lookup(int'(p[10:8]), int'(p[7:0]), $sformatf("merge at the stop, cycle %0d", n));
          if (!q.v)
            error($sformatf("cycle %0d: partial response %h lost in the merge", n, p));
          else if (r != null) begin
            local_t l = dut_local(r);
            compare_presp($sformatf("cycle %0d merge of %s", n, r.name()), q.d, fold(p, S, l), l, p);
            if (r.left >= 0)
              error($sformatf("cycle %0d: %s merged twice", n, r.name()));
            if (r.cap < 0 || n - r.cap < 10)
              error($sformatf("cycle %0d: %s merged %0d cycles after its snoop arrived", n, r.name(), n - r.cap));
            r.left = n;
            free_entry(r);
            merges++;
          end
          if (!home && q.rsv !== a.rsv)
            error($sformatf("cycle %0d: reserve bit of response slot %0d changed", n, slot));
          if (home && q.rsv && !a.rsv) begin
            presp_reserve_set++;
            if (launch_pending.size() == 0 || launch_pending[0].cap + 7 + 15 > n)
              error($sformatf("cycle %0d: response home slot reserved without a launch that waited 16 cycles", n));
          end
          return;
        end
      end
      // the slot is free at stage 2
      if (q.v) begin
        logic [32:0] p;
        int st;
        req_c r;
        int idx = -1;
        decode_presp(q.d, p, st);
        if (int'(p[10:8]) != (S + 1) % 8) begin
          error($sformatf("cycle %0d: response %h launched into a free slot for originator %0d", n, p, p[10:8]));
          return;
        end
        foreach (launch_pending[k])
          if (launch_pending[k].tag == int'(p[7:0]))
            idx = k;
        if (idx < 0) begin
          error($sformatf("cycle %0d: launch of tag %0d that the stop did not capture", n, p[7:0]));
          return;
        end
        r = launch_pending[idx];
        launch_pending.delete(idx);
        if (n < r.cap + 7)
          error($sformatf("cycle %0d: %s launched %0d cycles after capture", n, r.name(), n - 1 - r.cap));
        if (a.rsv && !home)
          error($sformatf("cycle %0d: %s launched into a slot reserved for another stop", n, r.name()));
        if (a.rsv && home)
          presp_reserve_taken++;
        if (n - (r.cap + 7) > max_launch_wait) max_launch_wait = n - (r.cap + 7);
        begin
          local_t l = dut_local(r);
          logic [32:0] f = fresh_presp(r.orig, r.tag);
          compare_presp($sformatf("cycle %0d launch of %s", n, r.name()), q.d, fold(f, S, l), l, f);
          if (l.kind == LOCAL_ANSWER && r.answer_top == r.deliv + WINDOW && n == r.cap + 7)
            last_window_launches++;
        end
        r.left = n;
        free_entry(r);
        launches++;
        if (home && q.rsv)
          error($sformatf("cycle %0d: home response slot left reserved after the launch", n));
        if (!home && q.rsv !== a.rsv)
          error($sformatf("cycle %0d: reserve bit of response slot %0d changed", n, slot));
      end else begin
        if (!home && q.rsv !== a.rsv)
          error($sformatf("cycle %0d: reserve bit of response slot %0d changed", n, slot));
        if (!own_freed && !(a.rsv && !home) && launch_pending.size() > 0) begin
          foreach (launch_pending[k])
            if (launch_pending[k].cap + 7 <= n - 1) begin
              error($sformatf("cycle %0d: free response slot %0d passed while %s waited to launch", n, slot,
                              launch_pending[k].name()));
              break;
            end
        end
        if (home && q.rsv && launch_pending.size() == 0)
          error($sformatf("cycle %0d: reservation left on the free home response slot", n));
      end
    endfunction

    function void free_entry(req_c r);
      live_entries--;
    endfunction

    function void check_agent(int n, stop_out_t o);
      // snoops
      req_c exp_r = null;
      if (rin[1].v) begin
        logic [103:0] b;
        int st;
        decode_request(rin[1].d, b, st);
        exp_r = nb.lookup(int'(b[103:101]), int'(b[100:93]), $sformatf("snoop at the stop, cycle %0d", n));
      end
      if (exp_r != null) begin
        int avail_max = CREDITS + pulses_upto(snoop_credit_pulses, n - 1) - snoops_delivered;
        int avail_min = CREDITS + pulses_upto(snoop_credit_pulses, n - 3) - snoops_delivered;
        if (!exp_r.snoop_en) begin
          if (o.snoop_v)
            error($sformatf("cycle %0d: snoop delivered with delivery disabled", n));
          disabled_nulls++;
        end else if (o.snoop_v) begin
          if (avail_max <= 0)
            error($sformatf("cycle %0d: snoop delivered without a snoop credit", n));
          if (exp_r.poisoned) begin
            if (o.snoop_d !== rin[1].d[103:0])
              error($sformatf("cycle %0d: uncorrectable snoop delivered as %h, sent %h", n, o.snoop_d, rin[1].d[103:0]));
          end else if (o.snoop_d !== exp_r.bits)
            error($sformatf("cycle %0d: snoop data %h, expected %s %h", n, o.snoop_d, exp_r.name(), exp_r.bits));
          if (o.snoop_h >= IFT_DEPTH)
            error($sformatf("cycle %0d: handle %0d beyond the table", n, o.snoop_h));
          else if (by_handle[o.snoop_h] != null && by_handle[o.snoop_h].left < 0)
            error($sformatf("cycle %0d: handle %0d given to %s while %s still holds it", n, o.snoop_h,
                            exp_r.name(), by_handle[o.snoop_h].name()));
          exp_r.deliv = n;
          exp_r.handle = o.snoop_h;
          if (o.snoop_h < 64)
            by_handle[o.snoop_h] = exp_r;
          snoops_delivered++;
          snoops_total++;
          timeouts.push_back('{lo: n + 4, hi: n + 8, r: exp_r});
          plan_answer(n, exp_r);
        end else begin
          if (avail_min > 0)
            error($sformatf("cycle %0d: %s not delivered although the stop held %0d snoop credits", n, exp_r.name(),
                            avail_min));
          nocredit_retries++;
        end
      end else if (o.snoop_v)
        error($sformatf("cycle %0d: snoop valid with no request arrived", n));
      // combined responses
      if (o.cresp_v) begin
        int avail_max = CREDITS + pulses_upto(cresp_credit_pulses, n - 1) - cresps_delivered;
        if (avail_max <= 0)
          error($sformatf("cycle %0d: combined response without a credit", n));
        if (cresp_q.size() == 0)
          error($sformatf("cycle %0d: combined response %h with none expected", n, o.cresp_d));
        else begin
          req_c r = cresp_q.pop_front();
          if (o.cresp_d !== r.exp_cresp)
            error($sformatf("cycle %0d: combined response %h for %s, expected %h", n, o.cresp_d, r.name(), r.exp_cresp));
          r.cresp = n;
          if (n < r.resolved + 1)
            error($sformatf("cycle %0d: combined response before its partial response arrived", n));
          cresps_total++;
          if (r.exp_cresp[8]) granted_total++;
        end
        cresps_delivered++;
        cresp_credit_owed++;
      end else if (cresp_q.size() > 0 && cresp_q[0].resolved + 1 < n) begin
        int avail_min = CREDITS + pulses_upto(cresp_credit_pulses, n - 3) - cresps_delivered;
        if (avail_min > 0 && cresp_q[0].resolved + 1 <= n - 1)
          error($sformatf("cycle %0d: %s combined response held with %0d credits", n, cresp_q[0].name(), avail_min));
      end
      // outcomes of other stops
      if (ocm_expect_cycle.size() > 0 && ocm_expect_cycle[0] == n) begin
        logic [11:0] d = ocm_expect_data.pop_front();
        void'(ocm_expect_cycle.pop_front());
        if (!o.ocm_v || o.ocm_d !== d)
          error($sformatf("cycle %0d: outcome %h expected at the agent, got valid %0d data %h", n, d, o.ocm_v, o.ocm_d));
      end else if (o.ocm_v)
        error($sformatf("cycle %0d: outcome %h shown with none arrived", n, o.ocm_d));
      // ocm_back
      if (back_q.size() > 0 && back_q[0].ocm + 8 < n) begin
        error($sformatf("cycle %0d: no ocm_back for %s", n, back_q[0].name()));
        void'(back_q.pop_front());
      end
      if (o.ocm_back) begin
        if (back_q.size() == 0 || back_q[0].ocm + 8 != n)
          error($sformatf("cycle %0d: ocm_back pulse not 8 cycles after an outcome left", n));
        else begin
          req_c r = back_q.pop_front();
          r.back = n;
        end
      end
      // request credits
      if (o.req_credit) begin
        req_credits_seen++;
        if (req_credits_seen > inserted_seen)
          error($sformatf("cycle %0d: request credit before the request left the queue", n));
      end
      // time-outs
      if (o.sts_timeout) begin
        int hit = -1;
        foreach (timeouts[k])
          if (hit < 0 && !timeouts[k].r.dut_answered && timeouts[k].lo <= n && n <= timeouts[k].hi)
            hit = k;
        if (hit < 0)
          error($sformatf("cycle %0d: sts_timeout with no answer window closed unanswered", n));
        else begin
          timeouts.delete(hit);
          timeouts_seen++;
        end
      end
      while (timeouts.size() > 0 && (timeouts[0].r.dut_answered || timeouts[0].hi < n)) begin
        if (!timeouts[0].r.dut_answered)
          error($sformatf("cycle %0d: no sts_timeout for unanswered %s", n, timeouts[0].r.name()));
        void'(timeouts.pop_front());
      end
      match_pulse(n, o.sts_ce, ce_exp, ce_optional, "sts_ce");
      match_pulse(n, o.sts_mce, mce_exp, mce_optional, "sts_mce");
      if (o.sts_ce) ce_seen++;
      if (o.sts_mce) mce_seen++;
    endfunction

    function void match_pulse(int n, bit pulse, ref window_t w[$], ref bit opt[$], input string what);
      // one pulse per rail and cycle: a pulse answers every error whose window holds it
      if (pulse) begin
        int hit = 0;
        for (int k = w.size() - 1; k >= 0; k--)
          if (w[k].lo <= n && n <= w[k].hi) begin
            hit++;
            w.delete(k);
            opt.delete(k);
          end
        if (hit == 0)
          error($sformatf("cycle %0d: %s with no error that calls for it", n, what));
      end
      for (int k = w.size() - 1; k >= 0; k--)
        if (w[k].hi < n) begin
          if (!opt[k])
            error($sformatf("cycle %0d: no %s for the error expected in cycles %0d to %0d", n, what, w[k].lo, w[k].hi));
          w.delete(k);
          opt.delete(k);
        end
    endfunction

    function void expect_pulse(int n, bit ce, bit ce_opt, bit mce, bit mce_opt);
      if (ce) begin
        ce_exp.push_back('{lo: n + 1, hi: n + 3, r: null});
        ce_optional.push_back(ce_opt);
      end
      if (mce) begin
        mce_exp.push_back('{lo: n + 1, hi: n + 3, r: null});
        mce_optional.push_back(mce_opt);
      end
    endfunction

    // Errors put into what arrives at the stop in cycle n
    function void corrupt_inputs(int n);
      rin_fixed[2] = rin_fixed[1];
      rin_fixed[1] = rin_fixed[0];
      rin_clean[2] = rin_clean[1];
      rin_clean[1] = rin_clean[0];
      rin_fixed[0] = 0;
      if (!rin[0].v && chance(pct_junk))
        rin[0].d = {random(), random(), random(), random(), random()};
      if (!rin[0].oc[0] && chance(pct_junk)) begin
        logic [12:0] b = {12'(random()), 1'b0};
        rin[0].oc = {~(^b), b};
      end
      if (!pin[0].v && chance(pct_junk))
        pin[0].d = {random(), random()};
      rin_clean[0] = rin[0].d;
      if (inj_pending) begin
        // no second error while the stop's own injection is on its way
      end else if (rin[0].v && chance(pct_flip_req + pct_double_req)) begin
        // data, tag or check bits; the originator bits are read raw for removal and are left alone
        int b = random() % 109;
        if (b >= 101) b = b + 3;
        if (chance(pct_double_req * 100 / (pct_flip_req + pct_double_req)) && b < 93) begin
          int b2 = (b + 1 + random() % 40) % 93;
          rin[0].d[b] = ~rin[0].d[b];
          rin[0].d[b2] = ~rin[0].d[b2];
          expect_pulse(n, 1, 1, 1, 0);
          begin
            logic [103:0] bits;
            int st;
            req_c r;
            decode_request(rin[0].d, bits, st);
            r = nb.lookup(int'(rin[0].d[103:101]), int'(rin[0].d[100:93]), "poisoned request");
            if (r != null) r.poisoned = 1;
            poisoned_seen++;
          end
        end else begin
          rin[0].d[b] = ~rin[0].d[b];
          rin_fixed[0] = 1;
          expect_pulse(n, 1, b >= 93 && b < 104, b >= 93 && b < 104, 0);
        end
      end else if (chance(pct_flip_ctl)) begin
        rin[0].par = ~rin[0].par;
        if (trace) $display("trace rail %0d cycle %0d request control parity flipped, valid %0d", rail, n, rin[0].v);
        expect_pulse(n, 1, 1, 1, 0);
      end else if (rin[0].oc[0] && (int'(rin[0].oc[4:2]) == (S + 1) % 8 || oc_any) && chance(pct_flip_oc)) begin
        rin[0].oc[13] = ~rin[0].oc[13];
        if (trace) $display("trace rail %0d cycle %0d outcome parity flipped %h", rail, n, rin[0].oc);
        expect_pulse(n, 1, 1, 1, 0);
      end
      if (inj_pending) begin
      end else if (pin[0].v && chance(pct_flip_presp)) begin
        int b = random() % 40;
        pin[0].d[b] = ~pin[0].d[b];
        expect_pulse(n, 1, b < 11, b < 11, 0);
      end else if (chance(pct_flip_ctl)) begin
        pin[0].par = ~pin[0].par;
        if (trace) $display("trace rail %0d cycle %0d response control parity flipped, valid %0d", rail, n, pin[0].v);
        expect_pulse(n, 1, 1, 1, 0);
      end
    endfunction

    // answer credit and claim, one cycle after the answer reached the stop
    logic [1:0] claim_expect;
    bit credit_expect = 0;
    bit claim_certain = 1;

    function void take_stop_answer(int n);
      // the stop's lresp inputs in cycle n; the top presented them in cycle n - 1
      int r_top = n - 1;
      credit_expect = 0;
      if (!stop_in.lresp_v)
        return;
      credit_expect = 1;
      claim_expect = 0;
      claim_certain = 1;
      begin
        req_c r = by_handle[stop_in.lresp_h];
        if (r == null || r.deliv > r_top) begin
          // the handle was given again after the answer's snoop: the answer is late or stray
          if (r != null && r.deliv == n)
            late_reused_handle++;
          late_discarded++;
          return;
        end
        if (r_top - r.deliv > WINDOW || r_top < r.deliv) begin
          late_discarded++;
          return;
        end
        if (r.dut_answered) begin
          twice_discarded++;
          return;
        end
        r.dut_answered = 1;
        r.answer_top = r_top;
        r.dut = '{kind: LOCAL_ANSWER, code: int'(stop_in.lresp_d[1:0]), claim: CLAIM_NONE, err: stop_in.lresp_d[11],
                  uncertain: 0};
        if (stop_in.lresp_d[2]) begin
          int c;
          bit certain, older;
          judge(int'(stop_in.lresp_d[10:3]), r.cap, c, certain, older);
          r.dut.claim = c;
          r.dut.uncertain = !certain;
          claim_expect = 2'(c);
          claim_certain = certain;
          if (certain) begin
            claims_checked++;
            claim_kinds[c]++;
            if (older && c != CLAIM_NONE) older_record_decided++;
            if (c == CLAIM_WIN) begin
              foreach (own_all[i])
                if (own_all[i].tag == int'(stop_in.lresp_d[10:3]) && own_all[i].cresp >= 0 &&
                    own_all[i].cresp < r.cap - 8 && own_all[i].granted)
                  win_after_cresp++;
            end
          end else
            claims_unjudged++;
        end
      end
    endfunction

    function void check_answer_credit(int n, stop_out_t o);
      if (credit_expect != o.lresp_credit)
        error($sformatf("cycle %0d: answer credit %0d, expected %0d", n, o.lresp_credit, credit_expect));
      else if (o.lresp_credit && claim_certain && o.lresp_claim !== claim_expect)
        error($sformatf("cycle %0d: qualified claim %0d, expected %0d", n, o.lresp_claim, claim_expect));
    endfunction

    // INPUTS OF CYCLE n: what they make the stop owe later
    function void take_inputs(int n);
      // request arriving: capture
      if (rin[0].v) begin
        logic [103:0] b;
        int st;
        req_c r;
        decode_request(rin[0].d, b, st);
        r = nb.lookup(int'(b[103:101]), int'(b[100:93]), $sformatf("capture at the stop, cycle %0d", n));
        if (r != null) begin
          if (r.orig == S)
            error($sformatf("cycle %0d: own request %s came back to the stop", n, r.name()));
          r.cap = n;
          r.snoop_en = snoop_en;
          live_entries++;
          last_activity = n;
          if (r.orig == (S + 1) % 8) begin
            r.last_here = 1;
            launch_pending.push_back(r);
          end
        end
      end
      // outcome arriving
      if (rin[0].oc[0] && rin[0].oc[13] === ~(^rin[0].oc[12:0])) begin
        if (int'(rin[0].oc[4:2]) == S)
          error($sformatf("cycle %0d: own outcome arrived back in the side band", n));
        ocm_expect_cycle.push_back(n + 1);
        ocm_expect_data.push_back({rin[0].oc[1], rin[0].oc[4:2], rin[0].oc[12:5]});
      end
      // partial response arriving: own combined response
      if (pin[0].v) begin
        logic [32:0] p;
        int st;
        decode_presp(pin[0].d, p, st);
        if (int'(p[10:8]) == S) begin
          req_c r = nb.lookup(S, int'(p[7:0]), $sformatf("combined response, cycle %0d", n));
          if (r != null) begin
            r.resolved = n;
            r.exp_cresp = resolve(p, S);
            r.granted = r.exp_cresp[8];
            cresp_q.push_back(r);
            oc_q.push_back(r);
            nb.registry.delete(nb.key(S, r.tag));
            last_activity = n;
          end
        end
      end
      if (stop_in.snoop_credit)
        snoop_credit_pulses.push_back(n);
      if (stop_in.cresp_credit)
        cresp_credit_pulses.push_back(n);
      while (snoop_credit_pulses.size() > 16) begin
        void'(snoop_credit_pulses.pop_front());
        snoops_delivered--;
      end
      while (cresp_credit_pulses.size() > 16) begin
        void'(cresp_credit_pulses.pop_front());
        cresps_delivered--;
      end
      take_stop_answer(n);
    endfunction

    // AGENT DECISIONS AT THE TOP'S INPUT IN CYCLE n
    function void plan_answer(int n, req_c r);
      answer_plan_t p;
      int d;
      int code;
      int pick = random() % 100;
      snoop_credit_owed++;
      if (r.orig == (S + 1) % 8 && chance(pct_late_last))
        d = WINDOW + 1;
      else if (chance(pct_silent) && force_delay < 0)
        return;
      else
      begin
        d = (force_delay >= 0) ? force_delay : answer_min + random() % (answer_max - answer_min + 1);
        if (chance(pct_late) && force_delay < 0)
          d = WINDOW + 1;
      end
      code = CODE_NULL;
      if (pick < pct_shared) code = CODE_SHARED;
      else if (pick < pct_shared + pct_owner) code = CODE_OWNER;
      else if (pick < pct_shared + pct_owner + pct_retry) code = CODE_RETRY;
      p.cycle = n + d;
      p.handle = r.handle;
      p.data = '0;
      p.data[1:0] = 2'(code);
      p.data[11] = chance(pct_err);
      if (claim_line_tag >= 0) begin
        p.data[2] = 1;
        p.data[10:3] = 8'(claim_line_tag);
      end else if (chance(pct_claim)) begin
        p.data[2] = 1;
        if (own_all.size() > 0 && chance(85))
          p.data[10:3] = 8'(own_all[own_all.size() - 1 - (random() % (own_all.size() < 6 ? own_all.size() : 6))].tag);
        else
          p.data[10:3] = 8'(random());
      end
      plans.push_back(p);
      if (chance(pct_twice)) begin
        p.cycle = p.cycle + 1 + random() % 3;
        plans.push_back(p);
      end
    endfunction

    function void queue_own(int earliest, int line = -1);
      req_c r = new();
      int tag = -1;
      for (int t = 0; t < 256 && tag < 0; t++) begin
        int c = (random() + t) % 256;
        if (tag_free_at[c] <= earliest) tag = c;
      end
      if (tag < 0) begin
        error("no free tag");
        return;
      end
      tag_free_at[tag] = INF;
      tag_owner[tag] = r;
      r.rail = rail;
      r.orig = S;
      r.tag = tag;
      r.line = line;
      r.bits = '0;
      r.bits[28:0] = 29'(random());
      r.bits[84:29] = (line >= 0) ? {48'h00c0_ffee_0000 | 48'(line), 7'(line), 1'(rail)} : {24'(random()), 31'(random()), 1'(rail)};
      r.bits[90:85] = 6'(CMD_READ_SHARED + random() % 2);
      r.bits[92:91] = 2'(random());
      r.bits[100:93] = 8'(tag);
      r.bits[103:101] = 3'(S);
      r.top_cycle = earliest;
      send_q.push_back(r);
    endfunction

    function void agent_cycle(int n, stop_out_t o);
      top_now = '{default: 0};
      // free tags whose claim interval closed
      foreach (own_all[i]) begin
        req_c r = own_all[i];
        int cl = close_of(r);
        if (cl != INF && tag_free_at[r.tag] == INF && tag_owner[r.tag] == r)
          tag_free_at[r.tag] = n + tag_gap;
      end
      while (own_all.size() > 64 && close_of(own_all[0]) != INF && close_of(own_all[0]) < n - 40)
        void'(own_all.pop_front());
      // new requests of its own
      if (own_rate_pct > 0 && send_q.size() + own_q.size() < own_pend_max && chance(own_rate_pct))
        queue_own(n);
      if (send_q.size() > 0 && send_q[0].top_cycle <= n && req_credits > 0) begin
        req_c r = send_q.pop_front();
        top_now.req_v = 1;
        top_now.req_d = r.bits[100:0];
        r.top_cycle = n;
        r.arrive = n + 1;
        own_q.push_back(r);
        req_credits--;
        if (own_q.size() > max_own_q) max_own_q = own_q.size();
      end
      if (o.req_credit)
        req_credits++;
      // snoop credits
      if (!hold_snoop_credit && snoop_credit_owed > 0) begin
        top_now.snoop_credit = 1;
        snoop_credit_owed--;
      end
      // answers
      begin
        int pick = -1;
        foreach (plans[k])
          if (pick < 0 && plans[k].cycle <= n)
            pick = k;
        if (pick >= 0 && lresp_credits > 0) begin
          top_now.lresp_v = 1;
          top_now.lresp_h = 6'(plans[pick].handle);
          top_now.lresp_d = plans[pick].data;
          plans.delete(pick);
          lresp_credits--;
        end
      end
      if (o.lresp_credit)
        lresp_credits++;
      // combined-response credits
      if (!hold_cresp_credit && cresp_credit_owed > 0) begin
        top_now.cresp_credit = 1;
        cresp_credit_owed--;
      end
    endfunction

    function void figures(int n);
      int rec = count_records(n);
      int out = outstanding_upper(n);
      int own_live = 0;
      foreach (own_all[i])
        if (own_all[i].cresp < 0 || own_all[i].cresp > n) own_live++;
      if (live_entries > max_table) max_table = live_entries;
      if (live_entries + own_live > max_table_with_own) max_table_with_own = live_entries + own_live;
      if (rec > max_records) max_records = rec;
      if (outstanding_certain(n) > max_outstanding) max_outstanding = outstanding_certain(n);
      if (outstanding_certain(n) > N_OUT)
        error($sformatf("cycle %0d: %0d own requests outstanding", n, outstanding_certain(n)));
      if (launch_pending.size() > max_launch) max_launch = launch_pending.size();
      begin
        int w = 0;
        foreach (oc_q[i]) if (oc_q[i].resolved < n) w++;
        if (w > max_outcome_q) max_outcome_q = w;
      end
      if (cresp_q.size() > max_cresp_q) max_cresp_q = cresp_q.size();
      if (cresp_q.size() > N_OUT)
        error($sformatf("cycle %0d: %0d combined responses waiting", n, cresp_q.size()));
    endfunction

    // The whole cycle n, after the inputs of cycle n were driven
    function void cycle(int n, stop_out_t o);
      check_request_rail(n, o);
      check_presp_rail(n, o);
      check_agent(n, o);
      check_answer_credit(n, o);
      take_inputs(n);
      figures(n);
      agent_cycle(n, o);
    endfunction

    function bit quiet();
      return send_q.size() == 0 && own_q.size() == 0 && plans.size() == 0 && launch_pending.size() == 0 &&
             cresp_q.size() == 0 && oc_q.size() == 0 && back_q.size() == 0 && live_entries == 0 && nb.quiet();
    endfunction

    function void final_checks(int n);
      if (send_q.size() || own_q.size())
        error($sformatf("%0d own requests never inserted", send_q.size() + own_q.size()));
      if (cresp_q.size() || oc_q.size() || back_q.size())
        error($sformatf("own requests unfinished: %0d combined responses, %0d outcomes, %0d ocm_back",
                        cresp_q.size(), oc_q.size(), back_q.size()));
      if (live_entries != 0)
        error($sformatf("%0d snoops whose partial response never left", live_entries));
      if (launch_pending.size())
        error($sformatf("%0d launches never made", launch_pending.size()));
      if (req_credits != QUEUE_DEPTH)
        error($sformatf("agent holds %0d request credits at the end", req_credits));
      if (lresp_credits != CREDITS)
        error($sformatf("agent holds %0d answer credits at the end", lresp_credits));
      foreach (own_all[i])
        if (own_all[i].cresp < 0)
          error($sformatf("%s has no combined response", own_all[i].name()));
    endfunction
  endclass
endpackage

module ring_stop_tb;
  import ring_model_pkg::*;
  import stop_neighbours_pkg::*;
  import stop_check_pkg::*;

  // CLOCK AND RESET
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic stop_rst = 1'b1;
  logic [2:0] stop_id = 3'd0;
  string test_name = "random";
  int unsigned seed = 1;
  int cyc = -100;
  bit running = 0;
  int watchdog_limit = 30000;

  // RING PORTS
  logic [1:0] req_in_valid, req_in_reserve, req_in_parity;
  logic [223:0] req_in_data;
  logic [27:0] req_in_outcome;
  wire [1:0] req_out_valid, req_out_reserve, req_out_parity;
  wire [223:0] req_out_data;
  wire [27:0] req_out_outcome;
  logic [1:0] presp_in_valid, presp_in_reserve, presp_in_parity;
  logic [79:0] presp_in_data;
  wire [1:0] presp_out_valid, presp_out_reserve, presp_out_parity;
  wire [79:0] presp_out_data;
  // AGENT PORTS
  logic [1:0] agt_req_valid;
  logic [201:0] agt_req_data;
  wire [1:0] agt_req_credit;
  wire [1:0] agt_snoop_valid;
  wire [207:0] agt_snoop_data;
  wire [11:0] agt_snoop_handle;
  logic [1:0] agt_snoop_credit;
  logic [1:0] agt_lresp_valid;
  logic [11:0] agt_lresp_handle;
  logic [23:0] agt_lresp_data;
  wire [1:0] agt_lresp_credit;
  wire [3:0] agt_lresp_claim;
  wire [1:0] agt_cresp_valid;
  wire [31:0] agt_cresp_data;
  logic [1:0] agt_cresp_credit;
  wire [1:0] agt_ocm_valid;
  wire [23:0] agt_ocm_data;
  wire [1:0] agt_ocm_back;
  // CONFIGURATION, STATUS, TEST
  logic cfg_snoop_en = 1'b1;
  logic cfg_inj_arm = 1'b0, cfg_inj_rail = 1'b0, cfg_inj_presp = 1'b0;
  logic [6:0] cfg_inj_bit_a = '0, cfg_inj_bit_b = '0;
  logic cfg_inj_en_a = 1'b0, cfg_inj_en_b = 1'b0, cfg_inj_ctl = 1'b0;
  wire sts_idle;
  wire [1:0] sts_ce, sts_mce, sts_timeout;
  logic scan_en = 1'b0, test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  ring_stop dut (
    .clk(clk), .stop_rst(stop_rst), .stop_id(stop_id),
    .req_in_valid(req_in_valid), .req_in_reserve(req_in_reserve), .req_in_parity(req_in_parity),
    .req_in_data(req_in_data), .req_in_outcome(req_in_outcome),
    .req_out_valid(req_out_valid), .req_out_reserve(req_out_reserve), .req_out_parity(req_out_parity),
    .req_out_data(req_out_data), .req_out_outcome(req_out_outcome),
    .presp_in_valid(presp_in_valid), .presp_in_reserve(presp_in_reserve), .presp_in_parity(presp_in_parity),
    .presp_in_data(presp_in_data),
    .presp_out_valid(presp_out_valid), .presp_out_reserve(presp_out_reserve), .presp_out_parity(presp_out_parity),
    .presp_out_data(presp_out_data),
    .agt_req_valid(agt_req_valid), .agt_req_data(agt_req_data), .agt_req_credit(agt_req_credit),
    .agt_snoop_valid(agt_snoop_valid), .agt_snoop_data(agt_snoop_data), .agt_snoop_handle(agt_snoop_handle),
    .agt_snoop_credit(agt_snoop_credit),
    .agt_lresp_valid(agt_lresp_valid), .agt_lresp_handle(agt_lresp_handle), .agt_lresp_data(agt_lresp_data),
    .agt_lresp_credit(agt_lresp_credit), .agt_lresp_claim(agt_lresp_claim),
    .agt_cresp_valid(agt_cresp_valid), .agt_cresp_data(agt_cresp_data), .agt_cresp_credit(agt_cresp_credit),
    .agt_ocm_valid(agt_ocm_valid), .agt_ocm_data(agt_ocm_data), .agt_ocm_back(agt_ocm_back),
    .cfg_snoop_en(cfg_snoop_en), .cfg_inj_arm(cfg_inj_arm), .cfg_inj_rail(cfg_inj_rail),
    .cfg_inj_presp(cfg_inj_presp), .cfg_inj_bit_a(cfg_inj_bit_a), .cfg_inj_en_a(cfg_inj_en_a),
    .cfg_inj_bit_b(cfg_inj_bit_b), .cfg_inj_en_b(cfg_inj_en_b), .cfg_inj_ctl(cfg_inj_ctl),
    .sts_idle(sts_idle), .sts_ce(sts_ce), .sts_mce(sts_mce), .sts_timeout(sts_timeout),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  neighbours nb[2];
  stop_check chk[2];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic stop_out_t outputs(int r);
    stop_out_t o;
    o.req_out = '{v: req_out_valid[r], rsv: req_out_reserve[r], par: req_out_parity[r], d: req_out_data[r*112 +: 112],
                  oc: req_out_outcome[r*14 +: 14]};
    o.presp_out = '{v: presp_out_valid[r], rsv: presp_out_reserve[r], par: presp_out_parity[r],
                    d: presp_out_data[r*40 +: 40]};
    o.req_credit = agt_req_credit[r];
    o.snoop_v = agt_snoop_valid[r];
    o.snoop_d = agt_snoop_data[r*104 +: 104];
    o.snoop_h = agt_snoop_handle[r*6 +: 6];
    o.lresp_credit = agt_lresp_credit[r];
    o.lresp_claim = agt_lresp_claim[r*2 +: 2];
    o.cresp_v = agt_cresp_valid[r];
    o.cresp_d = agt_cresp_data[r*16 +: 16];
    o.ocm_v = agt_ocm_valid[r];
    o.ocm_d = agt_ocm_data[r*12 +: 12];
    o.ocm_back = agt_ocm_back[r];
    o.sts_ce = sts_ce[r];
    o.sts_mce = sts_mce[r];
    o.sts_timeout = sts_timeout[r];
    return o;
  endfunction

  task automatic drive(int r, rslot_t s, pslot_t p, agent_in_t a);
    req_in_valid[r] = s.v;
    req_in_reserve[r] = s.rsv;
    req_in_parity[r] = s.par;
    req_in_data[r*112 +: 112] = s.d;
    req_in_outcome[r*14 +: 14] = s.oc;
    presp_in_valid[r] = p.v;
    presp_in_reserve[r] = p.rsv;
    presp_in_parity[r] = p.par;
    presp_in_data[r*40 +: 40] = p.d;
    agt_req_valid[r] = a.req_v;
    agt_req_data[r*101 +: 101] = a.req_d;
    agt_snoop_credit[r] = a.snoop_credit;
    agt_lresp_valid[r] = a.lresp_v;
    agt_lresp_handle[r*6 +: 6] = a.lresp_h;
    agt_lresp_data[r*12 +: 12] = a.lresp_d;
    agt_cresp_credit[r] = a.cresp_credit;
  endtask

  int idle_errors = 0;
  int busy_since = 0;

  // Inputs change and outputs are read on the falling edge
  bit arm_req = 0;
  int arm_rail = 0;

  always @(negedge clk) begin
    cfg_inj_arm = arm_req;
    if (arm_req) begin
      chk[arm_rail].inj_pending = 1;
      chk[arm_rail].inj_arm = cyc;
    end
    arm_req = 0;
    if (running) begin
      for (int r = 0; r < 2; r++) begin
        stop_out_t o;
        chk[r].rin[2] = chk[r].rin[1];
        chk[r].rin[1] = chk[r].rin[0];
        chk[r].rin[0] = nb[r].ext[7];
        chk[r].pin[2] = chk[r].pin[1];
        chk[r].pin[1] = chk[r].pin[0];
        chk[r].pin[0] = nb[r].pe[7][1];
        chk[r].stop_in = chk[r].top_now;
        chk[r].corrupt_inputs(cyc);
        drive(r, chk[r].rin[0], chk[r].pin[0], chk[r].stop_in);
        chk[r].snoop_en = cfg_snoop_en;
        o = outputs(r);
        chk[r].cycle(cyc, o);
        nb[r].step(cyc, o.req_out, o.presp_out);
      end
      // sts_idle: never while something of the stop's own is certainly in flight,
      // and always once everything has been quiet for a while
      if (sts_idle && (chk[0].live_entries > 0 || chk[1].live_entries > 0 ||
                       chk[0].launch_pending.size() > 0 || chk[1].launch_pending.size() > 0) &&
          (chk[0].last_activity < cyc - 3 && chk[1].last_activity < cyc - 3)) begin
        idle_errors++;
        if (idle_errors < 5)
          $display("BENCH FAIL cycle %0d: sts_idle high with snoops in the table", cyc);
      end
      if (cyc >= watchdog_limit) begin
        $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cyc);
        $error("watchdog");
        $finish;
      end
      cyc++;
    end
  end

  task automatic wait_cycles(int k);
    repeat (k) @(negedge clk);
  endtask

  task automatic start(int stop);
    stop_id = 3'(stop);
    for (int r = 0; r < 2; r++) begin
      nb[r] = new(stop, r, seed);
      chk[r] = new(stop, r, nb[r], seed);
      drive(r, nb[r].ext[7], nb[r].pe[7][1], chk[r].top_now);
    end
    stop_rst = 1'b1;
    repeat (8) @(negedge clk);
    // cycle 0 ends with the first rising edge at which stop_rst is low
    stop_rst = 1'b0;
    cyc = 0;
    running = 1;
  endtask

  task automatic drain(int limit);
    int quiet_for = 0;
    for (int r = 0; r < 2; r++) begin
      chk[r].own_rate_pct = 0;
      chk[r].hold_snoop_credit = 0;
      chk[r].hold_cresp_credit = 0;
      for (int x = 0; x < 8; x++) nb[r].rate_pct[x] = 0;
    end
    while (quiet_for < 40 && limit > 0) begin
      @(negedge clk);
      limit--;
      if (chk[0].quiet() && chk[1].quiet()) quiet_for++;
      else quiet_for = 0;
    end
    if (limit == 0)
      $display("BENCH FAIL drain did not finish");
    wait_cycles(20);
  endtask

  // RUNS
  task automatic run_latency();
    int t0;
    start(2);
    for (int r = 0; r < 2; r++) begin
      chk[r].force_delay = WINDOW;
      nb[r].pct_shared = 0; nb[r].pct_owner = 0; nb[r].pct_retry = 0;
    end
    wait_cycles(40);
    // one own request per rail into the idle ring
    t0 = cyc + 1;
    chk[0].queue_own(t0);
    chk[1].queue_own(t0 + 3);
    wait_cycles(60);
    for (int r = 0; r < 2; r++)
      foreach (chk[r].own_all[i]) begin
        req_c q = chk[r].own_all[i];
        $display("reached latency rail %0d request to combined response %0d cycles, to ocm_back %0d", r,
                 q.cresp - q.top_cycle, q.back - q.top_cycle);
        if (q.cresp - q.top_cycle != 28 || q.back - q.top_cycle != 37) begin
          $display("BENCH FAIL uncontended latency %0d / %0d, expected 28 / 37", q.cresp - q.top_cycle, q.back - q.top_cycle);
          chk[r].errors++;
        end
      end
    // the stop as last snooper, answered in the last window cycle, and merges answered late
    for (int k = 1; k < 8; k++) begin
      void'(nb[0].new_request((2 + k) % 8, cyc + 2));
      void'(nb[1].new_request((2 + k) % 8, cyc + 2));
      wait_cycles(40);
    end
    // every home slot of both rails, one request per stop
    for (int x = 0; x < 8; x++) begin
      if (x != 2) begin
        void'(nb[0].new_request(x, cyc + 2));
        void'(nb[1].new_request(x, cyc + 5));
      end
    end
    chk[0].queue_own(cyc + 1);
    chk[1].queue_own(cyc + 1);
    wait_cycles(80);
  endtask

  task automatic set_random(int r, int rate, int own_rate);
    for (int x = 0; x < 8; x++) nb[r].rate_pct[x] = (x == stop_id) ? 0 : rate;
    chk[r].own_rate_pct = own_rate;
    chk[r].pct_claim = 25;
    chk[r].pct_junk = 50;
    chk[r].answer_min = 0;
    chk[r].answer_max = 4;
    nb[r].pct_crossing = 5;
    nb[r].pct_win = 3;
    nb[r].pct_error = 2;
    nb[r].pct_timeout = 2;
    nb[r].pct_nocredit = 2;
  endtask

  task automatic run_random(int stop, int cycles);
    start(stop);
    for (int r = 0; r < 2; r++) begin
      set_random(r, 8, 20);
      chk[r].pct_late = 3;
      chk[r].pct_twice = 3;
      chk[r].pct_silent = 3;
      chk[r].pct_err = 3;
      chk[r].tag_gap = r;  // rail 1 reuses tags at once, so older records decide
    end
    for (int c = 0; c < cycles; c += 100) begin
      wait_cycles(100);
      for (int r = 0; r < 2; r++) begin
        chk[r].hold_snoop_credit = (nb[r].random() % 4) == 0;
        chk[r].hold_cresp_credit = (nb[r].random() % 4) == 0;
      end
    end
  endtask

  task automatic run_saturate(int stop, int cycles);
    start(stop);
    for (int r = 0; r < 2; r++) begin
      for (int x = 0; x < 8; x++) begin
        nb[r].rate_pct[x] = 100;
        nb[r].pend_max[x] = 4;
      end
      nb[r].rate_pct[stop] = 0;
      chk[r].own_rate_pct = 100;
      chk[r].own_pend_max = 8;
      chk[r].force_delay = WINDOW;
      chk[r].pct_claim = 20;
      chk[r].pct_junk = 50;
      chk[r].tag_gap = 0;
    end
    wait_cycles(cycles);
  endtask

  // The configuration changes between edges, so the bench and the stop see it from the same cycle
  task automatic set_snoop_enable(bit enable);
    @(posedge clk);
    #(period_ns / 4.0);
    cfg_snoop_en = enable;
  endtask

  task automatic run_disabled();
    start(6);
    for (int r = 0; r < 2; r++) set_random(r, 10, 10);
    wait_cycles(300);
    set_snoop_enable(1'b0);
    wait_cycles(300);
    set_snoop_enable(1'b1);
    for (int r = 0; r < 2; r++) begin
      chk[r].hold_snoop_credit = 1;
      chk[r].pct_silent = 30;
    end
    wait_cycles(300);
  endtask


  // Request-rail reservation: the home slot reserved while the head waits, then
  // left unused because the head went into another slot (models note,
  // Reservation left on an unused home slot)
  task automatic run_reserve_release();
    start(3);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int set0 = chk[0].req_reserve_set + chk[1].req_reserve_set;
      int limit = 400;
      for (int r = 0; r < 2; r++) begin
        for (int x = 0; x < 8; x++) begin
          nb[r].rate_pct[x] = (x == 3) ? 0 : 100;
          nb[r].pend_max[x] = 4;
        end
        nb[r].borrow_from_arrival = 1;
        chk[r].own_rate_pct = 0;
      end
      wait_cycles(120);
      chk[0].queue_own(cyc + 1);
      chk[1].queue_own(cyc + 1);
      while (chk[0].req_reserve_set + chk[1].req_reserve_set == set0 && limit > 0) begin
        wait_cycles(1);
        limit--;
      end
      // the other agents stop presenting; free slots come round
      for (int r = 0; r < 2; r++) begin
        for (int x = 0; x < 8; x++) nb[r].rate_pct[x] = 0;
        nb[r].clear_queues();
      end
      wait_cycles(100);
      if (chk[0].req_reserve_released > 0 && chk[1].req_reserve_released > 0)
        break;
    end
  endtask

  // Partial-response reservation and the launch queue: the other stops saturate
  // the rails, the stop under test sends nothing of its own (so frees no
  // response slot), and the next stop inserts in bursts after holding its
  // combined-response credits.
  task automatic run_presp_reserve();
    int up;
    start(4);
    up = 5;
    for (int r = 0; r < 2; r++) begin
      for (int x = 0; x < 8; x++) begin
        nb[r].rate_pct[x] = (x == 4) ? 0 : 100;
        nb[r].pend_max[x] = 4;
      end
      nb[r].borrow_from_arrival = 1;
      chk[r].own_rate_pct = 0;
      chk[r].force_delay = WINDOW;
    end
    for (int k = 0; k < 12; k++) begin
      for (int r = 0; r < 2; r++) nb[r].cresp_hold[up] = 1;
      wait_cycles(70);
      for (int r = 0; r < 2; r++) nb[r].cresp_hold[up] = 0;
      wait_cycles(60);
    end
  endtask

  // Own-request records: six requests held outstanding by withheld
  // combined-response credits, the queue full behind them, then the credits
  // returned so that new requests are inserted while the six records are in
  // their last 15 cycles.
  task automatic run_records();
    start(1);
    chk[0].trace = $test$plusargs("trace");
    for (int r = 0; r < 2; r++) begin
      for (int x = 0; x < 8; x++) nb[r].rate_pct[x] = (x == 1) ? 0 : 4;
      chk[r].tag_gap = 0;
      chk[r].pct_claim = 30;
    end
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 2; r++) begin
        chk[r].hold_cresp_credit = 1;
        for (int i = 0; i < 16; i++) chk[r].queue_own(cyc + 1);
      end
      wait_cycles(120);
      for (int r = 0; r < 2; r++) begin
        chk[r].hold_cresp_credit = 0;
        chk[r].own_rate_pct = 100;
        chk[r].own_pend_max = 6;
      end
      wait_cycles(60);
      for (int r = 0; r < 2; r++) chk[r].own_rate_pct = 0;
      wait_cycles(100);
    end
  endtask

  // Late answer under a reused handle: snoops whose last snooper is the stop
  // under test, half of them left unanswered and answered one cycle after the
  // window, while the next stop inserts in quick succession.
  task automatic run_late_answer();
    start(2);
    for (int r = 0; r < 2; r++) begin
      for (int x = 0; x < 8; x++) nb[r].rate_pct[x] = (x == 3) ? 70 : ((x == 2) ? 0 : 6);
      nb[r].borrow_from_arrival = 1;
      chk[r].pct_late_last = 50;
      chk[r].own_rate_pct = 5;
      chk[r].answer_min = 0;
      chk[r].answer_max = 4;
    end
    wait_cycles(2500);
  endtask

  // Greatest table occupancy: the other stops insert in bursts at full rate,
  // every answer comes in the last window cycle, and the stop's own requests
  // are held by withheld combined-response credits.
  task automatic run_table_max();
    start(0);
    for (int r = 0; r < 2; r++) begin
      for (int x = 0; x < 8; x++) begin
        nb[r].rate_pct[x] = (x == 0) ? 0 : 100;
        nb[r].pend_max[x] = 4;
      end
      nb[r].borrow_from_arrival = 1;
      chk[r].force_delay = WINDOW;
      chk[r].own_rate_pct = 100;
      chk[r].own_pend_max = 4;
    end
    for (int k = 0; k < 10; k++) begin
      for (int r = 0; r < 2; r++) begin
        chk[r].hold_cresp_credit = 1;
        for (int x = 1; x < 8; x++) nb[r].cresp_hold[x] = (k % 2) == 0;
      end
      wait_cycles(90);
      for (int r = 0; r < 2; r++) begin
        chk[r].hold_cresp_credit = 0;
        for (int x = 1; x < 8; x++) nb[r].cresp_hold[x] = 0;
      end
      wait_cycles(60);
    end
  endtask


  // Errors on the arriving messages and the stop's own error injection
  task automatic run_errors();
    start(5);
    for (int r = 0; r < 2; r++) begin
      set_random(r, 10, 15);
      chk[r].trace = $test$plusargs("trace");
      chk[r].oc_any = $test$plusargs("oc_any");
      nb[r].tolerate_errors = 1;
      chk[r].pct_flip_req = 4;
      chk[r].pct_double_req = 1;
      chk[r].pct_flip_presp = 4;
      chk[r].pct_flip_ctl = 1;
      chk[r].pct_flip_oc = 0;
    end
    for (int k = 0; k < 40; k++) begin
      int r = k % 2;
      bit presp = (k / 2) % 2;
      bit ctl = (k % 7) == 3;
      int b = nb[r].random() % (presp ? 40 : 112);
      wait_cycles(30);
      if (presp == 0 && b >= 101 && b < 104) b = b - 10;   // originator bits are read raw downstream
      if (presp == 1 && b < 11) b = b + 11;
      @(posedge clk);
      #(period_ns / 4.0);
      cfg_inj_rail = 1'(r);
      cfg_inj_presp = presp;
      cfg_inj_bit_a = 7'(b);
      cfg_inj_en_a = !ctl;
      cfg_inj_en_b = 1'b0;
      cfg_inj_ctl = ctl;
      chk[r].inj_presp = presp;
      chk[r].inj_ctl = ctl;
      chk[r].inj_bit = b;
      arm_rail = r;
      arm_req = 1;
    end
    for (int r = 0; r < 2; r++) begin
      chk[r].pct_flip_req = 0;
      chk[r].pct_double_req = 0;
      chk[r].pct_flip_presp = 0;
      chk[r].pct_flip_ctl = 0;
      chk[r].pct_flip_oc = 0;
    end
  endtask


  // Outcomes with a parity error in the side band: the stop gives none of them
  // to its agent (specification, Resolution and outcomes)
  task automatic run_outcome_parity();
    start(5);
    for (int r = 0; r < 2; r++) begin
      set_random(r, 10, 15);
      nb[r].tolerate_errors = 1;
      chk[r].pct_flip_oc = 30;
      chk[r].oc_any = 1;
    end
    wait_cycles(600);
    for (int r = 0; r < 2; r++) chk[r].pct_flip_oc = 0;
  endtask


  // Outcome queue: the last snooper of the stop's requests sends nothing of its
  // own, so its launches starve under saturation and the stop's responses come
  // back in bursts while the other stops' outcomes keep the side bands busy.
  // The agent claims every snoop with the tag of its latest request, so snoops
  // that arrive while a granted outcome is held back are judged (the second run
  // of the granted-claim case of the models note).
  task automatic run_outcome_queue();
    start(7);
    for (int r = 0; r < 2; r++) begin
      for (int x = 0; x < 8; x++) begin
        nb[r].rate_pct[x] = (x == 7 || x == 6) ? 0 : 100;
        nb[r].pend_max[x] = 4;
      end
      nb[r].borrow_from_arrival = 1;
      nb[r].force_own_granted = 1;
      chk[r].own_rate_pct = 100;
      chk[r].own_pend_max = 6;
      chk[r].pct_claim = 100;
      chk[r].tag_gap = 0;
    end
    wait_cycles(2000);
  endtask

  // Request-rail reservation with neighbours that keep the insertion rules. Stops
  // with nothing outstanding borrow the home slot of the stop under test on three
  // laps in a row while its second request waits at the head, and all the other
  // slots pass it full on the lap in which it may borrow. In the first round the
  // reserved slot comes back and is taken, in the second the head borrows a slot
  // freed after the reservation and the reservation is released unused.
  task automatic run_reserve_legal();
    start(4);
    for (int round = 0; round < 2; round++) begin
      int h = cyc + 24;

      // h is a cycle in which every stop inserts into its home slot
      h += (7 - h % 8 + 8) % 8;
      for (int r = 0; r < 2; r++) begin
        // first own request borrows a free slot, the second waits from cycle h
        chk[r].queue_own(h - 2);
        chk[r].queue_own(h - 1);

        // borrowers of the home slot of the stop under test, one lap each
        void'(nb[r].new_request((stop_id + 2) % 8, h - 6));
        void'(nb[r].new_request((stop_id + 3) % 8, h + 3));
        void'(nb[r].new_request((stop_id + 4) % 8, h + 12));

        // the next stop fills the slot of the third borrower, which stays idle
        void'(nb[r].new_request((stop_id + 1) % 8, h + 5));

        // home slots full on the next two laps
        for (int k = 1; k < 8; k++) begin
          if (k != 4)
            void'(nb[r].new_request((stop_id + k) % 8, h + 8));
          if (round == 0 || k < 5)
            void'(nb[r].new_request((stop_id + k) % 8, h + 16));
        end
      end
      wait_cycles(h + 150 - cyc);
    end

    // the traffic is fixed, so each round must reserve exactly once
    for (int r = 0; r < 2; r++)
      if (chk[r].req_reserve_set != 2 || chk[r].req_reserve_taken != 1 || chk[r].req_reserve_released != 1) begin
        $display("BENCH FAIL rail %0d: home slot reserved %0d times, taken %0d, released %0d, expected 2, 1 and 1", r,
                 chk[r].req_reserve_set, chk[r].req_reserve_taken, chk[r].req_reserve_released);
        chk[r].errors++;
      end
  endtask

  task automatic report(string what, int r0, int r1);
    $display("reached %s %0d %0d (rail 0, rail 1)", what, r0, r1);
  endtask

  initial begin
    int errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "latency": run_latency();
      "random": run_random((seed * 3 + 2) % 8, 3000);
      "saturate": run_saturate(6, 3000);
      "disabled": run_disabled();
      "reserve_release": run_reserve_release();
      "presp_reserve": run_presp_reserve();
      "records": run_records();
      "outcome_queue": run_outcome_queue();
      "late_answer": run_late_answer();
      "table_max": run_table_max();
      "errors": run_errors();
      "outcome_parity": run_outcome_parity();
      "reserve_legal": run_reserve_legal();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    drain(3000);
    errors = idle_errors;
    for (int r = 0; r < 2; r++) begin
      chk[r].final_checks(cyc);
      errors += chk[r].errors + nb[r].errors;
    end
    if (!sts_idle) begin
      $display("BENCH FAIL sts_idle low after the drain");
      errors++;
    end
    report("table_occupancy", chk[0].max_table, chk[1].max_table);
    report("table_occupancy_with_own_requests", chk[0].max_table_with_own, chk[1].max_table_with_own);
    report("records", chk[0].max_records, chk[1].max_records);
    report("outstanding", chk[0].max_outstanding, chk[1].max_outstanding);
    report("launch_queue", chk[0].max_launch, chk[1].max_launch);
    report("launch_wait", chk[0].max_launch_wait, chk[1].max_launch_wait);
    report("outcome_queue", chk[0].max_outcome_q, chk[1].max_outcome_q);
    report("outcome_wait", chk[0].max_outcome_wait, chk[1].max_outcome_wait);
    report("cresp_queue", chk[0].max_cresp_q, chk[1].max_cresp_q);
    report("request_reserve_set", chk[0].req_reserve_set, chk[1].req_reserve_set);
    report("request_reserve_released", chk[0].req_reserve_released, chk[1].req_reserve_released);
    report("presp_reserve_set", chk[0].presp_reserve_set, chk[1].presp_reserve_set);
    report("presp_reserve_taken", chk[0].presp_reserve_taken, chk[1].presp_reserve_taken);
    report("launches_answered_in_last_window_cycle", chk[0].last_window_launches, chk[1].last_window_launches);
    report("claims_checked", chk[0].claims_checked, chk[1].claims_checked);
    report("claims_unjudged", chk[0].claims_unjudged, chk[1].claims_unjudged);
    report("claims_win", chk[0].claim_kinds[2], chk[1].claim_kinds[2]);
    report("claims_crossing", chk[0].claim_kinds[1], chk[1].claim_kinds[1]);
    report("claims_decided_by_older_record", chk[0].older_record_decided, chk[1].older_record_decided);
    report("win_after_granted_cresp", chk[0].win_after_cresp, chk[1].win_after_cresp);
    report("late_answers_on_reused_handle", chk[0].late_reused_handle, chk[1].late_reused_handle);
    report("request_reserve_taken", chk[0].req_reserve_taken, chk[1].req_reserve_taken);
    report("late_answers_discarded", chk[0].late_discarded, chk[1].late_discarded);
    report("second_answers_discarded", chk[0].twice_discarded, chk[1].twice_discarded);
    report("corrected_error_pulses", chk[0].ce_seen, chk[1].ce_seen);
    report("machine_check_pulses", chk[0].mce_seen, chk[1].mce_seen);
    report("uncorrectable_snoops", chk[0].poisoned_seen, chk[1].poisoned_seen);
    report("injections_seen", chk[0].inj_seen, chk[1].inj_seen);
    report("timeouts", chk[0].timeouts_seen, chk[1].timeouts_seen);
    report("snoops", chk[0].snoops_total, chk[1].snoops_total);
    report("cresps", chk[0].cresps_total, chk[1].cresps_total);
    report("granted", chk[0].granted_total, chk[1].granted_total);
    report("merges", chk[0].merges, chk[1].merges);
    report("launches", chk[0].launches, chk[1].launches);
    $display("SUMMARY test %s, %0d cycles, %0d errors", test_name, cyc, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end
endmodule
