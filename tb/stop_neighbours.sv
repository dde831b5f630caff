package stop_neighbours_pkg;
  import ring_model_pkg::*;

  // SLOTS AS THEY CROSS A STOP EDGE
  typedef struct packed {
    logic         v;
    logic         rsv;
    logic         par;
    logic [111:0] d;
    logic [13:0]  oc;
  } rslot_t;

  typedef struct packed {
    logic        v;
    logic        rsv;
    logic        par;
    logic [39:0] d;
  } pslot_t;

  // Local response of one stop to one request
  localparam int LOCAL_ANSWER = 0;    // the agent's answer with its qualified claim
  localparam int LOCAL_NOCREDIT = 1;  // no snoop credit: retry
  localparam int LOCAL_TIMEOUT = 2;   // no answer inside the window: retry and timeout
  localparam int LOCAL_DISABLED = 3;  // delivery disabled: null

  typedef struct {
    int kind;
    int code;
    int claim;
    bit err;
    bit uncertain;      // claim judgement left open: crossing and win bits are not compared
  } local_t;

  localparam logic [13:0] EMPTY_OUTCOME = 14'h2000;

  // CHECK CODE (interface note, Messages)
  // Data bits fill the codeword positions 1, 2, 3 ... that are not powers of two;
  // check bit i is the XOR of the data bits whose position has bit i set, and the
  // last check bit covers all data and check bits.
  function automatic logic [7:0] secded_check(logic [127:0] d, int k, int r);
    logic [7:0] c = '0;
    int pos = 1;
    for (int i = 0; i < k; i++) begin
      while ((pos & (pos - 1)) == 0) pos++;
      if (d[i])
        for (int b = 0; b < r; b++)
          if (pos[b]) c[b] = ~c[b];
      pos++;
    end
    c[r] = ^d ^ (^c);
    return c;
  endfunction

  // status: 0 clean, 1 single error corrected, 2 uncorrectable
  function automatic void secded_decode(input logic [127:0] d, input logic [7:0] c, input int k, input int r,
                                        output logic [127:0] fixed, output int status);
    int syn = 0;
    int pos = 1;
    int flip = -1;
    bit overall;
    fixed = d;
    for (int i = 0; i < k; i++) begin
      while ((pos & (pos - 1)) == 0) pos++;
      if (d[i]) syn ^= pos;
      pos++;
    end
    for (int b = 0; b < r; b++)
      if (c[b]) syn ^= (1 << b);
    overall = ^d;
    for (int b = 0; b <= r; b++)
      overall ^= c[b];
    if (syn == 0 && !overall) begin
      status = 0;
      return;
    end
    if (!overall) begin
      status = 2;
      return;
    end
    status = 1;
    if (syn == 0 || (syn & (syn - 1)) == 0)
      return;           // a check bit
    pos = 1;
    for (int i = 0; i < k; i++) begin
      while ((pos & (pos - 1)) == 0) pos++;
      if (pos == syn) flip = i;
      pos++;
    end
    if (flip < 0)
      status = 2;
    else
      fixed[flip] = ~fixed[flip];
  endfunction

  function automatic logic [111:0] encode_request(logic [103:0] bits);
    logic [7:0] c = secded_check({24'd0, bits}, 104, 7);
    return {c, bits};
  endfunction

  function automatic logic [39:0] encode_presp(logic [32:0] bits);
    logic [7:0] c = secded_check({95'd0, bits}, 33, 6);
    return {c[6:0], bits};
  endfunction

  function automatic void decode_request(input logic [111:0] raw, output logic [103:0] bits, output int status);
    logic [127:0] fixed;
    secded_decode({24'd0, raw[103:0]}, raw[111:104], 104, 7, fixed, status);
    bits = fixed[103:0];
  endfunction

  function automatic void decode_presp(input logic [39:0] raw, output logic [32:0] bits, output int status);
    logic [127:0] fixed;
    secded_decode({95'd0, raw[32:0]}, {1'b0, raw[39:33]}, 33, 6, fixed, status);
    bits = fixed[32:0];
  endfunction

  function automatic logic [13:0] make_outcome(int orig, int tag, bit granted);
    logic [12:0] b = {8'(tag), 3'(orig), granted, 1'b1};
    return {~(^b), b};
  endfunction

  // Folds one stop's local response into a partial response (specification,
  // Snoop delivery and Combined responses of the interface note).
  function automatic logic [32:0] fold(logic [32:0] p, int stop, local_t l);
    case (l.kind)
      LOCAL_NOCREDIT: p[16] = 1'b1;
      LOCAL_TIMEOUT: begin
        p[16] = 1'b1;
        p[27] = 1'b1;
      end
      LOCAL_DISABLED: ;
      default: begin
        if (l.claim == CLAIM_WIN) begin
          p[17] = 1'b1;
          p[16] = 1'b1;
        end else begin
          if (l.code == CODE_SHARED)
            p[11] = 1'b1;
          if (l.code == CODE_OWNER) begin
            if (p[12])
              p[26] = 1'b1;
            p[12] = 1'b1;
            p[15:13] = 3'(stop);
          end
          if (l.claim == CLAIM_CROSSING)
            p[18 + stop] = 1'b1;
        end
        if (l.code == CODE_RETRY)
          p[16] = 1'b1;
        if (l.err)
          p[26] = 1'b1;
      end
    endcase
    return p;
  endfunction

  function automatic logic [32:0] fresh_presp(int orig, int tag);
    logic [32:0] p = '0;
    p[7:0] = 8'(tag);
    p[10:8] = 3'(orig);
    return p;
  endfunction

  // Combined response from the partial response that reaches the originator
  function automatic logic [15:0] resolve(logic [32:0] p, int stop);
    logic [7:0] lower = 8'((1 << stop) - 1);
    bit granted = !p[16] && !p[17] && !p[26] && ((p[25:18] & lower) == 0);
    return {p[27], p[26], p[15:13], p[12], p[11], granted, p[7:0]};
  endfunction

  // ONE REQUEST
  class req_c;
    int rail;
    int orig;
    int tag;
    logic [103:0] bits;
    int ins = -1;           // cycle in which the originator loaded its slot register
    int avail = -1;         // first cycle in which the originator's queue holds it
    // local responses of the other stops, decided when the request passes them
    local_t ans[8];
    bit snooped[8];
    // at the stop under test
    int cap = -1;           // cycle in which it arrived on req_in
    int deliv = -1;         // snoop valid at the output
    int handle = -1;
    bit snoop_en = 1;
    int left = -1;          // its partial response left the stop, or was launched
    local_t dut;            // local response at the stop under test, once answered
    bit dut_answered = 0;
    int answer_top = -1;    // cycle of the accepted answer at the top's input
    bit last_here = 0;      // the stop under test is its last snooper
    bit poisoned = 0;       // uncorrectable on arrival
    // own requests of the stop under test
    int top_cycle = -1;     // valid at the top's input
    int arrive = -1;        // at the stop's input
    int resolved = -1;      // its partial response on presp_in
    logic [15:0] exp_cresp;
    int cresp = -1;         // combined response valid at the output
    int ocm = -1;           // its outcome first on req_out_outcome
    int back = -1;          // ocm_back pulse
    bit granted = 0;
    int line = -1;
    // other stops' requests
    int done_at = -1;       // combined response delivered to the originator's agent
    bit fin = 0;

    function string name();
      return $sformatf("rail %0d request %0d.%0d", rail, orig, tag);
    endfunction
  endclass

  typedef struct {
    req_c r;
    int cap;
  } launch_t;

  typedef struct {
    req_c r;
    int ready;
  } outcome_t;

  // THE SEVEN OTHER STOPS OF ONE RAIL
  class neighbours;
    int S;
    int rail;
    int req_phase = 0;      // slot number at the stop under test = (S - cycle + req_phase) mod 8
    int presp_phase = 0;    // slot number at position p = (p + cycle + presp_phase) mod 16
    int errors = 0;
    int unsigned rng;

    // slot registers of stops S+1 .. S+7 on the request rail
    rslot_t ext[8];
    // stage registers of stops S-1 .. S-7 on the partial-response rail, [j][0] stage 1, [j][1] stage 2
    pslot_t pe[8][2];

    // per stop
    req_c q[8][$];
    int head_since[8];
    int outstanding[8];
    launch_t launches[8][$];
    outcome_t ocq[8][$];
    int next_tag[8];
    int launch_wait_max[8];
    int outcome_wait_max[8];

    // traffic and answer policy, per stop
    int rate_pct[8];        // chance per cycle that the stop's agent presents a request
    int pend_max[8];        // requests waiting at the agent and in the queue
    bit borrow_from_arrival = 0;  // a queued request counts its wait from its arrival, not from reaching the head
    int pct_shared = 20, pct_owner = 5, pct_retry = 5;
    int pct_crossing = 0, pct_win = 0, pct_error = 0, pct_timeout = 0, pct_nocredit = 0;
    bit force_own_granted = 0;    // answers to the stop under test's requests never stop a grant
    bit force_own_retried = 0;    // one stop always answers retry to the stop under test's requests
    bit stop_active[8];
    bit tolerate_errors = 0;  // error runs: bad parity and uncorrectable messages from the stop under test are expected
    bit cresp_hold[8];      // the stop's agent keeps its combined-response credits
    req_c held[8][$];

    // the requests in flight, by originator and tag
    req_c registry[int];
    int created = 0;
    int finished = 0;

    function new(int stop, int r, int unsigned seed);
      S = stop;
      rail = r;
      rng = seed * 7919 + r * 104729 + 1;
      for (int k = 0; k < 8; k++) begin
        ext[k] = '{v: 0, rsv: 0, par: 1, d: '0, oc: EMPTY_OUTCOME};
        pe[k][0] = '{v: 0, rsv: 0, par: 1, d: '0};
        pe[k][1] = '{v: 0, rsv: 0, par: 1, d: '0};
        head_since[k] = 0;
        outstanding[k] = 0;
        next_tag[k] = 0;
        rate_pct[k] = 0;
        pend_max[k] = 4;
        stop_active[k] = 1;
        cresp_hold[k] = 0;
        launch_wait_max[k] = 0;
        outcome_wait_max[k] = 0;
      end
    endfunction

    function void error(string text);
      errors++;
      $display("BENCH FAIL model rail %0d: %s", rail, text);
    endfunction

    function int unsigned random();
      rng = rng * 1103515245 + 12345;
      return (rng >> 8) & 32'h00ff_ffff;
    endfunction

    function bit chance(int pct);
      return (random() % 100) < pct;
    endfunction

    function int key(int orig, int tag);
      return (orig << 8) | tag;
    endfunction

    function int req_slot(int stop, int cycle);
      return ((stop - cycle + req_phase) % 8 + 8 * 64) % 8;
    endfunction

    function int presp_slot(int pos, int cycle);
      return ((pos + cycle + presp_phase) % 16 + 16) % 16;
    endfunction

    function req_c lookup(int orig, int tag, string where);
      int k = key(orig, tag);
      if (!registry.exists(k)) begin
        error($sformatf("%s: no request %0d.%0d in flight", where, orig, tag));
        return null;
      end
      return registry[k];
    endfunction

    function void add(req_c r);
      registry[key(r.orig, r.tag)] = r;
    endfunction

    // A new request of another stop, presented to its queue
    function req_c new_request(int x, int avail);
      req_c r = new();
      r.rail = rail;
      r.orig = x;
      r.tag = next_tag[x];
      next_tag[x] = (next_tag[x] + 1) % 256;
      r.bits = '0;
      r.bits[28:0] = 29'(random());
      r.bits[84:29] = {24'(random()), 31'(random()), 1'(rail)};
      r.bits[90:85] = 6'(CMD_READ_SHARED + random() % 2);
      r.bits[92:91] = 2'(random());
      r.bits[100:93] = 8'(r.tag);
      r.bits[103:101] = 3'(x);
      r.avail = avail;
      if (q[x].size() == 0)
        head_since[x] = avail;
      q[x].push_back(r);
      add(r);
      created++;
      return r;
    endfunction

    function local_t decide(req_c r, int x);
      local_t l;
      int pick = random() % 100;
      l.kind = LOCAL_ANSWER;
      l.code = CODE_NULL;
      l.claim = CLAIM_NONE;
      l.err = 0;
      l.uncertain = 0;
      if (chance(pct_nocredit))
        l.kind = LOCAL_NOCREDIT;
      else if (chance(pct_timeout))
        l.kind = LOCAL_TIMEOUT;
      if (pick < pct_shared)
        l.code = CODE_SHARED;
      else if (pick < pct_shared + pct_owner)
        l.code = CODE_OWNER;
      else if (pick < pct_shared + pct_owner + pct_retry)
        l.code = CODE_RETRY;
      pick = random() % 100;
      if (pick < pct_win)
        l.claim = CLAIM_WIN;
      else if (pick < pct_win + pct_crossing)
        l.claim = CLAIM_CROSSING;
      l.err = chance(pct_error);
      if (r.orig == S && force_own_granted) begin
        l.kind = LOCAL_ANSWER;
        l.claim = CLAIM_NONE;
        l.err = 0;
        if (l.code == CODE_RETRY || l.code == CODE_OWNER)
          l.code = CODE_SHARED;
      end
      if (r.orig == S && force_own_retried && x == (S + 4) % 8) begin
        l.kind = LOCAL_ANSWER;
        l.code = CODE_RETRY;
      end
      return l;
    endfunction

    // Request rail: stop x sees slot `in` arrive in cycle n and loads its register
    function rslot_t proc_req(int x, rslot_t in, int n);
      rslot_t out = in;
      int slot = req_slot(x, n + 1);
      bit home = (slot == x);
      bit removed = 0;
      if ((in.par != ~(in.v ^ in.rsv)) && n > 2 && !tolerate_errors)
        error($sformatf("stop %0d: request slot control parity wrong in cycle %0d", x, n));
      // outcome side band
      if (in.oc[0]) begin
        int o = int'(in.oc[4:2]);
        if (o == x)
          error($sformatf("stop %0d: its outcome came back in the side band in cycle %0d", x, n));
        if (o == (x + 1) % 8)
          out.oc = EMPTY_OUTCOME;
      end
      // request
      if (in.v) begin
        logic [103:0] bits;
        int st;
        req_c r;
        decode_request(in.d, bits, st);
        if (st == 2 && !tolerate_errors)
          error($sformatf("stop %0d: uncorrectable request in cycle %0d", x, n));
        if (st == 2)
          bits = in.d[103:0];
        r = lookup(int'(bits[103:101]), int'(bits[100:93]), $sformatf("stop %0d request rail cycle %0d", x, n));
        if (r == null && int'(in.d[103:101]) == (x + 1) % 8) begin
          // removal reads the raw originator bits
          out.v = 0;
          out.d = '0;
          removed = 1;
        end
        if (r != null) begin
          if (r.orig == x)
            error($sformatf("stop %0d: own request %s came back", x, r.name()));
          else begin
            r.ans[x] = decide(r, x);
            r.snooped[x] = 1;
            if (r.orig == (x + 1) % 8) begin
              out.v = 0;
              out.d = '0;
              removed = 1;
              launches[x].push_back('{r: r, cap: n});
            end
          end
        end
      end
      // insertion
      if (!out.v && stop_active[x] && q[x].size() > 0 && q[x][0].avail <= n && outstanding[x] < N_OUT &&
          (!out.rsv || home) && (!removed || home) &&
          (home || outstanding[x] == 0 || n - (borrow_from_arrival ? q[x][0].avail : head_since[x]) >= 8)) begin
        req_c r = q[x].pop_front();
        out.v = 1;
        out.d = encode_request(r.bits);
        if (home)
          out.rsv = 0;
        r.ins = n;
        outstanding[x]++;
        if (q[x].size() > 0)
          head_since[x] = (q[x][0].avail > n + 1) ? q[x][0].avail : n + 1;
      end
      // reservation of the home slot
      if (home) begin
        if (out.v && q[x].size() > 0 && q[x][0].avail <= n && n - head_since[x] >= 16 && outstanding[x] < N_OUT)
          out.rsv = 1;
        else if (!out.v && (q[x].size() == 0 || q[x][0].avail > n))
          out.rsv = 0;
      end
      // outcome placement
      if (!out.oc[0] && ocq[x].size() > 0 && ocq[x][0].ready <= n) begin
        outcome_t o = ocq[x].pop_front();
        int waited = n - o.ready;
        if (waited > outcome_wait_max[x]) outcome_wait_max[x] = waited;
        out.oc = make_outcome(x, o.r.tag, o.r.granted);
        o.r.ocm = n + 1;
        try_finish(o.r, x);
      end
      out.par = ~(out.v ^ out.rsv);
      return out;
    endfunction

    // Partial-response rail, stage 1 of stop x: the response arriving in cycle n
    function pslot_t proc_s1(int x, pslot_t in, int n);
      pslot_t out = in;
      if ((in.par != ~(in.v ^ in.rsv)) && n > 2 && !tolerate_errors)
        error($sformatf("stop %0d: response slot control parity wrong in cycle %0d", x, n));
      if (in.v) begin
        logic [32:0] p;
        int st;
        req_c r;
        decode_presp(in.d, p, st);
        if (st == 2 && !tolerate_errors)
          error($sformatf("stop %0d: uncorrectable partial response in cycle %0d", x, n));
        if (st == 2)
          p = in.d[32:0];
        r = lookup(int'(p[10:8]), int'(p[7:0]), $sformatf("stop %0d response rail cycle %0d", x, n));
        if (r != null && r.orig == x) begin
          logic [15:0] c = resolve(p, x);
          r.granted = c[8];
          r.resolved = n;
          ocq[x].push_back('{r: r, ready: n + 1});
          held[x].push_back(r);
          out.v = 0;
          out.d = '0;
        end else
          out.d = {in.d[39:33], p};
      end
      return out;
    endfunction

    // Stage 2 of stop x: merge the stage-1 response, or launch into a free slot
    function pslot_t proc_s2(int x, pslot_t in, int n);
      pslot_t out = in;
      int slot = presp_slot(2 * x, n + 1);
      bit home = ((slot >> 1) == x);
      bit waiting = 0;
      if (in.v) begin
        logic [32:0] p = in.d[32:0];
        req_c r = lookup(int'(p[10:8]), int'(p[7:0]), $sformatf("stop %0d merge cycle %0d", x, n));
        if (r != null) begin
          if (!r.snooped[x])
            error($sformatf("stop %0d merges %s that it never snooped", x, r.name()));
          out.d = encode_presp(fold(p, x, r.ans[x]));
        end
      end else if (!(in.rsv && !home) && launches[x].size() > 0 && launches[x][0].cap + 6 <= n) begin
        launch_t l = launches[x].pop_front();
        int waited = n - (l.cap + 6);
        if (waited > launch_wait_max[x]) launch_wait_max[x] = waited;
        out.v = 1;
        out.d = encode_presp(fold(fresh_presp(l.r.orig, l.r.tag), x, l.r.ans[x]));
        if (home)
          out.rsv = 0;
      end
      waiting = launches[x].size() > 0 && launches[x][0].cap + 6 + 16 <= n;
      if (home) begin
        if (out.v && waiting)
          out.rsv = 1;
        else if (!out.v && !(launches[x].size() > 0 && launches[x][0].cap + 6 <= n))
          out.rsv = 0;
      end
      out.par = ~(out.v ^ out.rsv);
      return out;
    endfunction

    // A request stays outstanding until its combined response is delivered and its outcome sent
    function void try_finish(req_c r, int x);
      if (r.fin || r.done_at < 0 || r.ocm < 0)
        return;
      r.fin = 1;
      outstanding[x]--;
      registry.delete(key(r.orig, r.tag));
      finished++;
    endfunction

    // Combined responses delivered to the other stops' agents, one per cycle and stop
    function void deliver_cresps(int n);
      for (int x = 0; x < 8; x++)
        if (x != S && !cresp_hold[x] && held[x].size() > 0 && held[x][0].resolved < n) begin
          req_c r = held[x].pop_front();
          r.done_at = n;
          try_finish(r, x);
        end
    endfunction

    // New requests of the other stops' agents
    function void clear_queues();
      for (int x = 0; x < 8; x++)
        while (q[x].size() > 0) begin
          req_c r = q[x].pop_front();
          registry.delete(key(r.orig, r.tag));
        end
    endfunction

    function void generate_traffic(int n);
      for (int k = 1; k < 8; k++) begin
        int x = (S + k) % 8;
        if (rate_pct[x] > 0 && q[x].size() < pend_max[x] && chance(rate_pct[x]))
          void'(new_request(x, n + 2));
      end
    endfunction

    // One cycle: the stop under test drove req_out and presp_out in cycle n.
    // Afterwards ext[7] and pe[7][1] hold what arrives at the stop in cycle n + 1.
    function void step(int n, rslot_t dut_req_out, pslot_t dut_presp_out);
      rslot_t nr[8];
      pslot_t np[8][2];
      generate_traffic(n);
      deliver_cresps(n);
      for (int k = 1; k < 8; k++)
        nr[k] = proc_req((S + k) % 8, (k == 1) ? dut_req_out : ext[k - 1], n);
      for (int j = 1; j < 8; j++) begin
        int x = (S - j + 8) % 8;
        np[j][0] = proc_s1(x, (j == 1) ? dut_presp_out : pe[j - 1][1], n);
        np[j][1] = proc_s2(x, pe[j][0], n);
      end
      for (int k = 1; k < 8; k++)
        ext[k] = nr[k];
      for (int j = 1; j < 8; j++) begin
        pe[j][0] = np[j][0];
        pe[j][1] = np[j][1];
      end
    endfunction

    function bit quiet();
      for (int k = 1; k < 8; k++) begin
        int x = (S + k) % 8;
        if (q[x].size() > 0 || outstanding[x] > 0 || launches[x].size() > 0 || ocq[x].size() > 0)
          return 0;
      end
      for (int k = 1; k < 8; k++)
        if (ext[k].v || ext[k].oc[0] || pe[k][0].v || pe[k][1].v || held[(S + k) % 8].size() > 0)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
