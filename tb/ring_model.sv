// Reference model, agent models and scoreboard of the snoop ring testbench.
package ring_model_pkg;

  // PARAMETERS
  localparam int NUM_STOPS = 8;
  localparam int NUM_RAILS = 2;
  localparam int IFT_DEPTH = 48;
  localparam int N_OUT = IFT_DEPTH / 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int CREDITS = 4;
  localparam int WINDOW = 4;
  localparam int GRACE = 2;
  localparam int LAP = 8;
  localparam int KEEP_CYCLES = 16;      // cycles a request stays in the table after its claim interval closed
  localparam int STOP_RESET_CYCLES = 16;

  localparam int LAST_SNOOP_OFFSET = 8;  // insertion to the last snooper's snoop at the output

  // A credit is never usable before the second cycle after the agent sends it. When a
  // missing snoop is judged, the stop is allowed three more cycles to count it.
  localparam int CREDIT_LAG_MIN = 2;
  localparam int CREDIT_LAG_MAX = 5;

  // TIME BOUNDS
  localparam int OUTCOME_BOUND = 48;    // every outcome delivered, counted from the combined response
  localparam int RESPONSE_BOUND = 3000;

  // ANSWER, CLAIM AND COMMAND CODES
  localparam int CODE_NULL = 0;
  localparam int CODE_SHARED = 1;
  localparam int CODE_OWNER = 2;
  localparam int CODE_RETRY = 3;

  localparam int CLAIM_NONE = 0;
  localparam int CLAIM_CROSSING = 1;
  localparam int CLAIM_WIN = 2;

  localparam int CMD_READ_SHARED = 1;
  localparam int CMD_READ_OWN = 2;
  localparam int CMD_PRIVATE = 5;

  // LINE STATES
  localparam int LINE_INVALID = 0;
  localparam int LINE_SHARED = 1;
  localparam int LINE_MODIFIED = 2;

  localparam int NUM_HOT = 16;         // tracked lines per rail

  // REGISTERS
  localparam logic [11:0] REG_RING_ID = 12'h000;
  localparam logic [11:0] REG_PWR_CTRL = 12'h004;
  localparam logic [11:0] REG_PWR_STATUS = 12'h008;
  localparam logic [11:0] REG_SNOOP_EN = 12'h00C;
  localparam logic [11:0] REG_DRAIN_LIMIT = 12'h010;
  localparam logic [11:0] REG_SETTLE_COUNT = 12'h014;
  localparam logic [11:0] REG_MCHK_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_ERR_INJ = 12'h020;
  localparam logic [11:0] REG_ERR_INJ_GO = 12'h024;
  localparam logic [11:0] REG_CE_COUNT = 12'h040;
  localparam logic [11:0] REG_TIMEOUT_COUNT = 12'h060;

  localparam logic [31:0] RING_ID_VALUE = 32'h5249_0828;

  // REQUEST FIELDS
  localparam int REQ_TAG_LSB = 93;
  localparam int REQ_ORIG_LSB = 101;

  localparam int PRESP_TAG_LSB = 0;
  localparam int PRESP_ORIG_LSB = 8;

  function automatic int ring_distance(int from_stop, int to_stop);
    return (to_stop - from_stop + NUM_STOPS) % NUM_STOPS;
  endfunction

  function automatic int request_key(int rail, int originator, int tag);
    return (rail << 11) | (originator << 8) | tag;
  endfunction

  function automatic string claim_name(int claim);
    case (claim)
      CLAIM_NONE: return "none";
      CLAIM_CROSSING: return "crossing";
      CLAIM_WIN: return "win";
      default: return $sformatf("code %0d", claim);
    endcase
  endfunction

  // ANSWER PLAN FOR ONE SNOOP
  typedef struct {
    int cycle;
    int key;
    int handle;
    logic [11:0] data;
    bit duplicate;
  } answer_t;

  // ANSWER WAITING FOR ITS CREDIT
  typedef struct {
    int cycle;
    int key;
    bit has_claim;
    bit optional;
  } sent_answer_t;

  // REISSUES AND DIRECTED REQUESTS
  typedef struct {
    int cycle;
    logic [55:0] addr;
    int cmd;
    int line;
    int attempt;
    int directed_id;
  } reissue_t;

  typedef struct {
    int cycle;
    logic [55:0] addr;
    int cmd;
    int line;
    int directed_id;
    int ins_expect;
    bit ignore_ready;
  } directed_t;

  // Per-snoop exception for directed tests: delay, forced code, error bit, second answer.
  typedef struct {
    int delay;           // 0 keeps the default, -1 never answers
    int code;            // -1 keeps the agent's own code
    bit error;
    bit duplicate;
    int claim_id;        // -1 keeps the agent's own claim, else claims the directed request's last attempt
  } answer_override_t;

  typedef struct {
    int handle;
    int cycle;
  } pending_handle_t;

  class ring_request;
    int key;
    int stop;
    int rail;
    int tag;
    logic [55:0] addr;
    int cmd;
    int req_class;
    logic [28:0] attrs;
    int line;
    int attempt;
    int directed_id;
    int issue_cycle;
    int ins_cycle;
    int ins_expect;
    int credit_cycle;
    int cresp_cycle;
    logic [15:0] cresp;
    bit granted;
    bit done;
    bit cancelled;
    bit exempt;
    bit poisoned;
    logic [103:0] flips;          // bits an uncorrectable injection flipped, as every snooper must see them
    bit must_ignore;
    bit outcome_waived;
    logic [7:0] enabled;
    logic [7:0] enable_uncertain;
    int deliv_cycle[NUM_STOPS];
    int handle[NUM_STOPS];
    int answer_cycle[NUM_STOPS];
    int answer_code[NUM_STOPS];
    bit answer_claim[NUM_STOPS];
    int answer_claim_tag[NUM_STOPS];
    bit answer_error[NUM_STOPS];
    int qclaim[NUM_STOPS];
    int ocm_cycle[NUM_STOPS];
    bit ocm_granted[NUM_STOPS];
    int outcomes;
    int back_cycle;               // own outcome back at the originator's agent
    int own_version;              // version taken when a granted read for ownership completes

    function new();
      ins_cycle = -1;
      ins_expect = -1;
      credit_cycle = -1;
      cresp_cycle = -1;
      back_cycle = -1;
      own_version = -1;
      directed_id = -1;
      line = -1;
      flips = '0;
      foreach (deliv_cycle[s]) begin
        deliv_cycle[s] = -1;
        handle[s] = -1;
        answer_cycle[s] = -1;
        answer_code[s] = CODE_NULL;
        answer_claim_tag[s] = -1;
        qclaim[s] = -1;
        ocm_cycle[s] = -1;
      end
    endfunction

    function logic [100:0] agent_bits();
      return {tag[7:0], req_class[1:0], cmd[5:0], addr, attrs};
    endfunction

    function string name();
      return $sformatf("request stop %0d rail %0d tag %0d (attempt %0d)", stop, rail, tag, attempt);
    endfunction
  endclass

  typedef struct {
    ring_request snooped;
    ring_request own;
    int stop;
    int observed;
  } claim_check_t;

  class ring_env;

    // RUN STATE
    int now;
    int errors;
    int error_prints;
    int unsigned random_state;
    bit ready;
    bit ready_seen;
    int ready_rise_cycle;
    int ready_fall_cycle;
    bit ring_off;
    bit expect_clean_drain;
    bit lenient;                  // machine-check injections: unknown messages are noted only
    int cancelled_at_rise;

    // CONFIGURATION AS THE RING SHOULD SEE IT
    logic [7:0] snoop_en;
    logic [7:0] snoop_en_uncertain;

    // SAMPLED OUTPUTS
    logic [1:0] s_req_credit[NUM_STOPS];
    logic [1:0] s_snoop_valid[NUM_STOPS];
    logic [207:0] s_snoop_data[NUM_STOPS];
    logic [11:0] s_snoop_handle[NUM_STOPS];
    logic [1:0] s_lresp_credit[NUM_STOPS];
    logic [3:0] s_lresp_claim[NUM_STOPS];
    logic [1:0] s_cresp_valid[NUM_STOPS];
    logic [31:0] s_cresp_data[NUM_STOPS];
    logic [1:0] s_ocm_valid[NUM_STOPS];
    logic [23:0] s_ocm_data[NUM_STOPS];
    logic [1:0] s_ocm_back[NUM_STOPS];

    // DRIVES FOR THE NEXT CYCLE
    logic [1:0] d_req_valid[NUM_STOPS];
    logic [201:0] d_req_data[NUM_STOPS];
    logic [1:0] d_snoop_credit[NUM_STOPS];
    logic [1:0] d_lresp_valid[NUM_STOPS];
    logic [11:0] d_lresp_handle[NUM_STOPS];
    logic [23:0] d_lresp_data[NUM_STOPS];
    logic [1:0] d_cresp_credit[NUM_STOPS];

    // REQUEST TABLE
    ring_request table_by_key[4096];
    ring_request live[$];
    ring_request directed_last[int];
    ring_request directed_first[int];

    // AGENTS
    int req_credits[NUM_STOPS][NUM_RAILS];
    int req_uncredited[NUM_STOPS][NUM_RAILS];
    int lresp_credits[NUM_STOPS][NUM_RAILS];
    int next_tag[NUM_STOPS][NUM_RAILS];
    bit traffic[NUM_STOPS][NUM_RAILS];
    int traffic_start[NUM_STOPS][NUM_RAILS];
    int answer_delay_min[NUM_STOPS][NUM_RAILS];
    int answer_delay_max[NUM_STOPS][NUM_RAILS];
    bit hold_snoop_credit[NUM_STOPS][NUM_RAILS];
    bit hold_cresp_credit[NUM_STOPS][NUM_RAILS];
    int late_answers[NUM_STOPS][NUM_RAILS];     // next snoops answered one cycle after the window
    int error_answers[NUM_STOPS][NUM_RAILS];    // next snoops answered with the error bit
    int issue_period;             // 0 sends whenever a credit is held, N rotates one agent a cycle
    int hot_permille;
    int retry_permille;
    int read_permille;
    answer_t answer_plan[NUM_STOPS][NUM_RAILS][$];
    sent_answer_t answer_sent[NUM_STOPS][NUM_RAILS][$];
    int last_answer_cycle[NUM_STOPS][NUM_RAILS];
    reissue_t reissue[NUM_STOPS][NUM_RAILS][$];
    directed_t directed[NUM_STOPS][NUM_RAILS][$];
    answer_override_t overrides[int];
    bit directed_exempt[int];
    bit directed_poisoned[int];
    logic [103:0] directed_flips[int];
    pending_handle_t pending_handles[NUM_STOPS][NUM_RAILS][$];
    ring_request back_waiting[NUM_STOPS][NUM_RAILS][$];
    int back_early[NUM_STOPS][NUM_RAILS][$];

    // CREDITS THE STOP HOLDS, AS THE AGENT RETURNS THEM
    int snoop_due[NUM_STOPS][NUM_RAILS][$];
    int snoop_sent[NUM_STOPS][NUM_RAILS][$];
    int snoop_matured[NUM_STOPS][NUM_RAILS];
    int snoop_late[NUM_STOPS][NUM_RAILS][$];
    int snoop_matured_late[NUM_STOPS][NUM_RAILS];
    int snoop_delivered[NUM_STOPS][NUM_RAILS];
    int snoop_held[NUM_STOPS][NUM_RAILS];
    int snoop_starved_cycle[NUM_STOPS][NUM_RAILS];
    int cresp_due[NUM_STOPS][NUM_RAILS][$];
    int cresp_sent[NUM_STOPS][NUM_RAILS][$];
    int cresp_matured[NUM_STOPS][NUM_RAILS];
    int cresp_delivered[NUM_STOPS][NUM_RAILS];
    int cresp_held[NUM_STOPS][NUM_RAILS];

    // LINES
    int line_state[NUM_STOPS][NUM_RAILS][NUM_HOT];
    int line_version[NUM_STOPS][NUM_RAILS][NUM_HOT];
    int line_own_key[NUM_STOPS][NUM_RAILS][NUM_HOT];
    bit line_waiting[NUM_STOPS][NUM_RAILS][NUM_HOT];
    int ref_version[NUM_RAILS][NUM_HOT];
    int ref_owner[NUM_RAILS][NUM_HOT];
    int settle_cycle[NUM_RAILS][NUM_HOT];
    int grants_on_line[NUM_RAILS][NUM_HOT];

    claim_check_t claim_checks[$];
    int claims_checked;
    int claims_unchecked;
    int claim_kinds[3];

    // COUNTS
    int timeouts_expected[NUM_STOPS];
    int cresps_total;
    int granted_total;
    int retried_total;
    int snoops_total;
    int window_start;
    int window_end;
    int window_cresps;
    int window_snoops;
    int first_after_rise;
    int taken_in_fall_cycle;
    int retry_causes[6];          // no snoop credit, time-out, retry answer, win, lower crossing, error
    int owner_pairs;              // combined responses with two or more owner answers
    int owner_pairs_won;          // of which some owner answer carried a win claim

    function new(int unsigned seed);
      random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
      if (random_state == 0)
        random_state = 1;
      snoop_en = 8'hFF;
      snoop_en_uncertain = 8'h00;
      expect_clean_drain = 1;
      hot_permille = 100;
      retry_permille = 0;
      read_permille = 500;
      ready_rise_cycle = -1;
      ready_fall_cycle = -1;
      window_start = -1;
      window_end = -1;
      first_after_rise = 0;
      for (int s = 0; s < NUM_STOPS; s++) begin
        for (int r = 0; r < NUM_RAILS; r++) begin
          answer_delay_min[s][r] = 1;
          answer_delay_max[s][r] = WINDOW;
          next_tag[s][r] = 16 * s + r;
          snoop_starved_cycle[s][r] = -1000;
          last_answer_cycle[s][r] = -1;
        end
        d_req_valid[s] = '0;
        d_req_data[s] = '0;
        d_snoop_credit[s] = '0;
        d_lresp_valid[s] = '0;
        d_lresp_handle[s] = '0;
        d_lresp_data[s] = '0;
        d_cresp_credit[s] = '0;
      end
      reset_credits();
      reset_lines();
    endfunction

    // MESSAGES
    function void error(string text);
      errors++;
      if (error_prints < 40) begin
        error_prints++;
        $display("ERROR cycle %0d: %s", now, text);
      end
    endfunction

    function void note(string text);
      $display("NOTE cycle %0d: %s", now, text);
    endfunction

    function int unsigned random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random() % (high - low + 1));
    endfunction

    // SET-UP
    function void reset_credits();
      for (int s = 0; s < NUM_STOPS; s++) begin
        for (int r = 0; r < NUM_RAILS; r++) begin
          req_credits[s][r] = QUEUE_DEPTH;
          req_uncredited[s][r] = 0;
          lresp_credits[s][r] = CREDITS;
          answer_plan[s][r].delete();
          answer_sent[s][r].delete();
          pending_handles[s][r].delete();
          back_waiting[s][r].delete();
          back_early[s][r].delete();
          snoop_due[s][r].delete();
          snoop_sent[s][r].delete();
          snoop_matured[s][r] = 0;
          snoop_late[s][r].delete();
          snoop_matured_late[s][r] = 0;
          snoop_delivered[s][r] = 0;
          snoop_held[s][r] = 0;
          cresp_due[s][r].delete();
          cresp_sent[s][r].delete();
          cresp_matured[s][r] = 0;
          cresp_delivered[s][r] = 0;
          cresp_held[s][r] = 0;
        end
      end
    endfunction

    function void reset_lines();
      for (int r = 0; r < NUM_RAILS; r++) begin
        for (int l = 0; l < NUM_HOT; l++) begin
          ref_version[r][l] = 0;
          ref_owner[r][l] = -1;
          settle_cycle[r][l] = -1;
          for (int s = 0; s < NUM_STOPS; s++) begin
            line_state[s][r][l] = LINE_INVALID;
            line_version[s][r][l] = 0;
            line_own_key[s][r][l] = -1;
            line_waiting[s][r][l] = 0;
          end
        end
      end
    endfunction

    function logic [55:0] hot_address(int rail, int line);
      return {8'hC3, 40'h0, line[6:0], rail[0]};
    endfunction

    function logic [55:0] private_address(int stop, int rail);
      logic [55:0] addr;
      addr = {8'h5A, 5'(stop), 10'(random()), 32'(random())};
      addr[0] = rail[0];
      return addr;
    endfunction

    function void set_traffic(int stop, int rail, bit on, int start_cycle);
      traffic[stop][rail] = on;
      traffic_start[stop][rail] = start_cycle;
    endfunction

    function void all_traffic(bit on);
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++)
          traffic[s][r] = on;
    endfunction

    function void answer_delays(int low, int high);
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++) begin
          answer_delay_min[s][r] = low;
          answer_delay_max[s][r] = high;
        end
    endfunction

    // A disabled stop's agent sees no snoops, so it must not keep tracked lines.
    function void set_snoop_enable(logic [7:0] mask);
      for (int s = 0; s < NUM_STOPS; s++)
        if (!mask[s])
          for (int r = 0; r < NUM_RAILS; r++)
            for (int l = 0; l < NUM_HOT; l++) begin
              if (line_state[s][r][l] == LINE_MODIFIED && ref_owner[r][l] == s)
                ref_owner[r][l] = -1;
              line_state[s][r][l] = LINE_INVALID;
            end
      snoop_en = mask;
    endfunction

    function void override_answer(int directed_id, int stop, int delay, int code, bit error_bit, bit duplicate,
                                  int claim_id = -1);
      answer_override_t o;
      o.delay = delay;
      o.code = code;
      o.error = error_bit;
      o.duplicate = duplicate;
      o.claim_id = claim_id;
      overrides[directed_id * NUM_STOPS + stop] = o;
    endfunction

    function void schedule(int directed_id, int stop, int rail, int cycle, int line, int cmd,
                           int ins_expect = -1, bit ignore_ready = 0);
      directed_t d;
      d.cycle = cycle;
      d.line = line;
      d.addr = line >= 0 ? hot_address(rail, line) : private_address(stop, rail);
      d.cmd = cmd;
      d.directed_id = directed_id;
      d.ins_expect = ins_expect;
      d.ignore_ready = ignore_ready;
      directed[stop][rail].push_back(d);
    endfunction

    function void mark_directed(int directed_id, bit exempt, bit poisoned, logic [103:0] flips = '0);
      directed_exempt[directed_id] = exempt;
      directed_poisoned[directed_id] = poisoned;
      directed_flips[directed_id] = flips;
    endfunction

    function ring_request directed_request(int directed_id);
      if (directed_last.exists(directed_id))
        return directed_last[directed_id];
      return null;
    endfunction

    function ring_request directed_first_attempt(int directed_id);
      if (directed_first.exists(directed_id))
        return directed_first[directed_id];
      return null;
    endfunction

    // Requests taken, not yet answered
    function int open_requests();
      int count = 0;
      foreach (live[i])
        if (!live[i].done && !live[i].cancelled && !live[i].exempt && !live[i].must_ignore)
          count++;
      return count;
    endfunction

    // Open requests and agent backlog
    function int outstanding();
      int count = open_requests();
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++)
          count += reissue[s][r].size() + directed[s][r].size();
      return count;
    endfunction

    // Nothing open, every credit back
    function bit quiet();
      if (outstanding() != 0)
        return 0;
      foreach (live[i])
        if (live[i].done && !live[i].outcome_waived &&
            (live[i].outcomes < NUM_STOPS - 1 || (live[i].back_cycle < 0 && !live[i].exempt)))
          return 0;
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++)
          if (req_uncredited[s][r] != 0 || answer_sent[s][r].size() != 0 || answer_plan[s][r].size() != 0)
            return 0;
      return 1;
    endfunction

    // CYCLE START
    function void begin_cycle(bit ready_now, bit powered_off);
      now++;
      ring_off = powered_off;
      if (ready_now && !ready) begin
        ready_rise_cycle = now;
        ready_rise();
      end
      if (!ready_now && ready) begin
        ready_fall_cycle = now;
        foreach (live[i])
          if (live[i].issue_cycle == now && !live[i].must_ignore)
            taken_in_fall_cycle++;
      end
      ready = ready_now;
    endfunction

    // A rise of agt_ready cancels what was not answered and starts the credit counts again.
    function void ready_rise();
      int cancelled = 0;
      if (!ready_seen) begin
        ready_seen = 1;
        return;
      end
      foreach (live[i]) begin
        ring_request q = live[i];
        if (q.must_ignore) begin
          table_by_key[q.key] = null;
          continue;
        end
        if (!q.done) begin
          q.cancelled = 1;
          table_by_key[q.key] = null;
          if (!q.exempt) begin
            cancelled++;
            if (q.line >= 0) begin
              line_own_key[q.stop][q.rail][q.line] = -1;
              line_waiting[q.stop][q.rail][q.line] = 1;
            end
            push_reissue(q, now);
          end
          continue;
        end
        if ((q.outcomes < NUM_STOPS - 1 || (q.back_cycle < 0 && !q.exempt)) && !q.outcome_waived) begin
          if (expect_clean_drain)
            error($sformatf("%s lost %0d outcomes across the power cycle%s", q.name(), NUM_STOPS - 1 - q.outcomes,
                            q.back_cycle < 0 ? ", and its own outcome never came back" : ""));
          q.outcome_waived = 1;
        end
        table_by_key[q.key] = null;
      end
      live.delete();
      cancelled_at_rise = cancelled;
      if (cancelled != 0) begin
        if (expect_clean_drain)
          error($sformatf("%0d accepted requests were not answered before the ring went down", cancelled));
        else
          note($sformatf("%0d requests cancelled by the rise of agt_ready", cancelled));
      end
      if (!expect_clean_drain) begin
        reset_lines();
        for (int s = 0; s < NUM_STOPS; s++)
          for (int r = 0; r < NUM_RAILS; r++)
            for (int i = 0; i < reissue[s][r].size(); i++)
              if (reissue[s][r][i].line >= 0)
                line_waiting[s][r][reissue[s][r][i].line] = 1;
      end
      reset_credits();
    endfunction

    function void push_reissue(ring_request q, int cycle);
      reissue_t item;
      item.cycle = cycle;
      item.addr = q.addr;
      item.cmd = q.cmd;
      item.line = q.line;
      item.attempt = q.attempt + 1;
      item.directed_id = q.directed_id;
      reissue[q.stop][q.rail].push_back(item);
    endfunction

    function void sample(int s, logic [1:0] req_credit, logic [1:0] snoop_valid, logic [207:0] snoop_data,
                         logic [11:0] snoop_handle, logic [1:0] lresp_credit, logic [3:0] lresp_claim,
                         logic [1:0] cresp_valid, logic [31:0] cresp_data, logic [1:0] ocm_valid,
                         logic [23:0] ocm_data, logic [1:0] ocm_back);
      s_req_credit[s] = req_credit;
      s_snoop_valid[s] = snoop_valid;
      s_snoop_data[s] = snoop_data;
      s_snoop_handle[s] = snoop_handle;
      s_lresp_credit[s] = lresp_credit;
      s_lresp_claim[s] = lresp_claim;
      s_cresp_valid[s] = cresp_valid;
      s_cresp_data[s] = cresp_data;
      s_ocm_valid[s] = ocm_valid;
      s_ocm_data[s] = ocm_data;
      s_ocm_back[s] = ocm_back;
    endfunction

    // ONE CYCLE OF CHECKING AND PLANNING
    function void process();
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++) begin
          mature_credits(s, r);
          if (ring_off && (s_req_credit[s][r] || s_snoop_valid[s][r] || s_lresp_credit[s][r] ||
                           s_cresp_valid[s][r] || s_ocm_valid[s][r] || s_ocm_back[s][r]))
            error($sformatf("stop %0d rail %0d output active while the ring is off", s, r));
        end
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++) begin
          if (s_req_credit[s][r])
            take_request_credit(s, r);
          if (s_lresp_credit[s][r])
            take_answer_credit(s, r, s_lresp_claim[s][2*r +: 2]);
        end
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++)
          if (s_cresp_valid[s][r])
            take_cresp(s, r, s_cresp_data[s][16*r +: 16]);
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++)
          if (s_ocm_valid[s][r])
            take_outcome(s, r, s_ocm_data[s][12*r +: 12]);
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++)
          if (s_ocm_back[s][r])
            take_back(s, r);
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++)
          if (s_snoop_valid[s][r])
            take_snoop(s, r, s_snoop_data[s][104*r +: 104], s_snoop_handle[s][6*r +: 6]);
      if (now % 16 == 0)
        periodic_checks();
      for (int s = 0; s < NUM_STOPS; s++)
        plan_drives(s);
    endfunction

    // Credits the agent sent for cycle c reach the stop through the port register, so a
    // transfer in cycle x can rest only on credits sent in cycles up to x - 2.
    function void mature_credits(int s, int r);
      while (snoop_sent[s][r].size() != 0 && snoop_sent[s][r][0] <= now - CREDIT_LAG_MIN) begin
        snoop_late[s][r].push_back(snoop_sent[s][r].pop_front());
        snoop_matured[s][r]++;
      end
      while (snoop_late[s][r].size() != 0 && snoop_late[s][r][0] <= now - CREDIT_LAG_MAX) begin
        void'(snoop_late[s][r].pop_front());
        snoop_matured_late[s][r]++;
      end
      while (cresp_sent[s][r].size() != 0 && cresp_sent[s][r][0] <= now - CREDIT_LAG_MIN) begin
        void'(cresp_sent[s][r].pop_front());
        cresp_matured[s][r]++;
      end
      if (snoop_delivered[s][r] >= CREDITS + snoop_matured_late[s][r])
        snoop_starved_cycle[s][r] = now;
    endfunction

    function void take_request_credit(int s, int r);
      if (req_uncredited[s][r] == 0) begin
        error($sformatf("stop %0d rail %0d returned a request credit with no request taken", s, r));
        return;
      end
      req_uncredited[s][r]--;
      req_credits[s][r]++;
      foreach (live[i])
        if (live[i].stop == s && live[i].rail == r && live[i].credit_cycle < 0 && !live[i].must_ignore) begin
          live[i].credit_cycle = now;
          break;
        end
    endfunction

    function void take_answer_credit(int s, int r, logic [1:0] claim);
      sent_answer_t sent;
      ring_request q;
      while (answer_sent[s][r].size() != 0 && answer_sent[s][r][0].optional &&
             answer_sent[s][r][0].cycle < now - WINDOW - 2)
        void'(answer_sent[s][r].pop_front());
      if (answer_sent[s][r].size() == 0) begin
        error($sformatf("stop %0d rail %0d returned an answer credit with no answer taken", s, r));
        return;
      end
      sent = answer_sent[s][r].pop_front();
      lresp_credits[s][r]++;
      if (sent.optional) begin
        note($sformatf("stop %0d rail %0d returned a credit for a discarded answer", s, r));
        return;
      end
      if (now - sent.cycle > WINDOW)
        error($sformatf("stop %0d rail %0d answer credit came %0d cycles after the answer", s, r, now - sent.cycle));
      if (claim == 2'd3)
        error($sformatf("stop %0d rail %0d qualified claim code 3", s, r));
      if (!sent.has_claim && claim != CLAIM_NONE)
        error($sformatf("stop %0d rail %0d claim %s for an answer without a claim", s, r, claim_name(claim)));
      q = table_by_key[sent.key];
      if (q == null)
        return;
      q.qclaim[s] = claim;
      if (sent.has_claim) begin
        claim_check_t c;
        int own_key = request_key(r, s, q.answer_claim_tag[s]);
        c.snooped = q;
        c.own = table_by_key[own_key];
        c.stop = s;
        c.observed = claim;
        claim_kinds[claim]++;
        if (c.own == null || c.own.stop != s)
          claims_unchecked++;
        else
          claim_checks.push_back(c);
      end
    endfunction

    // PREDICTION OF THE COMBINED RESPONSE
    function logic [15:0] predict(ring_request q, output bit [7:0] timed_out);
      bit shared, owner_valid, retry, win, err, timeout, granted;
      int owners, owner_stop;
      logic [7:0] crossing;
      logic [7:0] lower;
      shared = 0;
      owner_valid = 0;
      retry = 0;
      win = 0;
      err = 0;
      timeout = 0;
      owners = 0;
      owner_stop = 0;
      crossing = '0;
      timed_out = '0;
      for (int k = 1; k < NUM_STOPS; k++) begin
        int s = (q.stop + k) % NUM_STOPS;
        if (q.deliv_cycle[s] < 0) begin
          if (!q.enabled[s] || q.enable_uncertain[s])
            continue;
          retry = 1;
          if (now - snoop_starved_cycle[s][q.rail] > now - q.issue_cycle)
            error($sformatf("%s not delivered at stop %0d, which had snoop credits", q.name(), s));
          continue;
        end
        if (q.answer_cycle[s] < 0 || q.answer_cycle[s] - q.deliv_cycle[s] > WINDOW) begin
          retry = 1;
          timeout = 1;
          timed_out[s] = 1;
          continue;
        end
        // An answer with a win claim loses its owner and shared bits.
        if (q.qclaim[s] != CLAIM_WIN)
          case (q.answer_code[s])
            CODE_SHARED: shared = 1;
            CODE_OWNER: begin
              owners++;
              owner_valid = 1;
              owner_stop = s;
            end
            default: ;
          endcase
        if (q.answer_code[s] == CODE_RETRY)
          retry = 1;
        if (q.answer_error[s])
          err = 1;
        if (q.qclaim[s] < 0)
          error($sformatf("%s: no answer credit from stop %0d before the combined response", q.name(), s));
        else if (q.qclaim[s] == CLAIM_WIN)
          win = 1;
        else if (q.qclaim[s] == CLAIM_CROSSING)
          crossing[s] = 1;
      end
      if (owners > 1 || q.poisoned)
        err = 1;
      begin
        int answered_owner = 0;
        bit owner_with_win = 0;
        for (int k = 1; k < NUM_STOPS; k++) begin
          int s = (q.stop + k) % NUM_STOPS;
          if (q.deliv_cycle[s] >= 0 && q.answer_cycle[s] >= 0 && q.answer_cycle[s] - q.deliv_cycle[s] <= WINDOW &&
              q.answer_code[s] == CODE_OWNER) begin
            answered_owner++;
            if (q.qclaim[s] == CLAIM_WIN)
              owner_with_win = 1;
          end
        end
        if (answered_owner > 1) begin
          owner_pairs++;
          if (owner_with_win)
            owner_pairs_won++;
        end
      end
      lower = 8'((1 << q.stop) - 1);
      granted = !retry && !win && !err && ((crossing & lower) == 0);
      if (!granted) begin
        bit starved = 0;
        bit answered_retry = 0;
        for (int k = 1; k < NUM_STOPS; k++) begin
          int s = (q.stop + k) % NUM_STOPS;
          if (q.deliv_cycle[s] < 0 && q.enabled[s] && !q.enable_uncertain[s])
            starved = 1;
          if (q.deliv_cycle[s] >= 0 && q.answer_code[s] == CODE_RETRY && !timed_out[s])
            answered_retry = 1;
        end
        if (starved)
          retry_causes[0]++;
        else if (timeout)
          retry_causes[1]++;
        else if (answered_retry)
          retry_causes[2]++;
        else if (win)
          retry_causes[3]++;
        else if ((crossing & lower) != 0)
          retry_causes[4]++;
        else
          retry_causes[5]++;
      end
      return {timeout, err, 3'(owner_stop), owner_valid, shared, granted, q.tag[7:0]};
    endfunction

    function void take_cresp(int s, int r, logic [15:0] data);
      int key = request_key(r, s, int'(data[7:0]));
      ring_request q = table_by_key[key];
      logic [15:0] expected;
      bit [7:0] timed_out;
      int usable;
      cresp_delivered[s][r]++;
      usable = CREDITS + cresp_matured[s][r];
      if (cresp_delivered[s][r] > usable)
        error($sformatf("stop %0d rail %0d combined response without a credit (%0d delivered, %0d credits)",
                        s, r, cresp_delivered[s][r], usable));
      if (hold_cresp_credit[s][r])
        cresp_held[s][r]++;
      else
        cresp_due[s][r].push_back(now + 1);
      if (q == null || q.must_ignore) begin
        if (lenient)
          note($sformatf("stop %0d rail %0d combined response for unknown tag %0d", s, r, data[7:0]));
        else
          error($sformatf("stop %0d rail %0d combined response for unknown tag %0d", s, r, data[7:0]));
        // Its outcome pulse still comes in turn.
        if (back_early[s][r].size() != 0)
          void'(back_early[s][r].pop_front());
        else
          back_waiting[s][r].push_back(null);
        return;
      end
      if (q.done) begin
        error($sformatf("%s second combined response", q.name()));
        return;
      end
      q.done = 1;
      q.cresp_cycle = now;
      q.cresp = data;
      q.granted = data[8];
      cresps_total++;
      if (window_start >= 0 && now >= window_start && (window_end < 0 || now < window_end))
        window_cresps++;
      if (!q.exempt) begin
        if (!q.poisoned) begin
          expected = predict(q, timed_out);
          for (int t = 0; t < NUM_STOPS; t++)
            if (timed_out[t])
              timeouts_expected[t]++;
        end
        if (q.poisoned) begin
          if (data[8] || !data[14])
            error($sformatf("%s uncorrectable request answered granted %0d error %0d", q.name(), data[8], data[14]));
        end
        else begin
          if (!data[10])
            expected[13:11] = data[13:11];
          if (data !== expected)
            error($sformatf("%s combined response %04h, expected %04h (granted %0d/%0d shared %0d/%0d owner %0d:%0d/%0d:%0d error %0d/%0d timeout %0d/%0d)",
                            q.name(), data, expected, data[8], expected[8], data[9], expected[9], data[10], data[13:11],
                            expected[10], expected[13:11], data[14], expected[14], data[15], expected[15]));
        end
        if (q.ins_expect >= 0 && q.ins_cycle != q.ins_expect)
          error($sformatf("%s inserted in cycle %0d, expected %0d", q.name(), q.ins_cycle, q.ins_expect));
      end
      for (int t = 0; t < NUM_STOPS; t++)
        if (q.ocm_cycle[t] >= 0 && q.ocm_granted[t] != q.granted)
          error($sformatf("%s outcome at stop %0d granted %0d, response granted %0d", q.name(), t, q.ocm_granted[t], q.granted));
      if (q.granted)
        granted_total++;
      else
        retried_total++;
      agent_response(q);
      cresp_back(q);
    endfunction

    // REQUESTER'S AGENT ON ITS COMBINED RESPONSE
    // A retried request stops claiming here. A granted one claims until its own outcome is
    // back, and a read for ownership takes the line modified only then.
    function void agent_response(ring_request q);
      int l = q.line;
      if (l >= 0) begin
        if (!q.granted || q.exempt || q.back_cycle >= 0)
          release_line(q);
        if (q.granted && !q.exempt)
          grant_line(q);
      end
      if (!q.granted && !q.exempt)
        push_reissue(q, now + 16 * (q.attempt + 1) + 4 * q.stop);
      if (l >= 0 && !q.granted && !q.exempt)
        line_waiting[q.stop][q.rail][l] = 1;
    endfunction

    function void release_line(ring_request q);
      if (line_own_key[q.stop][q.rail][q.line] == q.key)
        line_own_key[q.stop][q.rail][q.line] = -1;
    endfunction

    // The agent claims for a snoop delivered while its own request is queued, in flight, or
    // granted with its outcome not yet back.
    function bit claim_open(ring_request own);
      if (own == null || own.cancelled)
        return 0;
      if (!own.done)
        return 1;
      return own.granted && own.back_cycle < 0;
    endfunction

    // Cycle in which the claim interval closed, as the stop judges it, or -1 while open. The
    // combined response leaves in the cycle the bench sees it; the outcome is back at the stop
    // one cycle before the agent sees it.
    function int claim_close(ring_request q);
      if (!q.done)
        return -1;
      if (!q.granted)
        return q.cresp_cycle;
      if (q.back_cycle < 0)
        return -1;
      return q.back_cycle - 1 > q.cresp_cycle ? q.back_cycle - 1 : q.cresp_cycle;
    endfunction

    // A granted read for ownership takes the line once its own outcome is back.
    function void own_line(ring_request q);
      int l = q.line;
      int r = q.rail;
      int s = q.stop;
      int count = 0;
      line_state[s][r][l] = LINE_MODIFIED;
      line_version[s][r][l] = q.own_version;
      for (int t = 0; t < NUM_STOPS; t++)
        if (line_state[t][r][l] == LINE_MODIFIED && line_version[t][r][l] == line_version[s][r][l])
          count++;
      if (count > 1)
        error($sformatf("rail %0d line %0d has %0d owners of version %0d", r, l, count, line_version[s][r][l]));
    endfunction

    // The claim rules serialize grants on one line, so the reference line follows each grant.
    function void grant_line(ring_request q);
      int l = q.line;
      int r = q.rail;
      int s = q.stop;
      int owner = ref_owner[r][l];
      int count = 0;
      grants_on_line[r][l]++;
      if (owner >= 0 && owner != s && !(q.cresp[10] && int'(q.cresp[13:11]) == owner))
        error($sformatf("%s granted line %0d while stop %0d owned it, response owner %0d:%0d",
                        q.name(), l, owner, q.cresp[10], q.cresp[13:11]));
      if (q.cmd == CMD_READ_SHARED) begin
        line_state[s][r][l] = LINE_SHARED;
        line_version[s][r][l] = ref_version[r][l];
        ref_owner[r][l] = -1;
        for (int t = 0; t < NUM_STOPS; t++)
          if (line_state[t][r][l] == LINE_MODIFIED && line_version[t][r][l] == ref_version[r][l])
            count++;
        if (count > 1)
          error($sformatf("rail %0d line %0d has %0d owners of version %0d", r, l, count, ref_version[r][l]));
      end
      else begin
        ref_version[r][l]++;
        ref_owner[r][l] = s;
        q.own_version = ref_version[r][l];
        settle_cycle[r][l] = now + OUTCOME_BOUND;
        if (q.back_cycle >= 0)
          own_line(q);
      end
    endfunction

    function void take_outcome(int s, int r, logic [11:0] data);
      int originator = int'(data[10:8]);
      int key = request_key(r, originator, int'(data[7:0]));
      ring_request q = table_by_key[key];
      if (originator == s) begin
        error($sformatf("stop %0d rail %0d outcome of its own request tag %0d", s, r, data[7:0]));
        return;
      end
      if (q == null || q.must_ignore) begin
        if (lenient)
          note($sformatf("stop %0d rail %0d outcome for unknown request originator %0d tag %0d", s, r, originator, data[7:0]));
        else
          error($sformatf("stop %0d rail %0d outcome for unknown request originator %0d tag %0d", s, r, originator, data[7:0]));
        return;
      end
      if (q.ocm_cycle[s] >= 0) begin
        error($sformatf("%s second outcome at stop %0d", q.name(), s));
        return;
      end
      q.ocm_cycle[s] = now;
      q.ocm_granted[s] = data[11];
      q.outcomes++;
      if (q.done && !q.exempt && q.granted != data[11])
        error($sformatf("%s outcome at stop %0d granted %0d, response granted %0d", q.name(), s, data[11], q.granted));
      // A snooped agent changes its line only on a granted outcome.
      if (data[11] && q.line >= 0 && q.deliv_cycle[s] >= 0 && !q.exempt) begin
        int l = q.line;
        if (q.cmd == CMD_READ_OWN)
          line_state[s][r][l] = LINE_INVALID;
        else if (line_state[s][r][l] == LINE_MODIFIED)
          line_state[s][r][l] = LINE_SHARED;
      end
    endfunction

    // OWN OUTCOME BACK
    // The n-th pulse on ocm_back belongs to the n-th combined response of the rail. It comes
    // one cycle after the stop before the originator showed the outcome, since the side band
    // moves one stop a cycle and never waits.
    function void take_back(int s, int r);
      if (back_waiting[s][r].size() != 0) begin
        ring_request q = back_waiting[s][r].pop_front();
        if (q != null)
          own_outcome(q, now);
      end
      else
        back_early[s][r].push_back(now);
    endfunction

    function void cresp_back(ring_request q);
      if (back_early[q.stop][q.rail].size() != 0)
        own_outcome(q, back_early[q.stop][q.rail].pop_front());
      else
        back_waiting[q.stop][q.rail].push_back(q);
    endfunction

    function void own_outcome(ring_request q, int cycle);
      int s = q.stop;
      int last = (s + NUM_STOPS - 1) % NUM_STOPS;
      if (!lenient && !q.exempt) begin
        for (int t = 0; t < NUM_STOPS; t++)
          if (t != s && (q.ocm_cycle[t] < 0 || q.ocm_cycle[t] >= cycle))
            error($sformatf("%s own outcome back in cycle %0d before stop %0d showed it", q.name(), cycle, t));
        if (q.ocm_cycle[last] >= 0 && q.ocm_cycle[last] != cycle - 1)
          error($sformatf("%s own outcome back %0d cycles after stop %0d showed it, expected 1",
                          q.name(), cycle - q.ocm_cycle[last], last));
      end
      q.back_cycle = cycle;
      if (q.line >= 0) begin
        if (q.granted && !q.exempt && q.cmd == CMD_READ_OWN && q.own_version >= 0)
          own_line(q);
        release_line(q);
      end
    endfunction

    function void take_snoop(int s, int r, logic [103:0] data, logic [5:0] handle);
      int originator = int'(data[103:101]);
      int key = request_key(r, originator, int'(data[100:93]));
      ring_request q = table_by_key[key];
      answer_override_t o;
      answer_t plan;
      int usable;
      int delay;
      int code;
      logic [11:0] answer;
      snoop_delivered[s][r]++;
      snoops_total++;
      if (window_start >= 0 && now >= window_start && (window_end < 0 || now < window_end))
        window_snoops++;
      usable = CREDITS + snoop_matured[s][r];
      if (snoop_delivered[s][r] > usable)
        error($sformatf("stop %0d rail %0d snoop without a credit (%0d delivered, %0d credits)",
                        s, r, snoop_delivered[s][r], usable));
      if (hold_snoop_credit[s][r])
        snoop_held[s][r]++;
      else
        snoop_due[s][r].push_back(now + 1);
      if (handle >= IFT_DEPTH)
        error($sformatf("stop %0d rail %0d handle %0d beyond the table", s, r, handle));
      while (pending_handles[s][r].size() != 0 && pending_handles[s][r][0].cycle < now - WINDOW)
        void'(pending_handles[s][r].pop_front());
      for (int i = 0; i < pending_handles[s][r].size(); i++)
        if (pending_handles[s][r][i].handle == int'(handle))
          error($sformatf("stop %0d rail %0d handle %0d given to two open snoops", s, r, handle));
      pending_handles[s][r].push_back('{int'(handle), now});
      if (q == null || q.must_ignore) begin
        if (lenient)
          note($sformatf("stop %0d rail %0d snoop of unknown request originator %0d tag %0d", s, r, originator, data[100:93]));
        else
          error($sformatf("stop %0d rail %0d snoop of unknown request originator %0d tag %0d", s, r, originator, data[100:93]));
        return;
      end
      if ((originator == s || q.stop == s) && !lenient)
        error($sformatf("%s delivered to its own stop", q.name()));
      if (!snoop_en[s] && !q.enable_uncertain[s])
        error($sformatf("%s delivered at disabled stop %0d", q.name(), s));
      if (q.deliv_cycle[s] >= 0) begin
        error($sformatf("%s delivered twice at stop %0d", q.name(), s));
        return;
      end
      if (q.poisoned) begin
        if (data !== ({3'(q.stop), q.agent_bits()} ^ q.flips))
          error($sformatf("%s uncorrectable snoop at stop %0d carries %026h, expected %026h as sent",
                          q.name(), s, data, {3'(q.stop), q.agent_bits()} ^ q.flips));
      end
      else if (data[100:0] !== q.agent_bits())
        error($sformatf("%s snoop at stop %0d carries %026h, expected %026h", q.name(), s, data[100:0], q.agent_bits()));
      q.deliv_cycle[s] = now;
      q.handle[s] = int'(handle);
      if (s == (q.stop + NUM_STOPS - 1) % NUM_STOPS) begin
        q.ins_cycle = now - LAST_SNOOP_OFFSET;
        check_outstanding(q);
      end

      // Agent answer at delivery
      o = '{0, -1, 0, 0, -1};
      if (q.directed_id >= 0 && q.attempt == 0 && overrides.exists(q.directed_id * NUM_STOPS + s))
        o = overrides[q.directed_id * NUM_STOPS + s];
      if (o.delay < 0)
        return;
      delay = o.delay > 0 ? o.delay : random_range(answer_delay_min[s][r], answer_delay_max[s][r]);

      // Late answers go only where this stop is not the last snooper. The entry is then held
      // until the partial response passes, which is after the late answer is taken, so its
      // handle cannot yet name a newer snoop.
      if (o.delay == 0 && late_answers[s][r] > 0 && q.stop != (s + 1) % NUM_STOPS) begin
        late_answers[s][r]--;
        delay = WINDOW + 1;
      end

      code = CODE_NULL;
      answer = '0;
      if (q.line >= 0) begin
        int l = q.line;
        if (line_state[s][r][l] == LINE_MODIFIED)
          code = CODE_OWNER;
        else if (line_state[s][r][l] == LINE_SHARED)
          code = CODE_SHARED;
        if (line_own_key[s][r][l] >= 0) begin
          ring_request own = table_by_key[line_own_key[s][r][l]];
          if (claim_open(own)) begin
            answer[2] = 1;
            answer[10:3] = own.tag[7:0];
          end
        end
      end
      if (o.claim_id >= 0 && directed_last.exists(o.claim_id)) begin
        answer[2] = 1;
        answer[10:3] = directed_last[o.claim_id].tag[7:0];
      end
      if (retry_permille > 0 && random_range(0, 999) < retry_permille)
        code = CODE_RETRY;
      if (o.code >= 0)
        code = o.code;
      answer[1:0] = code[1:0];
      answer[11] = o.error;
      if (error_answers[s][r] > 0) begin
        error_answers[s][r]--;
        answer[11] = 1'b1;
      end
      plan.cycle = now + delay;
      if (plan.cycle <= last_answer_cycle[s][r])
        plan.cycle = last_answer_cycle[s][r] + 1;
      last_answer_cycle[s][r] = plan.cycle;
      plan.key = key;
      plan.handle = int'(handle);
      plan.data = answer;
      plan.duplicate = 0;
      answer_plan[s][r].push_back(plan);
      if (o.duplicate) begin
        plan.cycle = plan.cycle + 1;
        plan.duplicate = 1;
        last_answer_cycle[s][r] = plan.cycle;
        answer_plan[s][r].push_back(plan);
      end
    endfunction

    // At most N_OUT own requests per rail, each from its insertion until its combined response
    // is delivered and its outcome sent. A request that closes in the cycle of the insertion or
    // the one after is not counted.
    function void check_outstanding(ring_request q);
      int count = 0;
      foreach (live[i]) begin
        ring_request other = live[i];
        if (other.stop == q.stop && other.rail == q.rail && other.ins_cycle >= 0 && other.ins_cycle <= q.ins_cycle &&
            !other.cancelled && closing_cycle(other) > q.ins_cycle + 1)
          count++;
      end
      if (count > N_OUT)
        error($sformatf("stop %0d rail %0d had %0d requests outstanding after cycle %0d, at most %0d",
                        q.stop, q.rail, count, q.ins_cycle, N_OUT));
    endfunction

    // The originator places the outcome in a side band two cycles before the next stop shows
    // it. An outcome not shown yet is still to be sent.
    function int closing_cycle(ring_request q);
      int shown = q.ocm_cycle[(q.stop + 1) % NUM_STOPS];
      if (!q.done)
        return now;
      if (shown >= 0)
        return shown - 2 > q.cresp_cycle ? shown - 2 : q.cresp_cycle;
      if (q.outcome_waived || q.exempt || lenient)
        return q.cresp_cycle;
      return now;
    endfunction

    // PERIODIC CHECKS
    function void periodic_checks();
      ring_request kept[$];
      claim_check_t waiting[$];
      foreach (live[i]) begin
        ring_request q = live[i];
        bit finished = q.done && (q.outcome_waived || q.exempt || (q.outcomes == NUM_STOPS - 1 && q.back_cycle >= 0));
        if (q.must_ignore) begin
          if (now - q.issue_cycle > 200)
            table_by_key[q.key] = null;
          else
            kept.push_back(q);
          continue;
        end
        if (!q.done && !q.exempt && now - q.issue_cycle > RESPONSE_BOUND && !hold_cresp_credit[q.stop][q.rail]) begin
          error($sformatf("%s issued in cycle %0d has no combined response", q.name(), q.issue_cycle));
          q.exempt = 1;
        end
        if (q.done && !finished && !q.exempt && expect_clean_drain && now - q.cresp_cycle > OUTCOME_BOUND) begin
          string missing = "";
          for (int t = 0; t < NUM_STOPS; t++)
            if (t != q.stop && q.ocm_cycle[t] < 0)
              missing = {missing, $sformatf(" %0d", t)};
          if (q.back_cycle < 0)
            missing = {missing, " and its own"};
          error($sformatf("%s outcome missing at stops%s", q.name(), missing));
          q.outcome_waived = 1;
          finished = 1;
        end
        if (finished && now - q.cresp_cycle > KEEP_CYCLES && (claim_close(q) < 0 || now - claim_close(q) > KEEP_CYCLES))
          table_by_key[q.key] = null;
        else
          kept.push_back(q);
      end
      live = kept;

      for (int r = 0; r < NUM_RAILS; r++)
        for (int l = 0; l < NUM_HOT; l++)
          if (settle_cycle[r][l] >= 0 && now >= settle_cycle[r][l]) begin
            settle_cycle[r][l] = -1;
            for (int s = 0; s < NUM_STOPS; s++)
              if (line_state[s][r][l] != LINE_INVALID && line_version[s][r][l] < ref_version[r][l])
                error($sformatf("stop %0d rail %0d still holds version %0d of line %0d after version %0d was granted",
                                s, r, line_version[s][r][l], l, ref_version[r][l]));
          end

      foreach (claim_checks[i]) begin
        claim_check_t c = claim_checks[i];
        if (!resolved(c.snooped) || !resolved(c.own))
          waiting.push_back(c);
        else
          check_claim(c);
      end
      claim_checks = waiting;
    endfunction

    function bit resolved(ring_request q);
      return q.cancelled || q.outcome_waived || q.exempt || (claim_close(q) >= 0 && now - claim_close(q) > 3);
    endfunction

    // The claim is judged at the cycle the snoop reaches the stop, against the insertion
    // of the stop's own request and the end of its claim interval. A cycle either side of
    // the close is left unchecked, as the bench sees the close only through the ports.
    function void check_claim(claim_check_t c);
      ring_request a = c.snooped;
      ring_request b = c.own;
      int reach;
      int elapsed;
      int expected;
      int close;
      close = claim_close(b);
      if (a.cancelled || b.cancelled || a.ins_cycle < 0 || b.ins_cycle < 0 || close < 0) begin
        claims_unchecked++;
        return;
      end
      reach = a.ins_cycle + ring_distance(a.stop, c.stop);
      elapsed = reach - b.ins_cycle;
      if (elapsed < 0)
        expected = CLAIM_NONE;
      else if (elapsed == 0 || (reach >= close - 1 && reach <= close + 1)) begin
        claims_unchecked++;
        return;
      end
      else if (reach > close)
        expected = CLAIM_NONE;
      else if (elapsed < LAP)
        expected = CLAIM_CROSSING;
      else
        expected = CLAIM_WIN;
      claims_checked++;
      if (c.observed != expected)
        error($sformatf("stop %0d claim on %s: %s, expected %s (snoop reached it in cycle %0d, own request inserted in %0d)",
                        c.stop, a.name(), claim_name(c.observed), claim_name(expected), reach, b.ins_cycle));
    endfunction

    // DRIVES FOR CYCLE now + 1
    function void plan_drives(int s);
      int cycle = now + 1;
      d_req_valid[s] = '0;
      d_snoop_credit[s] = '0;
      d_lresp_valid[s] = '0;
      d_cresp_credit[s] = '0;
      for (int r = 0; r < NUM_RAILS; r++) begin
        if (ring_off) begin
          answer_plan[s][r].delete();
          continue;
        end
        plan_answer(s, r, cycle);
        if (snoop_due[s][r].size() != 0 && snoop_due[s][r][0] <= cycle) begin
          void'(snoop_due[s][r].pop_front());
          d_snoop_credit[s][r] = 1;
          snoop_sent[s][r].push_back(cycle);
        end
        else if (!hold_snoop_credit[s][r] && snoop_held[s][r] > 0) begin
          snoop_held[s][r]--;
          d_snoop_credit[s][r] = 1;
          snoop_sent[s][r].push_back(cycle);
        end
        if (cresp_due[s][r].size() != 0 && cresp_due[s][r][0] <= cycle) begin
          void'(cresp_due[s][r].pop_front());
          d_cresp_credit[s][r] = 1;
          cresp_sent[s][r].push_back(cycle);
        end
        else if (!hold_cresp_credit[s][r] && cresp_held[s][r] > 0) begin
          cresp_held[s][r]--;
          d_cresp_credit[s][r] = 1;
          cresp_sent[s][r].push_back(cycle);
        end
        plan_request(s, r, cycle);
      end
    endfunction

    function void plan_answer(int s, int r, int cycle);
      answer_t plan;
      ring_request q;
      sent_answer_t sent;
      if (answer_plan[s][r].size() == 0 || answer_plan[s][r][0].cycle > cycle)
        return;
      if (lresp_credits[s][r] == 0)
        return;
      plan = answer_plan[s][r].pop_front();
      lresp_credits[s][r]--;
      d_lresp_valid[s][r] = 1;
      d_lresp_handle[s][6*r +: 6] = plan.handle[5:0];
      d_lresp_data[s][12*r +: 12] = plan.data;
      q = table_by_key[plan.key];
      sent.cycle = cycle;
      sent.key = plan.key;
      sent.has_claim = plan.data[2];
      sent.optional = plan.duplicate;
      if (q != null) begin
        if (cycle - q.deliv_cycle[s] > WINDOW)
          sent.optional = 1;
        if (!plan.duplicate && q.answer_cycle[s] < 0) begin
          q.answer_cycle[s] = cycle;
          q.answer_code[s] = int'(plan.data[1:0]);
          q.answer_claim[s] = plan.data[2];
          q.answer_claim_tag[s] = int'(plan.data[10:3]);
          q.answer_error[s] = plan.data[11];
        end
      end
      answer_sent[s][r].push_back(sent);
    endfunction

    function void plan_request(int s, int r, int cycle);
      directed_t d;
      bit found = 0;
      bit ignore_ready = 0;
      logic [55:0] addr;
      int cmd;
      int line = -1;
      int attempt = 0;
      int directed_id = -1;
      int ins_expect = -1;
      if (directed[s][r].size() != 0 && directed[s][r][0].cycle <= cycle) begin
        d = directed[s][r].pop_front();
        if (d.cycle != cycle)
          error($sformatf("directed request %0d missed its cycle %0d", d.directed_id, d.cycle));
        if (!d.ignore_ready && (!ready || req_credits[s][r] == 0))
          error($sformatf("directed request %0d at stop %0d rail %0d has no credit or no agt_ready", d.directed_id, s, r));
        found = 1;
        addr = d.addr;
        cmd = d.cmd;
        line = d.line;
        directed_id = d.directed_id;
        ins_expect = d.ins_expect;
        ignore_ready = d.ignore_ready;
      end
      else begin
        if (!ready || req_credits[s][r] == 0)
          return;
        for (int i = 0; i < reissue[s][r].size(); i++)
          if (reissue[s][r][i].cycle <= cycle) begin
            reissue_t item = reissue[s][r][i];
            reissue[s][r].delete(i);
            found = 1;
            addr = item.addr;
            cmd = item.cmd;
            line = item.line;
            attempt = item.attempt;
            directed_id = item.directed_id;
            break;
          end
        if (!found && traffic[s][r] && cycle >= traffic_start[s][r] &&
            (issue_period == 0 || cycle % issue_period == (2 * s + r) % issue_period)) begin
          found = 1;
          cmd = CMD_PRIVATE;
          addr = private_address(s, r);
          if (snoop_en[s] && random_range(0, 999) < hot_permille) begin
            int l = random_range(0, NUM_HOT - 1);
            if (line_own_key[s][r][l] < 0 && !line_waiting[s][r][l] && line_state[s][r][l] != LINE_MODIFIED) begin
              line = l;
              addr = hot_address(r, l);
              cmd = (line_state[s][r][l] == LINE_INVALID && random_range(0, 999) < read_permille) ?
                    CMD_READ_SHARED : CMD_READ_OWN;
            end
          end
        end
      end
      if (found)
        issue(s, r, cycle, addr, cmd, line, attempt, directed_id, ins_expect, ignore_ready);
    endfunction

    function int allocate_tag(int s, int r);
      for (int i = 0; i < 256; i++) begin
        int tag = (next_tag[s][r] + i) % 256;
        if (table_by_key[request_key(r, s, tag)] == null) begin
          next_tag[s][r] = (tag + 1) % 256;
          return tag;
        end
      end
      error($sformatf("stop %0d rail %0d ran out of tags", s, r));
      return 0;
    endfunction

    function void issue(int s, int r, int cycle, logic [55:0] addr, int cmd, int line, int attempt,
                        int directed_id, int ins_expect, bit ignore_ready);
      ring_request q = new();
      q.stop = s;
      q.rail = r;
      q.tag = allocate_tag(s, r);
      q.key = request_key(r, s, q.tag);
      q.addr = addr;
      q.cmd = cmd;
      q.req_class = random_range(0, 3);
      q.attrs = 29'(random());
      q.line = line;
      q.attempt = attempt;
      q.directed_id = directed_id;
      q.issue_cycle = cycle;
      q.ins_expect = ins_expect;
      q.enabled = snoop_en;
      q.enable_uncertain = snoop_en_uncertain;
      q.must_ignore = ignore_ready;
      if (directed_id >= 0 && directed_exempt.exists(directed_id) && attempt == 0) begin
        q.exempt = directed_exempt[directed_id];
        q.poisoned = directed_poisoned[directed_id];
        q.flips = directed_flips[directed_id];
      end
      table_by_key[q.key] = q;
      live.push_back(q);
      if (directed_id >= 0) begin
        directed_last[directed_id] = q;
        if (attempt == 0)
          directed_first[directed_id] = q;
      end
      if (!q.must_ignore) begin
        req_credits[s][r]--;
        req_uncredited[s][r]++;
        if (line >= 0) begin
          line_own_key[s][r][line] = q.key;
          line_waiting[s][r][line] = 0;
        end
        if (ready_rise_cycle >= 0 && cycle == ready_rise_cycle + 1)
          first_after_rise++;
      end
      d_req_valid[s][r] = 1;
      d_req_data[s][101*r +: 101] = q.agent_bits();
    endfunction

    // END OF RUN
    function void final_checks();
      for (int s = 0; s < NUM_STOPS; s++)
        for (int r = 0; r < NUM_RAILS; r++) begin
          if (req_credits[s][r] != QUEUE_DEPTH)
            error($sformatf("stop %0d rail %0d agent holds %0d request credits at the end", s, r, req_credits[s][r]));
          if (lresp_credits[s][r] != CREDITS)
            error($sformatf("stop %0d rail %0d agent holds %0d answer credits at the end", s, r, lresp_credits[s][r]));
        end
      foreach (live[i])
        if (!live[i].done && !live[i].exempt && !live[i].must_ignore)
          error($sformatf("%s unanswered at the end", live[i].name()));
      foreach (claim_checks[i])
        check_claim(claim_checks[i]);
      claim_checks.delete();
    endfunction
  endclass

endpackage
