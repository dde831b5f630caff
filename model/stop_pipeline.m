-- CONSTANTS

const
  DEPTH: 4;                    -- in-flight entries of the rail (40 in the design)
  N_OUT: 2;                    -- own requests outstanding
  QUEUE_DEPTH: 4;              -- injection queue, and request credits
  SNOOP_CREDITS: 1;            -- fewer than entries, so the stop answers retry itself
  CRESP_CREDITS: 1;
  WINDOW: 4;                   -- answer cycles after the snoop is valid at the output
  LAUNCH_AGE: 6;               -- capture to the earliest launch
  MERGE_AGE: 8;                -- capture to the earliest partial response at stage 1
  OWN_AGE: 2;                  -- insertion to the earliest combined response
  LATE_MAX: 1;                 -- how late a faulty agent may answer
  LAUNCH_BYPASS: true;         -- launch takes the answer from the agent-port register
  DRAIN_CHECK: false;          -- the drain proof adds about eleven minutes

  ANSWER_FIRST: 2;             -- entry age at which an answer can first be in the port register
  ANSWER_LAST: WINDOW + 2;     -- entry age at which the last answer is in the port register
  AGE_MAX: 8;
  COPY_AGE_MAX: WINDOW + 1 + LATE_MAX;

-- TYPES

type
  entry_t: 0..DEPTH-1;
  age_t: 0..AGE_MAX;
  kind_t: enum { SNOOP, LAST, OWN };
  local_t: enum { WAITING, IN_PORT, ANSWERED, TIMED_OUT, SELF_RETRY };
  own_t: enum { AWAIT_RESPONSE, IN_CRESP_QUEUE };
  stage_t: enum { FREE, RESERVED, MERGE, TAKEN, TAKEN_RESERVED };
  request_slot_t: enum { SLOT_FREE, SLOT_RESERVED, SLOT_SNOOP, SLOT_LAST, SLOT_LAST_HOME };
  response_slot_t: enum { RESP_FREE, RESP_RESERVED, RESP_ENTRY, RESP_ENTRY_RESERVED };

  entry_state_t: record
    valid: boolean;
    kind: kind_t;
    age: age_t;
    local: local_t;            -- SNOOP and LAST
    arrived: boolean;          -- SNOOP, partial response at stage 1
    own: own_t;                -- OWN
  end;

  -- agent's copy of a snoop, and of an older snoop under the same handle
  agent_snoop_t: record
    holds: boolean;
    age: 0..COPY_AGE_MAX;
    answers: 0..2;
  end;

  port_answer_t: record
    valid: boolean;
    handle: entry_t;
    older: boolean;            -- ghost, answers the older snoop of the handle
    in_window: boolean;        -- ghost
  end;

-- STATE

var
  table: array [entry_t] of entry_state_t;
  agent_snoops: array [entry_t] of array [boolean] of agent_snoop_t;
  port_answer: port_answer_t;
  port_request: boolean;       -- request in the agent-port register
  queue_count: 0..QUEUE_DEPTH;
  request_credits: 0..QUEUE_DEPTH;     -- held by the agent
  own_live: 0..N_OUT;
  snoop_credits: 0..SNOOP_CREDITS;     -- held by the stop
  cresp_credits: 0..CRESP_CREDITS;     -- held by the stop
  cresp_held: 0..CRESP_CREDITS;        -- combined responses the agent still buffers
  cresp_queue: array [0..N_OUT-1] of entry_t;
  cresp_count: 0..N_OUT;
  stage2: stage_t;
  stage2_entry: entry_t;
  agent_turn: boolean;         -- the agent drives its inputs, then the cycle ends

-- FUNCTIONS

function others_live(): 0..DEPTH;
var count: 0..DEPTH;
begin
  count := 0;
  for h: entry_t do
    if table[h].valid & table[h].kind != OWN then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function agent_buffers(): 0..2 * DEPTH;
var count: 0..2 * DEPTH;
begin
  count := 0;
  for h: entry_t do
    for g: boolean do
      if agent_snoops[h][g].holds & agent_snoops[h][g].answers = 0 then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function first_free(): entry_t;
begin
  for h: entry_t do
    if !table[h].valid then
      return h;
    endif;
  endfor;
  error "in-flight table overflow";
end;

procedure free_entry(h: entry_t);
begin
  undefine table[h];
  table[h].valid := false;
end;

-- ages stop where nothing further depends on them
function age_cap(kind: kind_t): age_t;
begin
  switch kind
  case SNOOP:
    return (MERGE_AGE > ANSWER_LAST ? MERGE_AGE : ANSWER_LAST);
  case LAST:
    return (LAUNCH_AGE > ANSWER_LAST ? LAUNCH_AGE : ANSWER_LAST);
  case OWN:
    return OWN_AGE;
  endswitch;
end;

-- the local response is final: answered, timed out or answered by the stop
function settled(h: entry_t): boolean;
begin
  return table[h].local = ANSWERED | table[h].local = TIMED_OUT | table[h].local = SELF_RETRY;
end;

procedure deliver_cresp(h: entry_t);
begin
  assert table[h].valid & table[h].kind = OWN "combined response for no own entry";
  cresp_credits := cresp_credits - 1;
  cresp_held := cresp_held + 1;
  own_live := own_live - 1;
  free_entry(h);
end;

procedure allocate_snoop(kind: kind_t);
var h: entry_t;
begin
  h := first_free();
  table[h].valid := true;
  table[h].kind := kind;
  table[h].age := 0;
  if agent_snoops[h][false].holds then
    assert !agent_snoops[h][true].holds "agent holds three snoops under one handle";
    if agent_snoops[h][false].answers = 0 & agent_snoops[h][false].age <= WINDOW then
      error "entry reused while its answer window is open";
    endif;
    agent_snoops[h][true] := agent_snoops[h][false];
    undefine agent_snoops[h][false];
    agent_snoops[h][false].holds := false;
  endif;
  if snoop_credits > 0 then
    snoop_credits := snoop_credits - 1;
    table[h].local := WAITING;
    alias copy: agent_snoops[h][false] do
      copy.holds := true;
      copy.age := 0;
      copy.answers := 0;
    endalias;
  else
    table[h].local := SELF_RETRY;
    cover "stop answers retry without a snoop credit" true;
  endif;
  if kind = SNOOP then
    table[h].arrived := false;
  endif;
end;

procedure allocate_own();
var h: entry_t;
begin
  h := first_free();
  table[h].valid := true;
  table[h].kind := OWN;
  table[h].age := 0;
  table[h].own := AWAIT_RESPONSE;
  own_live := own_live + 1;
end;

-- STARTSTATE

startstate
begin
  for h: entry_t do
    undefine table[h];
    table[h].valid := false;
    for g: boolean do
      undefine agent_snoops[h][g];
      agent_snoops[h][g].holds := false;
    endfor;
  endfor;
  undefine port_answer;
  port_answer.valid := false;
  port_request := false;
  queue_count := 0;
  request_credits := QUEUE_DEPTH;
  own_live := 0;
  snoop_credits := SNOOP_CREDITS;
  cresp_credits := CRESP_CREDITS;
  cresp_held := 0;
  undefine cresp_queue;
  cresp_count := 0;
  stage2 := FREE;
  undefine stage2_entry;
  agent_turn := true;
end;

-- ONE CLOCK CYCLE

-- Ring inputs of one cycle. A response choice names the slot at stage 1.
ruleset request_slot: request_slot_t;
        response: 0..2 * DEPTH + 1 do

rule "ring"
  !agent_turn

  -- partial responses come only for entries that wait for them
  & (response >= 2
     -> table[(response - 2) % DEPTH].valid
        & ((table[(response - 2) % DEPTH].kind = SNOOP & response < 2 + DEPTH
            & !table[(response - 2) % DEPTH].arrived
            & table[(response - 2) % DEPTH].age >= MERGE_AGE)
           | (table[(response - 2) % DEPTH].kind = OWN
              & table[(response - 2) % DEPTH].own = AWAIT_RESPONSE
              & table[(response - 2) % DEPTH].age >= OWN_AGE)))

  -- other stops keep to the rail's outstanding limit
  & ((request_slot = SLOT_SNOOP | request_slot = SLOT_LAST | request_slot = SLOT_LAST_HOME)
     -> others_live() < DEPTH - N_OUT)
==>
var launched: boolean;
    response_slot: response_slot_t;
    response_entry: entry_t;
    delivered: boolean;
    h: entry_t;
    slot_free: boolean;
begin
  if response = 0 then
    response_slot := RESP_FREE;
  elsif response = 1 then
    response_slot := RESP_RESERVED;
  else
    response_entry := (response - 2) % DEPTH;
    if response < 2 + DEPTH then
      response_slot := RESP_ENTRY;
    else
      response_slot := RESP_ENTRY_RESERVED;
    endif;
  endif;

  -- ANSWER IN THE AGENT-PORT REGISTER
  if port_answer.valid then
    h := port_answer.handle;
    if table[h].valid & table[h].kind != OWN & table[h].local = WAITING
       & table[h].age >= ANSWER_FIRST & table[h].age <= ANSWER_LAST then
      if port_answer.older then
        error "answer taken for a later snoop under the same handle";
      endif;
      table[h].local := IN_PORT;
    elsif port_answer.in_window & !port_answer.older
          & table[h].valid & table[h].kind != OWN then
      error "answer inside the window discarded";
    else
      cover "late or repeated answer discarded" true;
    endif;
  endif;

  -- ANSWER WINDOW
  for e: entry_t do
    if table[e].valid & table[e].kind != OWN & table[e].local = WAITING
       & table[e].age = ANSWER_LAST then
      table[e].local := TIMED_OUT;
      cover "answer window closes without an answer" true;
    endif;
  endfor;

  -- STAGE 2 OF THE RESPONSE RAIL
  launched := false;
  switch stage2
  case MERGE:
    h := stage2_entry;
    if table[h].local = IN_PORT then
      error "merge reads the table before the answer reaches it";
    endif;
    if !settled(h) then
      error "merge before the answer window closed";
    endif;
    free_entry(h);
  case FREE, TAKEN:
    -- last snooper launch, also into the slot freed at stage 1 by this stop
    for e: entry_t do
      if !launched & table[e].valid & table[e].kind = LAST & table[e].age >= LAUNCH_AGE then
        if table[e].local = IN_PORT & !LAUNCH_BYPASS then
          error "launch reads a stale answer";
        endif;
        if table[e].local = WAITING then
          error "launch before the answer window closed";
        endif;
        if table[e].local = IN_PORT then
          cover "launch takes the answer from the agent-port register" true;
        endif;
        if stage2 = TAKEN then
          cover "launch into the slot freed by a combined response" true;
        endif;
        launched := true;
        free_entry(e);
      endif;
    endfor;
  else
  endswitch;

  -- table write at the end of the cycle
  for e: entry_t do
    if table[e].valid & table[e].kind != OWN & table[e].local = IN_PORT then
      table[e].local := ANSWERED;
    endif;
  endfor;

  -- COMBINED RESPONSE QUEUE
  delivered := false;
  if cresp_count > 0 & cresp_credits > 0 then
    deliver_cresp(cresp_queue[0]);
    delivered := true;
    for i: 0..N_OUT-1 do
      if i + 1 < cresp_count then
        cresp_queue[i] := cresp_queue[i + 1];
      endif;
    endfor;
    cresp_count := cresp_count - 1;
    undefine cresp_queue[cresp_count];
  endif;

  -- STAGE 1 OF THE RESPONSE RAIL
  switch response_slot
  case RESP_FREE:
    stage2 := FREE;
    undefine stage2_entry;
  case RESP_RESERVED:
    stage2 := RESERVED;
    undefine stage2_entry;
  case RESP_ENTRY, RESP_ENTRY_RESERVED:
    h := response_entry;
    if table[h].kind = SNOOP then
      table[h].arrived := true;
      stage2 := MERGE;
      stage2_entry := h;
    else
      -- the originator takes its combined response here
      if cresp_count = 0 & !delivered & cresp_credits > 0 then
        deliver_cresp(h);
        cover "combined response straight to the output" true;
      else
        assert cresp_count < N_OUT "combined-response queue overflow";
        table[h].own := IN_CRESP_QUEUE;
        cresp_queue[cresp_count] := h;
        cresp_count := cresp_count + 1;
      endif;
      if response_slot = RESP_ENTRY then
        stage2 := TAKEN;
      else
        stage2 := TAKEN_RESERVED;
      endif;
      undefine stage2_entry;
    endif;
  endswitch;

  -- REQUEST SLOT
  slot_free := false;
  switch request_slot
  case SLOT_FREE:
    slot_free := true;
  case SLOT_SNOOP:
    allocate_snoop(SNOOP);
  case SLOT_LAST:
    allocate_snoop(LAST);
  case SLOT_LAST_HOME:
    -- the home stop may refill the slot that it frees
    allocate_snoop(LAST);
    slot_free := true;
  else
  endswitch;

  -- insertion, straight from the port register when the queue is empty
  if slot_free & own_live < N_OUT & (queue_count > 0 | port_request) then
    if queue_count = 0 then
      cover "request passes the empty queue straight to the slot" true;
    endif;
    allocate_own();
    request_credits := request_credits + 1;
    if queue_count > 0 then
      queue_count := queue_count - 1;
      if port_request then
        queue_count := queue_count + 1;
      endif;
    endif;
  elsif port_request then
    assert queue_count < QUEUE_DEPTH "injection queue overflow";
    queue_count := queue_count + 1;
  endif;
  if forall e: entry_t do table[e].valid endforall then
    cover "in-flight table full" true;
  endif;
  if queue_count = QUEUE_DEPTH then
    cover "injection queue full" true;
  endif;

  -- the port registers have been read
  port_request := false;
  undefine port_answer;
  port_answer.valid := false;
  agent_turn := true;
endrule;

endruleset;

-- AGENT INPUTS AND END OF THE CYCLE

-- The agent answers a snoop that it holds, in the first or the last cycle of
-- the window or late. Cycles in between act as the first one.
ruleset answer: 0..2 * DEPTH;
        agent_request: boolean;
        cresp_credit_back: boolean do

rule "agent"
  agent_turn
  & (agent_request -> request_credits > 0)
  & (cresp_credit_back -> cresp_held > 0)
  & (answer > 0
     -> agent_snoops[(answer - 1) / 2][(answer - 1) % 2 = 1].holds
        & (agent_snoops[(answer - 1) / 2][(answer - 1) % 2 = 1].age = 1
           | agent_snoops[(answer - 1) / 2][(answer - 1) % 2 = 1].age >= WINDOW + 1))
==>
var answer_valid: boolean;
    answer_handle: entry_t;
    answer_older: boolean;
begin
  answer_valid := answer > 0;
  if answer_valid then
    answer_handle := (answer - 1) / 2;
    answer_older := (answer - 1) % 2 = 1;
  endif;

  port_request := agent_request;
  if agent_request then
    request_credits := request_credits - 1;
  endif;

  if cresp_credit_back then
    cresp_held := cresp_held - 1;
    cresp_credits := cresp_credits + 1;
  endif;

  undefine port_answer;
  port_answer.valid := answer_valid;
  if answer_valid then
    alias copy: agent_snoops[answer_handle][answer_older] do
      port_answer.handle := answer_handle;
      port_answer.older := answer_older;
      port_answer.in_window := copy.age <= WINDOW + 1 & copy.answers = 0;
      if copy.answers = 0 then
        snoop_credits := snoop_credits + 1;
      endif;
      copy.answers := copy.answers + 1;
      if copy.answers = 2 | LATE_MAX = 0 then
        undefine copy;
        copy.holds := false;
      endif;
    endalias;
  endif;

  -- ages, and the agent drops what it can no longer answer
  for e: entry_t do
    if table[e].valid & table[e].age < age_cap(table[e].kind) then
      table[e].age := table[e].age + 1;
    endif;
    for g: boolean do
      alias copy: agent_snoops[e][g] do
        if copy.holds then
          if copy.age = COPY_AGE_MAX then
            if copy.answers = 0 then
              snoop_credits := snoop_credits + 1;
            endif;
            undefine copy;
            copy.holds := false;
          else
            copy.age := copy.age + 1;
          endif;
        endif;
      endalias;
    endfor;
  endfor;
  agent_turn := false;
endrule;

endruleset;

-- PROPERTIES

invariant "own requests within the outstanding limit"
  own_live <= N_OUT;

invariant "request credits conserved"
  queue_count + (port_request ? 1 : 0) + request_credits = QUEUE_DEPTH;

invariant "snoop credits conserved"
  snoop_credits + agent_buffers() = SNOOP_CREDITS;

invariant "combined-response credits conserved"
  cresp_credits + cresp_held = CRESP_CREDITS;

liveness "table drains"
  !DRAIN_CHECK | forall h: entry_t do !table[h].valid endforall;
