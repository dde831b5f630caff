Protocol models
===============

Two Murphi models check the snoop ring's protocol before the RTL of the rails
and the in-flight table is written. The message model (``model/ring_messages.m``)
follows requests, answers, combined responses and outcomes round a small ring
and checks ownership, data, conflict resolution and progress. The pipeline model
(``model/stop_pipeline.m``) follows one stop cycle by cycle, with its queue,
table, answer window, launch and merge, and checks the stop's own accounting.
Both are checked with Rumur. Each rule that the models showed to be necessary
can be switched off by a constant, and a make target shows the counterexample.

Message model
-------------

The model holds three stops (0, 1 and 2) on one rail and one cache line. Time
advances in whole cycles, and in every cycle each request slot moves one stop
on, so the crossing window is as exact as it is on the real ring. Agents act
between cycles.

What it contains:

* one request slot per stop with its reserve bit, outcome side band and
  outcome marker, home slots, removal by the last snooper and refill of the
  home slot by its own stop
* a waiting request per stop, insertion into a passing slot that is free and
  not reserved for another stop, and a reservation after the head has waited
  two cycles, which only the home stop may take
* the outstanding limit, which at one line and one request per stop allows one
  request in flight per stop
* agents with the line in invalid, shared or modified state and a flag that says
  whether the copy holds the newest data, so a write by the owner makes every
  other copy and memory stale
* read and read-for-ownership requests, writes, and evictions with write-back
* the claim of each snooper, qualified as none, crossing or win when the snoop
  reaches the stop, and resolution at the originator by ring position as in the
  interface note (Snoops and answers, Combined responses)
* the outcome side band, which carries each resolution to the last snooper,
  the marker that takes it the last hop back to the originator, and the agent
  rule that a snooped line changes only on a granted outcome
* data sent by the owner when it takes the granted outcome, or read from memory
  when no snooper answered owner
* the reissue rule, with the wait growing per attempt and per stop number

Any message that its receiver does not expect in its present state stops the
run with an error: a snoop from an originator whose previous snoop still waits
for its outcome, an outcome for a snoop that the stop never took, a fill for a
requester that does not wait for one, an owner asked for a line that it no
longer holds, a partial response without a table entry, an outcome for an
originator that sent none, or an outcome still in the side band when it reaches
its originator.

Checks:

=========================================== ===========================================================
Check                                       How
=========================================== ===========================================================
single owner                                at most one modified copy, and none beside a shared copy
newest data kept                            every valid copy is current, and the newest data is in the
                                            owner, in memory or in a fill on its way
one grant per conflict set                  two requests that each saw the other in flight are never
                                            both granted
progress                                    no request loses to claims more than three times in a row
no deadlock                                 Rumur's deadlock search, and the liveness property that
                                            from every state the ring can drain to idle
dirty owner and two crossing requesters     cover, must be reached
three requesters of one line that all lose  cover, must be reached
=========================================== ===========================================================

Reductions:

* Three stops instead of eight, one rail and one line. The lap is three cycles,
  so the win claim starts three cycles after insertion.
* The agent answers in the cycle of delivery or the next one, and the combined
  response comes a fixed eight cycles after insertion. Partial responses are not
  modelled as slots, so the response rail has no contention and the combined
  response never waits for a credit.
* Agents always answer inside the window. A run with timeouts passed 80 million
  states without finishing in five minutes. A timeout is merged as retry, and
  under the outcome rule a retried request changes no line, so timeouts can
  only delay progress.
* The reissue wait is six cycles per attempt (two laps) plus one cycle per stop
  number, and stops growing after the third attempt. The design's wait is
  16 cycles per attempt plus 4 per stop number on an eight-cycle lap.
* Each agent starts at most one new request while the ring is busy. Line states
  carry over from one busy period to the next. With two new requests per agent
  the run passed 220 million states in 15 minutes without finishing.
* Data moves at once, outside the ring, when the owner takes the granted
  outcome.
* Snoop delivery is always enabled and always has a credit.

Pipeline model
--------------

The model holds one rail of one stop. The rest of the ring and the agent are
free inputs, limited only by the rules of the interface note. One Rumur rule
is the ring's half of a cycle (the slot arriving at the slot register and the
slot arriving at stage 1 of the response rail) and a second is the agent's half
(request, answer, combined-response credit), so each pair of firings is one
clock cycle.

What it contains:

* the agent-port registers for requests and answers
* the injection queue of four entries with four request credits, and the flow
  from the port register straight into the insertion mux when the queue is empty
* insertion into a free slot that is not reserved for another stop, refill of
  the home slot freed by this stop as last snooper, and the outstanding limit
* an in-flight table of four entries, allocated to every passing snoop and to
  every own request at insertion, and freed when the partial response passes,
  when the last snooper launches, or when the combined response is delivered
* delivery with snoop credits, and a retry answered by the stop itself without a
  credit
* the answer window of four cycles, the timeout, and the discard of late and
  repeated answers
* the launch of the last snooper six cycles after capture, with the answer taken
  from the agent-port register in that cycle, into a free slot that is not
  reserved for another stop
* the two-stage merge, whose second stage reads the table
* the originator taking its combined response at stage 1, the slot so freed
  reused for its own launch, the combined-response queue, and the output loaded
  straight from stage 1 when the queue is empty and a credit is held

The agent may answer in the first or the last cycle of the window, one cycle
late, twice, or not at all. Cycles inside the window between the first and the
last act as the first.

Checks:

==================================== ==================================================================
Check                                How
==================================== ==================================================================
no table overflow                    error when a snoop or an own request finds no free entry
no answer lost                       error when an answer inside the window is discarded
no answer taken twice                only the first answer moves an entry out of waiting, and an answer
                                     meant for an older snoop under the same handle is an error
each response launched exactly once  a last-snooper entry is freed only by its launch, the launch
                                     finds the window closed, and the table can drain
no stale launch                      error when the launch misses an answer that is in the port register
no stale merge                       error when stage 2 reads an entry whose answer is not yet in the table
queues and credits                   no overflow of either queue, and request, snoop and
                                     combined-response credits conserved
no deadlock                          liveness property that the table can always drain, in a separate run
coverage                             nine covers (bypass taken, slot reuse, table full, queue full,
                                     self answered retry, timeout, discarded answer, flow-through,
                                     combined response straight out), each must be reached
==================================== ==================================================================

Reductions:

* Four table entries instead of 40, two own requests outstanding instead of
  five, one snoop credit and one combined-response credit instead of four. Other
  stops hold at most two entries, so the table can fill.
* Partial responses reach stage 1 no sooner than eight cycles after this stop
  captured the request, and combined responses no sooner than two cycles after
  insertion. Both are free after that.
* The reserve rules of both rails, check bits, error injection, reset and the
  delivery-disable bit are left out.
* The drain property is switched on by a constant for its own run, because its
  proof takes longer than the time limit of ``make model``.

Running
-------

``make model`` builds both models into ``build/model`` and runs them. Each step
is an ordinary command:

.. code-block:: sh

   rumur --threads 4 --output build/model/ring_messages.c model/ring_messages.m
   cc -O2 -mcx16 -o build/model/ring_messages.run build/model/ring_messages.c -lpthread
   timeout 300 build/model/ring_messages.run

Rumur comes from the Debian package ``rumur``. ``make model-counterexamples``
switches each rule off in a copy of its model and requires the expected
failure. ``make model-drain`` runs the pipeline model with the drain property.
None of these run in CI.

Results
-------

Measured with four checker threads on a shared machine.

======================= =============================== ============ ======== ===============================
Model                   Command                         States       Time     Result
======================= =============================== ============ ======== ===============================
message                 ``make model``                  2,563,477    178 s    pass, both covers reached
pipeline                ``make model``                  11,679,754   166 s    pass, nine covers reached
pipeline, drain         ``make model-drain``            11,679,754   845 s    pass, table can always drain
======================= =============================== ============ ======== ===============================

In the message model the cover of the dirty owner with two crossing requesters
was reached 512 times, and the cover of three requesters that all lose 360
times. With a loss limit of two the run fails, so three losses in a row do
occur before a grant.

Every counterexample below is reproduced by ``make model-counterexamples``.
The number of states at a failure changes from run to run, because the four
threads reach the error in different orders.

======================== ========== ================================================== ============ ======
Constant changed         Model      Failure                                            States       Time
======================== ========== ================================================== ============ ======
``OUTCOME_RULE``         message    newest data is kept                                9,245        0 s
``CLAIM_UNTIL_RETURN``   message    single owner                                       16,612       0 s
``WIN_MERGED_AS_RETRY``  message    two snoopers answered owner                        1,718,469    7 s
``OWN_AFTER_RETURN``     message    single owner                                       3,926        0 s
``RESERVE_RELEASE``      message    ring drains (liveness)                             2,571,947    183 s
``REISSUE_STEP`` = 0     message    request keeps losing its conflict set              2,357,850    12 s
``LAUNCH_BYPASS``        pipeline   launch reads a stale answer                        299,330      1 s
``LATE_MAX`` = 2         pipeline   answer taken for a later snoop under one handle    4,901,773    49 s
``ANSWER_FIRST`` = 1     pipeline   answer taken for a later snoop under one handle    1,146,022    9 s
``LAUNCH_AGE`` = 5       pipeline   launch before the answer window closed             62,968       0 s
``MERGE_AGE`` = 5        pipeline   merge reads the table before the answer reaches it 316,019      2 s
======================== ========== ================================================== ============ ======

Rules for the specification
---------------------------

The points below had to be decided to make the models pass. The models were
written beside the RTL, not ahead of it. The first revision of the RTL
followed only part of them; this revision follows all that concern the block:

=========================== =====================================================
Rule                        State of the RTL
=========================== =====================================================
outcome lap                 followed in the form that the message model checks,
                            with the side band freed by the last snooper and
                            ``ocm_back`` one cycle later at the originator
ownership after the lap     agent rule, followed by the bench agents, which take
                            the line at ``ocm_back``
claim interval              followed: records close at the combined response, or
                            when granted at the later of it and the outcome back
win overrides the answer    followed in the fold and in the launch
reservation release         followed: the home stop recomputes the reserve bit
                            each time its home slot passes
reissue timing              followed by the bench agents
owner holds the line        agent rule, followed by the bench agents
data path                   agent rule, outside the block
tag reuse                   agent rule in the interface note, followed by the
                            bench agents, which hold a tag at least 16 cycles
                            past the close
answer acceptance           followed, the interface note overstates it
launch and merge timing     followed
=========================== =====================================================

The first revision's symptom, two owner answers ending in the error bit, came
in 5 of 23,021 combined responses of the workload run. The bench now counts
two owner answers and how many of them carried a win claim.

* **Outcome lap.** The outcome travels in the side band as far as the last
  snooper, which shows it to its agent like every other stop and then frees
  the side band. The originator counts the outcome back one hop later, in the
  cycle in which the slot that carried it arrives, and pulses ``ocm_back`` to
  its agent. The model carries that hop as a marker in the slot outside the
  side band, and the RTL counts it in the own-request records. Any stop may
  put an outcome into a free side band, including the one that it has just
  freed, so the last snooper's own outcome can share a slot with the marker.
  A whole lap in the side band cost the workload run an eighth of its
  throughput (1,875 snoops per 1,000 cycles), because the side bands were
  then full.
* **Ownership after the lap.** A requester granted a read-for-ownership takes
  the line modified only when its own outcome has come back. Until then a
  sharer that the outcome has not reached still holds a copy.
* **Claim interval.** A request counts as outstanding for claims from its
  insertion until its combined response has left the block and, when it was
  granted, its outcome has come back, whichever is later. A snoop that reaches
  the stop in that interval after the first lap is judged win. The agent sets
  the claim for every snoop that is delivered while its request is queued, in
  flight, or granted with the outcome not yet back, and decides this when the
  snoop is delivered, not when it answers. The present rule, 8 cycles after the
  combined response leaves the block, is too short when the outcome waits for
  a side band. A retried request stops claiming at its combined response.
* **Win overrides the answer.** An answer with a win claim is merged as retry,
  and its owner and shared bits are dropped. Two owner answers set the error
  bit only when neither carries a win claim, because an old owner that the
  outcome has not reached and the new owner can both answer owner.
* **Reservation release.** A home stop clears the reserve bit of its home slot
  when the slot passes and the stop has no head waiting for it. Without this a
  head that reserved its home slot and then went into another slot leaves the
  home slot reserved for good.
* **Reissue timing.** The wait counts from the cycle in which the combined
  response is valid at the output to the cycle in which the reissued request is
  valid at the input, and the agent reissues when the wait ends, not later. The
  per-stop term is what breaks a repeating set of losers. The model shows
  progress only at its own scale (see Open items).
* **Owner holds the line.** An agent that answered owner neither evicts nor
  writes back the line until the outcome of that snoop has arrived.
* **Data path.** The owner sends the data when it takes the granted outcome. An
  agent that holds a grant but not yet the data answers retry to snoops of the
  line. The model moves data at once, so this rule is assumed, not checked.
* **Tag reuse.** An agent must not reuse a tag on a rail while the stop can
  still judge claims against it, that is until the end of the claim interval
  above. The Requests section of the interface note allows reuse as soon as the
  combined response arrives. The model has one request per stop and does not
  check this.
* **Answer acceptance.** The stop takes an answer only if it is valid at the
  input from the cycle in which the snoop is valid at the output to four cycles
  later. An earlier answer for the same handle belongs to the previous snoop
  and is discarded. An answer one cycle after the window is discarded. An
  answer two or more cycles late can be taken for the next snoop under the same
  handle, because an entry can be reused six cycles after capture. The window
  is therefore binding on the agent, and the interface note must not promise
  that every late answer is discarded.
* **Launch and merge timing.** The last snooper launches no earlier than six
  cycles after capture and takes the answer from the agent-port register in
  that cycle. A launch at five cycles would leave before the window closes. The
  merge needs no bypass, because the earliest partial response reaches a
  snooper's stage 1 eight cycles after that snooper captured the request, two
  cycles after the last answer reaches the table. A partial response at stage 1
  five cycles after capture would be merged with a stale table.

Counterexamples as bench tests
------------------------------

Each case below is written for the eight-stop ring with uncontended latency.
A request valid at stop O's input in cycle n is inserted in cycle n+1, sits in
the slot register of stop O+k in cycle n+1+k and is captured by the last
snooper O+7 in cycle n+8. A snoop that reaches a stop in cycle t is valid at
that stop's output in cycle t+1. The combined response is valid at O's output
in cycle n+28. The outcome is taken to enter the side band at O in cycle n+28,
so that it reaches O+k in cycle n+28+k and is back at O in cycle n+36. Claims
follow the interface note: crossing if the own request was inserted less than
8 cycles before the snoop reached the stop, win otherwise.

Dirty owner and two crossing requesters
  Agent 5 holds line L modified and has written it. Agents 1 (request A) and 3
  (request B) present a read-for-ownership of L in cycle 0.

  ====== ===============================================================
  Cycle  Event
  ====== ===============================================================
  1      A inserted at stop 1, B at stop 3
  3      B reaches stop 5, agent 5 answers owner, claim none
  3      A reaches stop 3, B was inserted 2 cycles before, crossing
  5      A reaches stop 5, agent 5 answers owner, claim none
  7      B reaches stop 1, A was inserted 6 cycles before, crossing
  28     A granted (crossing bit 3, owner stop 5), B retried (crossing bit 1)
  ====== ===============================================================

  The test passes when agent 5 keeps L modified through B's outcome and hands
  the newest data to agent 1 only on A's granted outcome. With the earlier
  rule, where an agent applies a snoop when its claim comes back as none, agent
  5 drops L at its answer to B and the data is lost when B is retried. The
  model's trace has the same shape at three stops.

Granted request that stops claiming too early
  Agent 0 holds L shared. Agent 1 presents a read-for-ownership (request G) in
  cycle 0, and agent 4 presents a read (request R) in cycle 25.

  ====== ===============================================================
  Cycle  Event
  ====== ===============================================================
  26     R inserted at stop 4
  28     G granted at stop 1, its outcome enters the side band
  30     R reaches stop 0, which the outcome reaches only in cycle 35, agent
         0 answers shared
  31     R reaches stop 1, G is granted and its outcome is not back
  36     G's outcome back at stop 1
  ====== ===============================================================

  The test passes when agent 1 answers R with a claim, stop 1 returns win on
  ``lresp_claim`` and R is retried. Without the rule R is granted from memory
  and agent 1 then takes L modified beside agent 4's shared copy. A second run
  should hold G's outcome back by keeping the side bands busy, so that R
  reaches stop 1 more than 8 cycles after G's combined response.

Old and new owner both answer owner
  Agent 6 holds L modified. Agent 2 presents a read-for-ownership (request G)
  in cycle 0, and agent 4 presents a read (request R) in cycle 26.

  ====== ===============================================================
  Cycle  Event
  ====== ===============================================================
  27     R inserted at stop 4
  28     G granted at stop 2
  29     R reaches stop 6, agent 6 answers owner (G's outcome comes in 32)
  33     R reaches stop 2, G's outcome is not back, win
  36     G's outcome back, agent 2 has the data and holds L modified
  38     agent 2 answers R in the last window cycle, owner with the claim
  ====== ===============================================================

  The test passes when R is retried and its combined response shows no error.

Ownership taken at the combined response
  Agent 5 holds L shared. Agent 1 presents a read-for-ownership in cycle 0. It is
  granted in cycle 28 with shared set, its outcome reaches stop 5 in cycle 32
  and returns to stop 1 in cycle 36.

  The test passes when ``ocm_valid`` at stop 5 comes before stop 1 gives
  agent 1 its own outcome, and the agent model writes L only after that. A write in cycles 28
  to 35 leaves agent 5 reading a stale shared copy.

Reservation left on an unused home slot
  At the ports of one ``ring_stop`` (stop 3, rail 0), after stop reset, so
  that the home slot passes in the cycles that are multiples of 8. The agent
  presents one request. The bench keeps every arriving slot occupied by
  requests from stop 6 until the head has waited 16 cycles and the home slot
  has passed once occupied, which sets ``req_out_reserve`` on it. In the next
  cycle the bench offers a free, unreserved slot, and the stop inserts there.
  When the home slot next arrives, free with its reserve bit set, the stop has
  nothing waiting.

  The test passes when the slot leaves stop 3 with ``req_out_reserve`` low. Without the
  rule the bit stays set and no other stop may use the slot.

Three requesters that all lose, and the reissue wait
  Agents 2, 1 and 0 present requests to L in cycles 0, 3 and 7 (requests C, B
  and A).

  ====== ===============================================================
  Cycle  Event
  ====== ===============================================================
  1      C inserted at stop 2
  4      B inserted at stop 1
  5      B reaches stop 2, C inserted 4 cycles before, crossing
  7      C reaches stop 0, A not yet inserted, none
  8      A inserted at stop 0, C captured at stop 1, B inserted 4 cycles
         before, crossing
  9      A reaches stop 1, crossing
  10     A reaches stop 2, C inserted 9 cycles before, win
  11     B reaches stop 0, A inserted 3 cycles before, crossing
  28     C retried (crossing bit 1)
  31     B retried (crossing bit 0)
  35     A retried (win)
  ====== ===============================================================

  With the reissue rule the agents present their second attempts in cycles
  52 (C), 51 (B) and 51 (A). A and B are inserted in cycle 52, and C finds the
  passing slots taken by B and A and is inserted in cycle 55. A is granted.
  Without the per-stop term the second attempts keep the offsets 0, 3 and 7,
  and all three lose again on every attempt.

Launch before the last answer reaches the table (design review R5)
  At the ports of one ``ring_stop`` as last snooper. A request from the next
  stop is captured in cycle c and delivered in cycle c+1. The agent answers in
  cycle c+5, the last cycle of the window, so the answer is on the stop's
  ``lresp`` inputs from the top's port register in cycle c+6. The bench offers
  a free slot at the launch in cycle c+6.

  The test passes when the partial response launched in cycle c+6 carries the
  agent's answer and ``sts_timeout`` stays low.

Late answer under a reused handle
  At the ports of one ``ring_stop`` as last snooper, with the table filled by
  other snoops so that only one entry frees. Snoop X from the next stop is
  captured in cycle c with handle h and is not answered. The window closes,
  X launches in cycle c+6 as a timeout and frees h, and snoop Y from the next
  stop is captured in the same cycle with handle h, valid at the output in
  cycle c+7.

  The test passes when an answer for h at the block input in cycle c+6 (one
  cycle late for X) is discarded and does not become Y's answer. An answer for h in cycle
  c+7 is indistinguishable from an answer to Y, so the bench agent must never
  answer later than the window.

In the bench
~~~~~~~~~~~~

The ``conflict`` run holds the eight-stop cases. The cases at the ports of one
``ring_stop`` need a tile-level bench, which the project does not have.

================================================ ==============================================
Case                                             Bench
================================================ ==============================================
Dirty owner and two crossing requesters          ``conflict``, dirty owner and two crossing
                                                 requesters (stops 6, 3 and 1)
Granted request that stops claiming too early    ``conflict``, granted request claims until its
                                                 outcome is back (first run only; the run with
                                                 busy side bands is not written)
Old and new owner both answer owner              ``conflict``, old and new owner both answer owner
Ownership taken at the combined response         every run: the bench checks that ``ocm_back``
                                                 comes one cycle after the last other stop showed
                                                 the outcome, and its agents take the line then
Retried request, claim after its response (new)  ``conflict``, retried request stops claiming at
                                                 its combined response (a claim forced on a
                                                 closed request reads none)
Reservation left on an unused home slot          not in the bench (tile-level case)
Three requesters that all lose                   ``conflict``, three requesters that all lose
Launch before the last answer reaches the table  not in the bench (tile-level case); the
                                                 ``latency`` run answers in the last window cycle
Late answer under a reused handle                not in the bench (tile-level case)
================================================ ==============================================

Open items
----------

* Progress of a set of losers is shown only in the reduced message model, with
  a lap of three cycles, one new request per agent while the ring is busy,
  answers always inside the window and reissue exactly when the wait ends. The
  model shows no progress bound for the eight-stop ring with a wait of
  16 × attempt + 4 × stop, for agents that reissue later than the wait, or for
  a stream of new requests that keeps beating a reissued one. The bench case
  above checks one eight-stop instance.
* The message model follows the RTL's form of the outcome lap. The last
  snooper frees the side band, and the originator counts the outcome back one
  hop later. The model carries that hop as a marker in the slot, while the RTL
  counts it with a timer in its own-request records. The two give the same
  cycle, but no model run checks the timer itself.
* Timeouts, retry answers, disabled delivery, combined-response credit stalls
  and the data path are outside the message model. The claim interval rule
  covers a combined response that waits for a credit by argument only.
* The pipeline model leaves out both reserve rules, check bits, error
  injection and reset, and holds four table entries.
