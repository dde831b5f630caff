Specification
=============

The snoop ring connects eight agents (cores or cache slices) through eight
stops. It has two rails, and bit 0 of the line address selects the rail. On
each rail snoop requests travel clockwise and partial responses
counterclockwise. A request visits every other stop once, where that stop's
agent snoops it. Its partial response gathers the answers on the way back, and
the originating stop turns it into a combined response for its agent. The
block is built in ASAP7 for a 1.0 GHz clock at the SS corner (0.63 V, 100 C).

Port and register layouts, credits and the rules that agents must follow are
in the interface note. This document describes how the block meets them and
how it is built.

Levels
------

The ring is built at two levels. The stop is hardened once and placed eight
times.

============== ======== ====== ================================================
Level          Supply   Copies Contents
============== ======== ====== ================================================
``ring_stop``  VDD_RING 8      both rails of one stop: insertion and bypass,
                               snoop delivery, in-flight table, response
                               merge, check bits
``snoop_ring`` VDD      1      agent-port registers, isolation clamps, APB
                               register block, power sequencer, configuration
                               shadows, reset pipeline, clock root
============== ======== ====== ================================================

``IFT_DEPTH``, the number of in-flight entries per rail, sets the size of the
stop. It must be a multiple of 8 (see Request rail). It is set to 48,
which brought eight stops and the top nearest the planned 207,000 cells at
the first synthesis (24,391 a stop and 12,361 of the top's own, 207,500 in
all, runs/first-synthesis.rst). Values below 40 lose throughput (see Sizes
and margins).

The design as built is larger. The table gives the cells of each level after
synthesis, after placement and after routing (stop-route-11, top-route-07,
top-signoff-06), with taps, fill and decap cells left out.

=================== ======== =========== ========= ======== ========
Level               Planned  First       Synthesis Placed   Routed
                             synthesis
=================== ======== =========== ========= ======== ========
``ring_stop``       24,000   24,391      27,131    30,267   32,575
``snoop_ring`` own  15,000   12,361      12,723    18,894   27,214
all levels          207,000  207,500     229,771   261,030  287,814
=================== ======== =========== ========= ======== ========

The growth of the stop after synthesis comes from the synthesis settings of
the layout flow (three threshold flavours mapped for delay, registers kept as
written, about 2,000 cells) and from the protocol rules that the models
called for (claim intervals, record closing, the win-claim fold and
``ocm_back``: 837 cells and 170 registers, measured by synthesizing the RTL
before and after that change). Placement and routing add repair buffers
(3,161), hold buffers (2,206, mostly on scan inputs) and the clock tree (165).
Scan replaces flops in place and adds no cell, and threshold swaps change
area, not the count. The top grows most in layout: about 7,700 hold buffers
pad the agent inputs, whose minimum delay is zero at the block edge, and
about 5,800 repair buffers drive the long agent and ring nets across the die.
Sign-off counts 229,718 logic cells in all levels after synthesis, ties and
buffers aside.

Targets
-------

=============================== ===============================================
Target                          Value
=============================== ===============================================
clock                           1.0 GHz at SS, 0.63 V, 100 C
sustained throughput            at least 2000 snoops and 2000 combined
                                responses per 1000 cycles, every stop
                                injecting on both rails, agents started at
                                different times
uncontended latency             at most 30 cycles from the request taken to the
                                combined response at the output (28 by design)
agent port budget               450 ps input and output delay
APB port budget                 4 ns input and output delay
stop utilization                62% at an aspect ratio of 2:1
plain channels                  at most 10 um wide
SLVT share                      at most 35% of cells at each level
static IR drop                  at most 3% on each supply at 1.25 times the
                                peak workload
routing layers                  stop M1 to M6, top M1 to M7, M8 and M9 for
                                both supplies
=============================== ===============================================

The benches print ``FIGURE snoops_per_kcycle`` and ``FIGURE
cresps_per_kcycle`` from the sustained workload and ``FIGURE
uncontended_latency_cycles`` from the latency run.

Messages
--------

A request has 112 bits. The agent supplies 101 of them (attributes, line
address, command, class and tag). The inserting stop adds its stop number as
the originator and 8 SECDED check bits over the other 104. A partial response
has 40 bits, with the tag and originator of its request, a 22-bit summary of
the answers so far, and 7 check bits over the 33 payload bits. Beside each
message a slot carries three control bits (valid, reserve and their parity),
and beside each request slot runs a 14-bit outcome side band. Bit layouts and
the check code are given in the interface note, section Messages.

Slot numbers are not carried. All stops leave reset in the same cycle and
count slots with a free-running counter, mod 8 on the request rail and mod 16
on the partial-response rail.

Request rail
------------

Each stop has one slot register per rail, so a rail has eight slots. Slot
*s* is the home slot of stop *s*. After reset stop *s* holds slot *s*, empty,
and the slots move on by one stop each cycle. In the first cycle with
``stop_rst`` low, which is the cycle in which ``agt_ready`` rises, each stop
holds its home slot, empty. Slot *s* therefore arrives at stop *s* 7, 15,
23 ... cycles later.

- **Forwarding.** A stop forwards an arriving request one cycle after it
  arrives. Forwarding and removal use the raw valid and originator bits, so a
  hop never waits for the corrector.
- **Insertion.** A stop inserts the head of its injection queue (four entries
  per rail) into a passing slot that is empty and not reserved for another
  stop. When the queue is empty, a request from the agent-port register goes
  straight to the insertion mux. A stop takes an empty slot whose home is
  another stop only when it has no request outstanding on the rail, or when
  its queue head has waited 8 cycles. Its own home slot it may always take.
  The wait counts the cycles in which the request is at the head of the
  queue and the stop has fewer than ``N_OUT`` requests outstanding and a free
  record. It starts again from 0 while the stop is at its limit.
- **Why borrowing is limited.** With free borrowing, a staggered start locks
  each rail at 5 requests per 48 cycles per stop (1,666 per kcycle over both
  rails). A stop released from its outstanding limit takes a run of empty
  slots, the slots it frees later pass it while it is blocked again, and the
  next stop downstream takes the whole run. With the limit above, every start
  pattern that was simulated reached one request per cycle per rail. The cost
  is a wait of up to 7 cycles for the home slot when a stop already has
  requests outstanding, so such a request can take up to 35 cycles.
- **Removal.** The last snooper removes the request. It is the stop just
  before the originator, the one whose stop number plus 1 (mod 8) equals the
  originator. The freed slot passes on empty, unless the last snooper is the
  slot's home stop, which may refill it in the same cycle. Under saturation
  each stop therefore refills its home slot once per lap, and each rail
  carries one request per cycle.
- **Reserve.** When the head of a stop's queue has waited 16 cycles, counted
  as for insertion, the stop sets the reserve bit
  of its home slot as the slot passes occupied. Once that slot is freed, only
  its home stop may take it, and that stop clears the bit. The wait for
  insertion is then bounded.
- **Outstanding limit.** A stop may have at most ``N_OUT = IFT_DEPTH / 8``
  requests outstanding per rail. A request counts from its insertion until its
  combined response has been delivered to the agent, when the last table
  entry that it holds on the ring is freed. Each stop's table holds at most
  one entry for each request outstanding on its rail, so it holds at most
  8 x ``N_OUT`` = ``IFT_DEPTH`` entries and cannot overflow.
- **Unsent outcomes.** A stop may also have at most ``N_OUT`` + 2 requests per
  rail whose outcome has not been sent, and its outcome queue has as many
  places. Under full load an outcome can wait several cycles for a free side
  band, and if that wait counted against ``N_OUT``, a stop would reach its
  limit as its home slot passed and the slot would go round empty. Both
  counts are zero for the borrowing rule's "no request outstanding".

Legal traffic stays well below these bounds. A snooper's entry lives from the
request's arrival until its partial response leaves stage 2, which is 27 - 3d
cycles for a request inserted d stops upstream (24 at the next stop, 6 at the
last snooper), plus any wait of the last snooper's launch for a slot. At most
one request reaches a stop per cycle and rail, and a stop with requests
outstanding inserts about once a lap, so each originator holds about one
entry per 8 cycles of that lifetime. The tile bench reaches 17 snoop entries
per rail (20 with the stop's own records) with stops that count the wait as
above, and 25 (27) when its model stops count it from the request's arrival
in the queue, against 48. If a table were ever full, the stop would deliver
nothing for an arriving snoop, as if it held no snoop credit (seen in a
bench run that breaks the outstanding limit on purpose).

Own-request records are bounded by the stop itself, since it inserts only
while it has a free record. A record lives until 15 cycles after its claim
interval closes and its outcome is back, which at full rate is about 50
cycles after insertion, so about 7 of a rail's 12 records are in use. The
tile bench reaches 10. A stop with no free record keeps its queue head
waiting, which costs throughput only.

Snoop delivery and the in-flight table
--------------------------------------

Every stop other than the originator gives an arriving request an entry in
its in-flight table and delivers it to its agent, corrected, with the entry
number as the handle. The originator gives its request an entry at insertion.
An entry holds valid, tag, originator, the local response, an answered flag,
the claim kind and the cycle in which the snoop arrived. The class is not
kept. No rule of the stop reads it: the fold, the claim qualification, the
grant, the launch order and the time-out are the same for every class, and
the agent already receives the class in bits 92:91 of each snoop. Keeping it
would add 192 flops a stop that nothing reads, so it stands as a miss
against the requirements' list of table contents. The originator keeps no entry for its
own request, since its own-request record serves that purpose. Lookup is by
(originator, tag). Each entry is written through a clock gate of its own.

- A stop without a snoop credit delivers nothing and writes retry as its
  local response. A stop whose delivery is disabled by ``SNOOP_EN`` writes
  null.
- The answer must be valid at the block input within ``WINDOW`` = 4 cycles
  after the snoop was valid at the output. When the window closes without an
  answer, the stop writes retry, flags a timeout and pulses ``sts_timeout``.
- The stop takes an answer in the cycle after it reaches the block input and
  writes it into the entry. One cycle later it returns the answer credit with
  the qualified claim.
- An answer one cycle after the window, or a second answer to one handle, is
  discarded. Its credit is still returned, with claim none, so that the
  agent's count stays right. An agent must never answer later.
- An entry is freed when its partial response leaves stage 2 of the merge,
  when the last snooper launches, and at the originator when the combined
  response is delivered.

Claims and request records
--------------------------

An agent that has a request outstanding to the snooped line
answers with a claim and that request's tag. The stop judges the claim by the
state of that request in the cycle in which the snoop arrived at the stop,
using the table in the interface note, section Snoops and answers (none,
crossing within 8 cycles of insertion, win after that).

The lap is counted as 8 cycles, the time a slot takes to come back. Take
requests A from stop *a* and B from stop *b*, with A reaching *b* after *d*
hops and B reaching *a* after 8 - *d*. Both stops find a crossing exactly when
B was inserted less than *d* cycles after A, or less than 8 - *d* cycles
before it. The two edge cases would need a stop to insert in the cycle in
which the other request passes it, which the single slot register rules out.
So the two stops of a pair always judge alike. Outside the window the older
request's stop sends a win and the newer one's sends none, so again one
request of the pair wins.

For this judgement a request is in its claim interval from its insertion
until its combined response has left the block and, when it was granted,
its outcome is back at the originator (see Resolution and outcomes),
whichever is later. A retried request leaves its claim interval with its
combined response. A granted request keeps claiming until every other stop
has seen its outcome, because until then a stop that the outcome has not
reached still answers from the old line state, and a request that meets it
must not be granted.

An answer reaches the stop up to 6 cycles after its snoop arrived (1 for
delivery, 4 for the window and 1 for the port register). Each stop therefore
keeps a record of each request it has inserted (tag, insertion cycle, whether
its combined response has left and was granted, whether its outcome was sent
and is back, and the cycle in which its claim interval closed) for at least
6 cycles after the close. The RTL keeps it 15 cycles after the close, and
never before the outcome is back. A rail has 2 x ``N_OUT`` records, and a
stop inserts only while it has a free record.

An agent may reuse a tag as soon as the claim interval of the older request
has closed, while the older record is still kept. The newer request is then
judged first, and the older record decides only when the newer one reads
none. The older record can then only read none, since it closed before the
newer request was inserted.

Resolution and outcomes
-----------------------

The originating stop grants its request when the combined response holds no
retry, no win, no error and no crossing bit of a stop numbered below the
originator. Otherwise the agent receives the combined response with granted
low and reissues. Of two crossing requests the one with the lower-numbered
originator wins. Three or more requests that meet on one line can all lose,
and progress then rests on the reissue wait below. The interface note,
section Conflicts on one line, slot, entry or credit, lists all such meetings and
their outcomes.

After resolution the originator sends the outcome (originator, tag, granted)
once round the request rail in the outcome side band. It places the outcome
beside the first passing slot whose side band is empty. Every other stop
registers an arriving outcome and gives it to its agent in the next cycle on
``ocm_valid`` and ``ocm_data``. The last stop before the originator removes
it, so the side band reaches the originator empty and can carry its next
outcome. The side band has a parity bit, and a stop gives no outcome
with a parity error to its agent.

The side band moves one stop every cycle and never waits, so an outcome sent
in cycle *s* has been shown by every other stop by cycle *s* + 8. The
originator counts it back in cycle *s* + 8, and in the next cycle pulses
``ocm_back`` to its own agent, one cycle after the last other agent saw the
outcome. Outcomes leave in the order in which the combined responses arrived,
which is the order in which the agent receives them, so the agent matches
the pulses to its combined responses in turn. The originator does not carry
its outcome through the last hop: an outcome that went the whole lap would
occupy the side band for 8 cycles instead of 7, and at one request per cycle
per rail the side bands would then be full and hold back insertion (the
workload run fell to 1,875 snoops per 1,000 cycles in that trial).

Agents follow five rules, which the message model checks:

- An agent changes the state of a snooped line only on a granted outcome for
  that request. An owner therefore keeps its data when the request that
  snooped it is retried. The qualified claim only tells the agent early
  whether its request can still win.
- A requester granted a read for ownership takes the line modified only when
  its ``ocm_back`` pulse has come. Until then a sharer that the outcome has
  not reached may still hold a copy.
- An agent sets the claim for every snoop delivered while its own request to
  the line is queued, in flight, or granted with its outcome not yet back.
- An agent reuses a tag only after the claim interval of its earlier request
  with that tag has closed.
- After a retry an agent waits 16 x *attempt* + 4 x *stop* cycles before it
  reissues (*attempt* counts from 1, *stop* is its stop number), so that
  requesters of one line drift apart.

A third request can snoop the new owner after its grant and the old owner
before the granted outcome has reached it. The old owner then answers owner,
and the new owner, whose outcome is not back, answers with a claim that the
stop judges win. Every stop merges an answer with a win claim as retry: the
win bit retries the request, and the answer's owner and shared bits are
dropped. The third request is retried with the old owner named and no error.
Two owner answers set the error bit only when neither carries a win claim.

Partial-response rail
---------------------

Each stop has two registers per rail, so the rail has sixteen slots. Slots
2\ *s* and 2\ *s* + 1 are the home slots of stop *s*, and the reserve rule of
the request rail applies, with a launch that has waited 16 cycles in place of
the queue head.

- **Launch.** The last snooper launches the partial response from its local
  response, no earlier than 6 cycles after it captured the snoop. Its own
  answer window has then closed, and those of the stops before it closed
  earlier. An answer that arrives in the last window cycle sits in the
  agent-port register during the launch cycle and has not reached the table,
  so the launch takes it straight from the port register. The launch needs a
  free slot that is not reserved for another stop.
- **Merge.** A merging stop takes two cycles. Stage 1 checks and corrects the
  arriving response and looks up the entry by (originator, tag). Stage 2 folds
  in the local response, makes new check bits and forwards the response.
- **Originator.** The originating stop takes its combined response at
  stage 1. In stage 2 it may launch a waiting partial response of its own (for
  requests of the next stop) into the slot that it has just freed, unless that
  slot is reserved for another stop. A partial response then holds 14 of the
  16 registers of a lap, which leaves the rail an eighth spare.
- **Combined-response queue.** A combined response waits at the originator in
  a queue of ``N_OUT`` entries per rail until a combined-response credit is
  held. Responses leave in the order in which they completed their lap.

Check bits and errors
---------------------

Check bits are made at insertion and at each launch and merge. Each stop
checks the arriving request and partial response, the parity of the control
bits of both kinds of slot and the parity of the outcome side band.

- A single-bit error in a message is corrected in what the stop delivers,
  stores and merges, and pulses ``sts_ce``. The top counts these per stop in
  ``CE_COUNT``.
- An uncorrectable error, a corrected error in the originator or tag, a
  control parity error and an outcome parity error pulse ``sts_mce``. The top
  sets the stop's bit in ``MCHK_STATUS`` and raises ``apb_irq`` if enabled.
- A snooper that finds an uncorrectable request delivers it as it is and
  sets error in its local response, whatever the agent answers. The request
  cannot then be granted, and no agent acts on it, since agents change line
  state only on a granted outcome. A merging stop forwards an
  uncorrectable partial response with error set. Slots themselves keep moving
  on their raw control bits.
- Error injection flips the chosen bits (message or control) of the next
  request or partial response that the chosen stop sends on the chosen rail,
  so that each checker can be tested from the ports.

After a machine check the ring's state is not guaranteed. Software recovers it
with a power cycle through ``PWR_CTRL``, which cancels all outstanding
requests (see Top level).

Pipeline and latency
--------------------

Cycle numbers follow the interface note. A block input or output is valid
during the cycle named. A register event names the cycle at whose end the
register is loaded. The count below assumes agents that take the full window
and no contention.

========================================================== =====
Event                                                      Cycle
========================================================== =====
request valid at the block input, with a credit            0
top agent-port register loaded                             0
request inserted at the originating stop O                 1
slot register of stop O + *k* loaded, *k* = 1 to 6         1 + *k*
last snooper O + 7 captures the snoop                      8
snoop valid at the block output                            9
answer valid at the block input, at the latest             13
partial response launched by O + 7                         14
six merges of two cycles, leaving stop O + 1               26
combined response registered at O                          27
combined response valid at the block output                28
========================================================== =====

The count rests on four paths that finish in one cycle. The pipeline model
contains them, and the flow times them as critical paths.

#. Queue flow-through. An empty injection queue passes the request from the
   port register into the insertion mux (cycle 1).
#. Delivery through the corrector. The last snooper loads its delivery
   register from the arriving hop through the corrector (cycle 8).
#. Launch from the port register. The launch takes the answer straight from
   the agent-port register (cycle 14).
#. Combined response through the corrector and the resolution. The output
   register is loaded from the arriving response through the corrector and
   the resolution, when the queue is empty and a credit is held (cycle 27).

The requirement is 30 cycles. The two spare cycles may go only to a register
on the delivery or combined-response output path. A register on each U-turn
hop would cost up to four cycles (two for the request and two for its partial
response) and would change the slot counts, so all hops, the U-turns
included, must close in one cycle.

Each unit in turn, with *a* the cycle in which a slot arrives at the stop:

================= ========== ==================================================
Unit              Cycle      Work
================= ========== ==================================================
insertion         *t*        queue head, or port register when the queue is
                             empty, into a free slot. Originator and check bits
                             added, entry and record written, slot register
                             loaded
forwarding        *a*        removal or insertion decided on raw bits, slot
                             register loaded
delivery          *a*        corrector, entry allocated, delivery register
                             loaded
                  *a* + 1    snoop valid at the block output
answer            *r*        answer valid at the block input,
                             *r* <= *a* + 5, port register loaded
                  *r* + 1    entry written, claim judged
                  *r* + 2    credit and claim valid at the block output
timeout           *a* + 6    window closed without an answer, retry written
launch            *a* + 6    at the last snooper, local response from the table
                             or the port register, check bits, output register
                             loaded
merge             *m*        stage 1, corrector and lookup, first register
                  *m* + 1    stage 2, fold and check bits, output register
resolution        *m*        at the originator, corrector, lookup and
                             resolution, combined-response register or queue,
                             outcome queued
                  *m* + 1    combined response valid at the block output
outcome           *m* + 1    outcome placed in a side band, slot register
                             loaded
outcome delivery  *b*        side band arrives, outcome register loaded
                  *b* + 1    ``ocm_valid`` at the block output
outcome back      *m* + 9    at the originator, the record counts the outcome
                             back, claim interval may close
                  *m* + 10   ``ocm_back`` at the block output
================= ========== ==================================================

Without contention the outcome reaches the agent of stop O + *k* in cycle
29 + *k*, and ``ocm_back`` reaches the originator's agent in cycle 37.

Top level
---------

Agent ports and clamps
~~~~~~~~~~~~~~~~~~~~~~

Agent inputs are registered in the top, in the strip next to its stop. The
reset and the sequencer's hold clear the valid and credit registers at once,
and the data registers a cycle later from a copy kept in each port, because
the reset net from the spine to all 2,000 or so port registers missed setup by
up to 8 ps after routing (top-route-02). No data register is read in that
cycle, since every valid is clear.
Stop outputs to the agents leave stop registers, pass a clamp and an output
buffer in the top and leave the block in the same cycle. Each stop output
that enters the top passes a clamp made of ordinary cells in a wrapper module
(an AND to 0, or an OR to 1 for ``sts_idle``). Ring nets from one stop to the
next carry no top-level cell at all, because a cell on VDD would hang on a
dead input when VDD_RING is off.

APB block and crossings
~~~~~~~~~~~~~~~~~~~~~~~

The APB register block runs on ``pclk``. It holds configuration, power
control, error injection and interrupt enables, and the snapshot of status
and counters that APB reads (the interface note, section APB).
``MCHK_STATUS`` and the counters themselves are kept on ``clk``.

- Configuration crosses to ``clk`` by a handshake into shadow registers,
  which drive the stops' ``cfg_*`` inputs. Each write transfers only the
  register written and takes effect within 12 ``pclk`` cycles.
- After ``rst_n`` the ``clk`` side asks for a reload, and while it asks, every
  transfer loads every shadow. It asks until it has captured such a transfer:
  one that was launched before the request reached ``pclk``, or was in flight
  across the reset, loads only the registers written since the transfer
  before it, and a full transfer follows before the sequencer may power the
  ring up.
- Status and counters are kept in the ``clk`` domain. A snapshot, renewed
  continuously by a second handshake, is what APB reads, so a read may lag by
  up to 12 ``pclk`` cycles. A write of 1 to ``MCHK_STATUS`` crosses the same
  way as configuration.
- ``ERR_INJ_GO`` crosses as a single event and becomes a one-cycle
  ``cfg_inj_arm`` pulse at the chosen stop.

Power sequencer
~~~~~~~~~~~~~~~

The sequencer runs on ``clk`` and follows ``PWR_CTRL``. ``pwr_ring_good`` is
asynchronous and passes a two-stage synchronizer.

=========== ========= ======= ========= ========= ============ ==================
Phase       agt_ready clamps  stop_rst  stop      pwr_ring_req ends when
                                        clocks
=========== ========= ======= ========= ========= ============ ==================
running     1         off     released  running   1            power-down asked
drain       0         off     released  running   1            every stop idle,
                                                               or timeout
shut        0         on      asserted  gated     1, then 0    reset has reached
                                        after                  the stops
                                        reset
off         0         on      asserted  gated     0            good seen low and
                                                               power-up asked
wake        0         on      asserted  gated     1            good seen high,
                                                               then
                                                               ``SETTLE_COUNT``
                                                               cycles
stop reset  0         on      asserted  running   1            16 cycles
load        0         off     released  running   1            shadows loaded
=========== ========= ======= ========= ========= ============ ==================

- **Drain.** When ``agt_ready`` falls, requests are still taken for
  ``GRACE`` = 2 cycles, so that a request sent in the cycle of the fall is
  not lost. New requests are ignored after that, but answers, snoop credits
  and combined-response credits stay live, so that the snoops in flight are
  answered and the combined responses delivered. The drain ends when all
  stops report ``sts_idle`` and the top's agent-port registers hold nothing,
  or after ``DRAIN_LIMIT`` cycles.
- **Idle.** A stop is idle when its queues, table and request records are
  empty and its last outcome has finished its lap. When all stops are idle no
  request, partial response, snoop or outcome is left anywhere in the ring.
- **Shut.** The sequencer enables the clamps, holds the agent inputs
  inactive, asserts ``stop_rst``, gates the stop clocks once the reset has
  reached the stops, and drops ``pwr_ring_req``.
- **Four-phase handshake.** ``pwr_ring_req`` rises only after
  ``pwr_ring_good`` has been seen low, and the stops are released only after
  it has been seen high. A power-up asked during a power-down therefore waits
  for the power-down to finish, and a stale good level cannot be taken.
- **Wake.** After the settling count the stop clocks run with ``stop_rst``
  held for 16 cycles. The stops leave reset ``SETTLE_COUNT`` plus 22 cycles
  after ``pwr_ring_good`` rises, and the regulator of revision 1.1 needs 128 from
  ``pwr_ring_good`` rising to that release (the interface note, regulator
  port), which the reset value of ``SETTLE_COUNT`` meets in the first
  power-up after ``rst_n``. The sequencer then releases ``stop_rst``, the clamps and
  the agent inputs, and raises ``agt_ready`` once the shadows hold the
  configuration.
- **Timeout.** A drain timeout sets ``MCHK_STATUS`` bit 8. It can cut
  answers, combined responses and outcomes in flight, so a snooper may miss a
  granted outcome. It is therefore treated as a machine check.
- **Cancellation.** A fall of ``agt_ready`` followed by its rise cancels each
  request whose combined response was not delivered, with the pending snoops
  and answers. Inside the block this needs nothing more, since each path from
  the fall to the rise passes through the stop reset. Agents reissue the
  cancelled requests and start their credit counts again.

In ``test_mode`` gates after the sequencer's flops hold the clamps released,
the stop clocks running and ``pwr_ring_req`` high, so that shifting those
flops cannot cut the stop chains or the ring supply.

Resets
~~~~~~

``rst_n`` and ``presetn`` are asserted asynchronously and released through
their own synchronizers. All other registers have a synchronous reset.

- ``rst_n`` alone resets the ``clk`` side of the top. Its reset state has the
  clamps enabled, ``stop_rst`` asserted, ``pwr_ring_req`` low, ``agt_ready``
  low and the ``pwr_ring_good`` synchronizer at 1. The sequencer starts in
  the off phase, so it must see good low before it raises the request.
  Requests outstanding are cancelled. The shadows reload from the APB block
  before ``agt_ready`` rises, and the ring comes up unless ``PWR_CTRL`` asks
  for it off. Every shadow then holds its APB register's value, also when a
  write's transfer crosses the reset.
- ``presetn`` alone resets the APB registers and the snapshot. A read before
  the next snapshot returns the reset value. The shadows, counters and the
  running ring are not touched, and the next write transfers only its own
  register.
- ``stop_rst`` is synchronous and reaches each stop through the same number
  of registers, so all stops leave reset in the same cycle and their slot
  counters agree.

The port-level effect of each reset, and the first access after it, are given
in the interface note, section Resets.

Clocks and modes
----------------

======== ============ ============= ============================================
Clock    func period  shift period  Relation
======== ============ ============= ============================================
``clk``  1.0 ns       10 ns         core clock of the top and the stops
``pclk`` 10 ns        10 ns         asynchronous to ``clk`` in func, in phase
                                    with it in shift
======== ============ ============= ============================================

Uncertainty is 30 ps for setup and 10 ps for hold in both modes. There are
two modes, ``func`` and ``shift``.

Scan
----

Apart from the reset synchronizers, all registers have a synchronous reset,
so each one can be an ASAP7 scan flop. The reset synchronizers stay out of the
chains. Clock gates are instantiated through a wrapper on the ASAP7 ICG, with
the test enable driven by ``scan_en`` or ``test_mode``.

- Each stop has four chains, and the top has two, one per clock.
- No chain crosses between supplies. Stop chains reach the top's scan ports
  through clamps, which ``test_mode`` holds released.
- Chain numbering on ``scan_in`` and ``scan_out`` is given in the interface
  note, section Test ports.

Power intent
------------

The UPF has two domains on a common VSS.

============ ========= ==================== =====================================
Domain       Supply    Elements             Notes
============ ========= ==================== =====================================
``PD_TOP``   VDD       the top              always on
``PD_RING``  VDD_RING  ``u_stop*``          switched by the package regulator
============ ========= ==================== =====================================

There is no switch cell on the die. Isolation is at the parent, by the clamps
that the RTL instantiates, and both supplies have the same voltage, so there
are no level shifters. The stops reset on return, and the configuration stays
in the top.

Floorplan and clocking
----------------------

- The stops sit in two rows of four around a central spine. The upper row
  holds stops 0 to 3 from west to east in R0. The lower row holds stops 4 to 7
  from east to west in R180, so stop 4 lies under stop 3 and stop 7 under
  stop 0.
- The request rail runs 0 to 3 along the upper row, turns down at the east
  end to 4, runs 4 to 7 along the lower row and turns up at the west end to 0.
  Partial responses run the other way.
- Ring pins face their neighbour across the channel at the same height, so
  each hop in a row is straight. Under R180 the U-turn wires nest without
  crossing. Channels between stops in a row carry only these wires. The two
  U-turn channels at the row ends are at most 10 um wide.
- The north strip holds the agent-port registers, clamps and port buffers of
  stops 0 to 3, each under its stop's agent pins, and the south strip those of
  stops 4 to 7. The spine holds the APB block, the sequencer, the shadows, the
  reset pipeline and the clock root with one clock gate per stop. APB, clock,
  reset and regulator pins leave on the west edge at the spine.
- The stop grid runs on M1 to M6, with its VDD_RING and VSS pins on M6
  straps. The top joins them from M7 and runs the M8 and M9 mesh for both
  supplies from an interleaved bump array at 50 um pitch (VDD_RING, VDD and
  VSS repeating along a row, shifted by one per row). VDD straps reach the
  strips and the spine on M8 and M9 between the VDD_RING straps.
- The clock root sits at the centre of the spine. The top's tree drives each
  stop's clock pin early by the stop's insertion delay, taken from its timing
  model, so that stop registers and top registers on port and hop paths see
  the same arrival.

Sizes and margins
-----------------

Stop outline
~~~~~~~~~~~~

The estimate is about 3,700 flops per stop. Of these about 1,900 are in the
tables, 830 in the injection queues and 700 in the ring and delivery
registers. The records, combined-response queues and control take the rest.
As scan flops of 0.36 um2 they alone take about 1,350 um2. The plan counts
2,800 um2 of cells, and the first synthesis replaces that figure in the row
marked below.

=================== ============= ============= ============================
Source              Cell area     Outline area  Outline at 2:1
=================== ============= ============= ============================
planning estimate   2,800 um2     4,516 um2     95.04 x 47.52 um
first synthesis     3,936 um2     6,349 um2     116.32 x 57.78 um
final RTL           4,067 um2     6,561 um2     117.88 x 58.86 um
=================== ============= ============= ============================

The first synthesis at ``IFT_DEPTH`` = 48 has 5,063 flops and 26,388 cells
(the final RTL 5,233 and 27,225),
and its area counts the scan flops (run stop-place-01). The outline area
is the cell area over 0.62. At 2:1 the width is the square
root of twice that area, 95.04 um or 1,760 sites of 0.054 um, and the height
47.52 um or 176 rows of 0.27 um.

Pins per stop edge, against the tracks of one layer along that edge:

=============== ==================================== ====== =====================
Edge            Signals                              Pins   Tracks
=============== ==================================== ====== =====================
west, east      request 2 x (3 + 112 + 14),          344    990 on M4, 742 on M6
                partial response 2 x (3 + 40)
outward         agent ports                          538    1,980 on M5
spine side      clock, reset, configuration,         43     ample
                status, scan
=============== ==================================== ====== =====================

Die outline
~~~~~~~~~~~

================================= ========== =====================================
Part                              Size       Reason
================================= ========== =====================================
U-turn channel, each end          10 um      see Channels
stops in a row                    4 x 95.04  stop outline, um
channels in a row                 3 x 3 um   straight hop wires only
**width**                         409.2 um   about 410 with the edge allowance
north and south strips            2 x 6 um   port logic of four stops each
stops in a column                 2 x 47.52  stop outline, um
spine                             12 um      logic and stop-side wiring
**height**                        119.0 um   about 120 with the edge allowance
================================= ========== =====================================

Each stop's share of a strip holds 246 input registers, 246 input buffers and
290 clamps with their output buffers, about 165 um2 of cells. At 30% density,
which leaves room for hold buffers and for the 538 port wires crossing it,
that is 550 um2, or 5.8 um under a 95 um stop, rounded to 6 um. The
spine holds about 850 flops with their logic, some 600 um2 of cells, which at
40% over the 390 um between the U-turn channels takes 4 um. Another 8 um
carries the stop-side signals that run to the centre from the four stops on
each side (about 170 wires) on M4 and M6 at 60% use.

Channels
~~~~~~~~

A U-turn carries both rails in both directions, 258 request and 86
partial-response wires. They run vertically on M3 (27.8 tracks per um), M5
(20.8) and M7 (15.6), 64 tracks per um together. At full use they would need
5.4 um, and the 10 um channel uses 54% of its tracks. Channels within a row
carry only straight wires at the pins' own height and need no tracks of their
own, so 3 um is enough.

Latency
~~~~~~~

The count in Pipeline and latency gives 28 cycles against the 30 required.
The two spare cycles are held for a register on the delivery or the
combined-response output path, should either fail timing.

Table size against the round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full rate a stop inserts one request per rail every 8 cycles, in its home
slot. It then needs as many requests outstanding as its round trip divided by
8, so the rate holds while the round trip stays under 8 x ``N_OUT`` cycles.
Without contention a request counts from its insertion in cycle 1 to its
delivery in cycle 28, 27 cycles. Waits for partial-response slots and
credits add to this under load. The wait of the outcome for a side band
counts only against the separate limit of ``N_OUT`` + 2 unsent outcomes
(Request rail), which leaves two more laps for it.

============= ======= ============== =============== ==========================
IFT_DEPTH     N_OUT   8 x N_OUT      Margin over 27  Cycle model
============= ======= ============== =============== ==========================
32            4       32             5               0.8 per cycle per rail
40            5       40             13              full rate
48            6       48             21              full rate
============= ======= ============== =============== ==========================

At 32 the outstanding limit binds before the rails are full. Both 40 and 48
reach full rate, and 48 is built for the cell count. The eight-tile bench
reaches 2,000 snoops and combined responses per 1,000 cycles at 40 and at 48
in each of 240 start orders, with buffers freed at once and up to 2 cycles
late, and the top bench at 48 in each of 121 orders of the staggered runs.
The cycle model started its agents at different times, the case that first
lost throughput, and reached full rate only once the originator could reuse
the partial-response slot that it frees. The sustained workload starts its
agents at different times for the same reason.

IR drop
~~~~~~~

The limit is 3% at 1.25 times the peak workload. The peak workload, all stops
injecting on both rails each cycle, is what the sustained workload runs, and
drop scales with current, so the limit is 3% / 1.25 = 2.4% at the workload.
The drops of the two levels add on VDD_RING, so 2.0% goes to the top (its
mesh, for both supplies) and 0.4% to the stop (its grid).

Scan chains
~~~~~~~~~~~

============= ============== ======= ===================================
Part          Flops          Chains  Flops per chain
============= ============== ======= ===================================
each stop     about 3,700    4       about 925
top, ``clk``  about 2,400    1       about 2,400
top, ``pclk`` about 400      1       about 400
============= ============== ======= ===================================

The top's ``clk`` chain holds the 1,968 agent-port registers (246 per stop),
the counters, the shadows and the sequencer. It is the longest chain and sets
the shift time, 24 us per load at 100 MHz.

Agent output budget
~~~~~~~~~~~~~~~~~~~

An agent output leaves a stop register and must be valid 450 ps before the
next edge, and 30 ps go to uncertainty. That leaves 1000 - 450 - 30 = 520 ps
from the mean clock arrival, less 5% OCV, for the clock-to-output, the route
to the strip, the clamp and the output buffer. With estimates at SS RVT of
92, 30, 42 and 58 ps, the path takes 222 ps (233 ps with OCV) and leaves
287 ps. A stop clocked its insertion delay (about 150 ps) after the top would
spend half of that margin and would put these registers far from the mean
arrival that the port budgets count from. This is why the top's tree drives
each stop's clock pin early. Agent inputs have the same 520 ps from the pin to
the port register in the strip.

Protocol models
---------------

Two Murphi models check the protocol, and ``make model`` runs them. They were
written beside the RTL rather than ahead of it. Their contents, reductions,
results and counterexamples are in the models note.

- The message model has three stops on one rail, with the agents' line
  states, claims, outcomes and reissue waits, the slot rules and the
  outstanding limit. It checks that at most one request of a conflict set is
  granted, single ownership, data, order and freedom from deadlock.
- The pipeline model is one stop cycle by cycle, with its queue, table, launch
  rule, request records and the agent's four-cycle window, and the four
  same-cycle paths.

Protocol changes after the models
---------------------------------

The models found four rules that the first revision of the RTL did not follow.
This revision follows them (see Claims and request records, and Resolution and
outcomes):

- The originator's agent learns on ``ocm_back`` when its outcome has been
  round the rail. The last hop is counted, not carried, in the RTL and in the
  message model, which keeps the side band free for the next outcome.
- A requester granted a read for ownership takes the line modified only when
  its outcome is back.
- A granted request stays in its claim interval until its outcome is back,
  own-request records are kept until then, and an agent must not reuse a tag
  before that.
- An answer with a win claim is merged as retry with its owner and shared bits
  dropped, and two owner answers set the error bit only without a win claim.

Before the change the workload run showed two owner answers in 5 of 23,021
combined responses, each ending in a retry with the error bit; with it, the
bench finds none, and the conflict run holds one case for each rule.

Revision 1.1
------------

The regulator of revision 1.1 needs VDD_RING to settle for at least 128
``clk`` cycles after ``pwr_ring_good`` rises before any stop leaves reset. The
first power-up after ``rst_n`` runs on reset values, before software can
write ``SETTLE_COUNT``, so its reset value changes from 0x40 to 0x80 in the
three registers that hold it: the APB register, its launch copy in the APB
block and the ``clk``-side shadow. The stops then leave reset 150 cycles after
``pwr_ring_good`` rises, against 86 in revision 1.0. Nothing else in the
function changes.

================================ ============== ==============
Item                             Revision 1.0   Revision 1.1
================================ ============== ==============
``SETTLE_COUNT`` after reset     0x40           0x80
first release of the stop reset  86 cycles      150 cycles
after ``pwr_ring_good`` rises
settling that the regulator      not stated     128 cycles
needs
================================ ============== ==============

Revision 1.1 is built as an ECO on the routed top of release 1.0, since
release 1.0 has been handed off. ``rtl/`` and ``tb/`` keep revision 1.0, and
the change to each is a patch in ``eco/`` that make applies to a copy. The
tile does not change. The ECO and its runs are described in the integration
note, Revision 1.1.

