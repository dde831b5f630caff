-- CONSTANTS

const
  STOPS: 3;
  LAP: 3;                      -- request slots on the rail, one per stop
  WINDOW: 2;                   -- cycles in which the agent may answer
  RESOLVE_AGE: 8;              -- cycles from insertion to the combined response
  RESERVE_WAIT: 2;             -- queue wait before the home slot is reserved
  REISSUE_BASE: 6;             -- reissue wait per attempt, two laps
  REISSUE_STEP: 1;             -- reissue wait per stop number
  ATTEMPT_CAP: 3;              -- the reissue wait stops growing here
  LOSS_LIMIT: 3;               -- losses to claims allowed before progress fails
  FRESH_LIMIT: 1;              -- new requests per agent while the ring is busy

  -- rules that the model found necessary, each with a counterexample when false
  OUTCOME_RULE: true;          -- snooped lines change only on a granted outcome
  CLAIM_UNTIL_RETURN: true;    -- a granted request claims until its outcome is back
  WIN_MERGED_AS_RETRY: true;   -- an answer with a win claim counts as retry
  OWN_AFTER_RETURN: true;      -- ownership waits for the outcome to come round
  RESERVE_RELEASE: true;       -- a home stop drops a reservation that it no longer needs

  BACKOFF_MAX: REISSUE_BASE * ATTEMPT_CAP + REISSUE_STEP * (STOPS - 1);

-- TYPES

type
  stop_t: 0..STOPS-1;
  slot_number_t: 0..LAP-1;
  line_t: enum { INVALID, SHARED, MODIFIED };
  command_t: enum { READ, READ_OWN };
  code_t: enum { CODE_NULL, CODE_SHARED, CODE_OWNER, CODE_RETRY };
  claim_t: enum { CLAIM_NONE, CLAIM_CROSSING, CLAIM_WIN };
  phase_t: enum { IDLE, QUEUED, FLIGHT, FILL, BACKOFF };
  outcome_state_t: enum { NO_OUTCOME, OUTCOME_WAITING, OUTCOME_TRAVELLING };

  slot_t: record
    valid: boolean;
    reserve: boolean;
    origin: stop_t;            -- request in the slot
    outcome_valid: boolean;    -- outcome side band
    outcome_origin: stop_t;
    outcome_granted: boolean;
    outcome_return_valid: boolean;   -- last hop, outside the side band
    outcome_return_origin: stop_t;
    outcome_return_granted: boolean;
  end;

  request_t: record
    phase: phase_t;
    command: command_t;
    age: 0..RESOLVE_AGE;
    queue_wait: 0..RESERVE_WAIT;
    backoff: 0..BACKOFF_MAX;
    attempt: 0..ATTEMPT_CAP;
    fresh: 0..FRESH_LIMIT;
    data_valid: boolean;       -- fill received
    data_current: boolean;
    outcome_back: boolean;
    losses: 0..LOSS_LIMIT;     -- ghost
    beaten: boolean;           -- ghost, last retry came from a claim
  end;

  outcome_t: record
    state: outcome_state_t;
    granted: boolean;
  end;

  -- table entry of a snooper and the agent's record of the same snoop
  snoop_t: record
    valid: boolean;
    command: command_t;
    qualified: claim_t;        -- judged when the snoop reached the stop
    answered: boolean;
    code: code_t;
    claim: claim_t;            -- qualified claim returned with the credit
    age: 0..WINDOW;
  end;

  agent_t: record
    line: line_t;
    current: boolean;          -- copy holds the newest data
  end;

-- STATE

var
  slot_phase: slot_number_t;
  slots: array [slot_number_t] of slot_t;
  requests: array [stop_t] of request_t;
  outcomes: array [stop_t] of outcome_t;
  snoops: array [stop_t] of array [stop_t] of snoop_t;   -- [snooper][origin]
  agents: array [stop_t] of agent_t;
  memory_current: boolean;
  seen: array [stop_t] of array [stop_t] of boolean;     -- ghost, [origin][snooper]
  granted_flag: array [stop_t] of boolean;               -- ghost

-- FUNCTIONS

function slot_at(s: stop_t): slot_number_t;
begin
  return (s + LAP - slot_phase) % LAP;
end;

function holders(state: line_t): 0..STOPS;
var count: 0..STOPS;
begin
  count := 0;
  for s: stop_t do
    if agents[s].line = state then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function quiescent(): boolean;
begin
  return forall s: stop_t do
           requests[s].phase = IDLE
           & outcomes[s].state = NO_OUTCOME
           & !slots[s].valid
           & !slots[s].reserve
           & forall o: stop_t do !snoops[s][o].valid endforall
         endforall;
end;

function ring_active(): boolean;
begin
  return exists s: stop_t do
           requests[s].phase != IDLE
           | outcomes[s].state != NO_OUTCOME
           | slots[s].valid
           | slots[s].reserve
           | slots[s].outcome_valid
           | slots[s].outcome_return_valid
           | exists o: stop_t do snoops[s][o].valid endexists
         endexists;
end;

function answer_due(): boolean;
begin
  return exists s: stop_t do
           exists o: stop_t do
             snoops[s][o].valid & !snoops[s][o].answered
             & snoops[s][o].age = WINDOW - 1
           endexists
         endexists;
end;

-- A granted request keeps its claim until its outcome has come round,
-- because stops that the outcome has not reached still answer from the old state.
function granted_outcome_out(s: stop_t): boolean;
begin
  return outcomes[s].state != NO_OUTCOME & outcomes[s].granted;
end;

procedure clear_snoop(s: stop_t; o: stop_t);
begin
  undefine snoops[s][o];
  snoops[s][o].valid := false;
end;

procedure clear_request(s: stop_t);
var fresh: 0..FRESH_LIMIT;
begin
  fresh := requests[s].fresh;
  undefine requests[s];
  requests[s].phase := IDLE;
  requests[s].fresh := fresh;
end;

-- DATA MOVES

-- The owner hands its copy to the requester. Data travels outside the ring
-- and is modelled as arriving at once.
procedure fill(o: stop_t; newest: boolean);
begin
  switch requests[o].phase
  case FILL:
    assert !requests[o].data_valid "second fill for one request";
  case FLIGHT:
    assert !OUTCOME_RULE "fill before the request was granted";
  else
    error "fill for a requester that does not wait";
  endswitch;
  requests[o].data_valid := true;
  requests[o].data_current := newest;
end;

procedure complete_if_ready(o: stop_t);
begin
  if requests[o].phase = FILL & requests[o].data_valid
     & (requests[o].command = READ | requests[o].outcome_back | !OWN_AFTER_RETURN) then
    if requests[o].command = READ then
      agents[o].line := SHARED;
    else
      agents[o].line := MODIFIED;
    endif;
    agents[o].current := requests[o].data_current;
    clear_request(o);
  endif;
end;

-- A snooper changes its line for a granted request of origin o.
procedure apply_snoop(s: stop_t; o: stop_t);
begin
  switch agents[s].line
  case MODIFIED:
    if snoops[s][o].code != CODE_OWNER then
      error "owner that did not answer owner is asked to give up the line";
    endif;
    fill(o, agents[s].current);
    if snoops[s][o].command = READ then
      memory_current := agents[s].current;
      agents[s].line := SHARED;
    else
      agents[s].line := INVALID;
      undefine agents[s].current;
    endif;
  case SHARED:
    if snoops[s][o].code = CODE_OWNER then
      error "owner lost the line before the outcome";
    endif;
    if snoops[s][o].command = READ_OWN then
      agents[s].line := INVALID;
      undefine agents[s].current;
    endif;
  case INVALID:
    if snoops[s][o].code = CODE_OWNER then
      error "owner lost the line before the outcome";
    endif;
  endswitch;
end;

-- RESOLUTION AT THE ORIGINATOR

procedure resolve(o: stop_t);
var retry: boolean;
    win: boolean;
    lower_crossing: boolean;
    owners: 0..STOPS;
    granted: boolean;
begin
  retry := false;
  win := false;
  lower_crossing := false;
  owners := 0;

  -- merge every snooper's entry
  for s: stop_t do
    if s != o then
      if !snoops[s][o].valid then
        error "partial response finds no table entry";
      endif;
      if !snoops[s][o].answered then
        error "partial response passes before the answer window closed";
      endif;
      -- An answer with a win claim is merged as a retry and its owner bit is
      -- dropped. A new owner whose outcome is still on its lap can answer
      -- owner beside the old one.
      if !(snoops[s][o].claim = CLAIM_WIN & WIN_MERGED_AS_RETRY) then
        switch snoops[s][o].code
        case CODE_RETRY:
          retry := true;
        case CODE_OWNER:
          owners := owners + 1;
        else
        endswitch;
      endif;
      switch snoops[s][o].claim
      case CLAIM_WIN:
        win := true;
      case CLAIM_CROSSING:
        if s < o then
          lower_crossing := true;
        endif;
      else
      endswitch;
    endif;
  endfor;

  assert owners <= 1 "two snoopers answered owner";
  assert outcomes[o].state = NO_OUTCOME "outcome of an earlier request still travelling";

  granted := !retry & !win & !lower_crossing;
  outcomes[o].state := OUTCOME_WAITING;
  outcomes[o].granted := granted;

  if granted then
    -- at most one grant per conflict set
    for s: stop_t do
      if s != o & granted_flag[s] & seen[o][s] & seen[s][o] then
        error "two requests of one conflict set granted";
      endif;
    endfor;
    granted_flag[o] := true;

    requests[o].phase := FILL;
    requests[o].outcome_back := false;
    requests[o].attempt := 0;
    requests[o].losses := 0;
    requests[o].beaten := false;
    undefine requests[o].age;
    if owners = 0 then
      if requests[o].command = READ_OWN & agents[o].line = SHARED then
        requests[o].data_valid := true;
        requests[o].data_current := agents[o].current;
      else
        if !memory_current then
          error "granted request without an owner reads stale memory";
        endif;
        requests[o].data_valid := true;
        requests[o].data_current := true;
      endif;
    elsif isundefined(requests[o].data_valid) then
      requests[o].data_valid := false;
    endif;
    complete_if_ready(o);
  else
    requests[o].phase := BACKOFF;
    undefine requests[o].age;
    undefine requests[o].data_valid;
    undefine requests[o].data_current;
    if requests[o].attempt < ATTEMPT_CAP then
      requests[o].attempt := requests[o].attempt + 1;
    endif;
    requests[o].backoff := REISSUE_BASE * requests[o].attempt + REISSUE_STEP * o;
    requests[o].beaten := (win | lower_crossing);
    if (win | lower_crossing) & !retry then
      if requests[o].losses = LOSS_LIMIT then
        error "request keeps losing its conflict set";
      endif;
      requests[o].losses := requests[o].losses + 1;
    endif;

    -- the owner keeps its dirty copy while a crossing request is retried
    if (exists s: stop_t do
          s != o & snoops[s][o].code = CODE_OWNER & agents[s].line = MODIFIED
        endexists)
       & !memory_current & lower_crossing then
      cover "dirty owner kept when the request that snooped it is retried" true;
    endif;

    -- three requests of one line all lost to claims
    if requests[o].beaten
       & forall s: stop_t do
           s = o | (requests[s].phase = BACKOFF & requests[s].beaten)
         endforall then
      cover "three requests of one line all retried" true;
    endif;
  endif;
end;

-- STOP ACTIONS IN ONE CYCLE

procedure deliver_snoop(s: stop_t; o: stop_t);
begin
  if snoops[s][o].valid then
    error "second snoop from one originator before its outcome";
  endif;
  snoops[s][o].valid := true;
  snoops[s][o].command := requests[o].command;
  snoops[s][o].answered := false;
  snoops[s][o].age := 0;
  if requests[s].phase = FLIGHT then
    seen[o][s] := true;
    if requests[s].age < LAP then
      snoops[s][o].qualified := CLAIM_CROSSING;
    else
      snoops[s][o].qualified := CLAIM_WIN;
    endif;
  elsif CLAIM_UNTIL_RETURN & granted_outcome_out(s) then
    snoops[s][o].qualified := CLAIM_WIN;
  else
    snoops[s][o].qualified := CLAIM_NONE;
  endif;
end;

-- The last snooper frees the side band and leaves a marker in the slot, which
-- counts the outcome back at the originator one hop later.
procedure take_outcome(s: stop_t; k: slot_number_t);
var o: stop_t;
begin
  o := slots[k].outcome_origin;
  if o = s then
    error "outcome reaches its originator in the side band";
  endif;
  if !snoops[s][o].valid then
    error "outcome for a snoop that the stop never took";
  endif;
  if !snoops[s][o].answered then
    error "outcome before the answer";
  endif;
  if slots[k].outcome_granted & OUTCOME_RULE then
    apply_snoop(s, o);
  endif;
  clear_snoop(s, o);

  if (o + STOPS - 1) % STOPS = s then
    if slots[k].outcome_return_valid then
      error "second outcome marker in one slot";
    endif;
    slots[k].outcome_return_valid := true;
    slots[k].outcome_return_origin := o;
    slots[k].outcome_return_granted := slots[k].outcome_granted;
    slots[k].outcome_valid := false;
    undefine slots[k].outcome_origin;
    undefine slots[k].outcome_granted;
  endif;
end;

procedure take_outcome_return(s: stop_t; k: slot_number_t);
begin
  if slots[k].outcome_return_origin != s then
    error "outcome marker passes its originator";
  endif;
  if outcomes[s].state != OUTCOME_TRAVELLING then
    error "outcome returns to an originator that sent none";
  endif;
  if slots[k].outcome_return_granted & requests[s].phase = FILL then
    requests[s].outcome_back := true;
    complete_if_ready(s);
  endif;
  outcomes[s].state := NO_OUTCOME;
  undefine outcomes[s].granted;
  slots[k].outcome_return_valid := false;
  undefine slots[k].outcome_return_origin;
  undefine slots[k].outcome_return_granted;
end;

procedure insert_request(s: stop_t; k: slot_number_t);
begin
  slots[k].valid := true;
  slots[k].origin := s;
  if k = s then
    slots[k].reserve := false;
  endif;
  requests[s].phase := FLIGHT;
  requests[s].age := 0;
  undefine requests[s].queue_wait;
  for t: stop_t do
    seen[s][t] := false;
    seen[t][s] := false;
  endfor;
  granted_flag[s] := false;
end;

procedure stop_cycle(s: stop_t);
var k: slot_number_t;
    freed: boolean;
begin
  k := slot_at(s);
  freed := false;

  -- outcome back at the originator
  if slots[k].outcome_return_valid then
    take_outcome_return(s, k);
  endif;

  -- outcome side band
  if slots[k].outcome_valid then
    take_outcome(s, k);
  endif;
  if !slots[k].outcome_valid & outcomes[s].state = OUTCOME_WAITING then
    slots[k].outcome_valid := true;
    slots[k].outcome_origin := s;
    slots[k].outcome_granted := outcomes[s].granted;
    outcomes[s].state := OUTCOME_TRAVELLING;
  endif;

  -- snoop delivery and removal by the last snooper
  if slots[k].valid then
    if slots[k].origin = s then
      error "request comes back to its originator";
    endif;
    deliver_snoop(s, slots[k].origin);
    if (slots[k].origin + STOPS - 1) % STOPS = s then
      slots[k].valid := false;
      undefine slots[k].origin;
      freed := true;
    endif;
  endif;

  -- insertion, refill of the home slot and reservation
  if requests[s].phase = QUEUED then
    if !slots[k].valid & (k = s | (!freed & !slots[k].reserve)) then
      insert_request(s, k);
    else
      if requests[s].queue_wait < RESERVE_WAIT then
        requests[s].queue_wait := requests[s].queue_wait + 1;
      endif;
      if requests[s].queue_wait = RESERVE_WAIT & k = s & slots[k].valid then
        slots[k].reserve := true;
      endif;
    endif;
  elsif k = s & RESERVE_RELEASE then
    -- The head may have gone into another slot after reserving this one.
    slots[k].reserve := false;
  endif;
end;

-- RULES

startstate "all lines invalid"
begin
  slot_phase := 0;
  for k: slot_number_t do
    undefine slots[k];
    slots[k].valid := false;
    slots[k].reserve := false;
    slots[k].outcome_valid := false;
    slots[k].outcome_return_valid := false;
  endfor;
  for s: stop_t do
    undefine requests[s];
    requests[s].phase := IDLE;
    requests[s].fresh := 0;
    undefine outcomes[s];
    outcomes[s].state := NO_OUTCOME;
    for o: stop_t do
      undefine snoops[s][o];
      snoops[s][o].valid := false;
      seen[s][o] := false;
    endfor;
    undefine agents[s];
    agents[s].line := INVALID;
    granted_flag[s] := false;
  endfor;
  memory_current := true;
end;

-- Agents answer inside the window, so a cycle waits for an answer that is due.
rule "cycle"
  ring_active() & !answer_due()
==>
  -- answer windows
  for s: stop_t do
    for o: stop_t do
      if snoops[s][o].valid & !snoops[s][o].answered then
        snoops[s][o].age := snoops[s][o].age + 1;
      endif;
    endfor;
  endfor;

  -- combined responses
  for o: stop_t do
    if requests[o].phase = FLIGHT then
      requests[o].age := requests[o].age + 1;
      if requests[o].age = RESOLVE_AGE then
        resolve(o);
      endif;
    endif;
  endfor;

  -- reissue after the wait
  for s: stop_t do
    if requests[s].phase = BACKOFF then
      if requests[s].backoff = 0 then
        requests[s].phase := QUEUED;
        requests[s].queue_wait := 0;
        undefine requests[s].backoff;
      else
        requests[s].backoff := requests[s].backoff - 1;
      endif;
    endif;
  endfor;

  -- slots move one stop on
  slot_phase := (slot_phase + 1) % LAP;
  for s: stop_t do
    stop_cycle(s);
  endfor;
endrule;

ruleset s: stop_t do

  ruleset command: command_t do
    rule "new request"
      requests[s].phase = IDLE
      & (requests[s].fresh < FRESH_LIMIT | quiescent())
      & (command = READ -> agents[s].line = INVALID)
      & (command = READ_OWN -> agents[s].line != MODIFIED)
    ==>
      if quiescent() then
        for t: stop_t do
          requests[t].fresh := 0;
        endfor;
      endif;
      requests[s].fresh := requests[s].fresh + 1;
      requests[s].phase := QUEUED;
      requests[s].command := command;
      requests[s].queue_wait := 0;
      requests[s].attempt := 0;
      requests[s].losses := 0;
      requests[s].beaten := false;
    endrule;
  endruleset;

  ruleset o: stop_t do
    rule "answer"
      snoops[s][o].valid & !snoops[s][o].answered
    ==>
      alias entry: snoops[s][o] do
        switch agents[s].line
        case MODIFIED: entry.code := CODE_OWNER;
        case SHARED: entry.code := CODE_SHARED;
        case INVALID: entry.code := CODE_NULL;
        endswitch;
        -- The agent samples its own request when the snoop is delivered, and the
        -- stop judged the claim in the same cycle, so a claim is never dropped.
        entry.claim := entry.qualified;
        entry.answered := true;
        undefine entry.qualified;
        undefine entry.age;

        -- earlier rule: apply at once unless the own request can still win
        if !OUTCOME_RULE
           & (entry.claim = CLAIM_NONE | (entry.claim = CLAIM_CROSSING & o < s)) then
          apply_snoop(s, o);
        endif;
      endalias;
    endrule;
  endruleset;

  rule "write"
    agents[s].line = MODIFIED & memory_current
  ==>
    memory_current := false;
  endrule;

  rule "evict"
    agents[s].line != INVALID
    & requests[s].phase != FILL
    & forall o: stop_t do
        !(snoops[s][o].valid & snoops[s][o].answered & snoops[s][o].code = CODE_OWNER)
      endforall
  ==>
    if agents[s].line = MODIFIED then
      memory_current := agents[s].current;
    endif;
    agents[s].line := INVALID;
    undefine agents[s].current;
  endrule;

endruleset;

-- PROPERTIES

invariant "single owner"
  holders(MODIFIED) <= 1
  & (holders(MODIFIED) = 1 -> holders(SHARED) = 0);

invariant "every valid copy holds the newest data"
  forall s: stop_t do
    agents[s].line != INVALID -> agents[s].current
  endforall;

invariant "newest data is kept"
  memory_current
  | (exists s: stop_t do agents[s].line = MODIFIED endexists)
  | (exists s: stop_t do
       (requests[s].phase = FILL | requests[s].phase = FLIGHT)
       & !isundefined(requests[s].data_valid)
       & requests[s].data_valid & requests[s].data_current
     endexists);

liveness "ring drains"
  quiescent();
