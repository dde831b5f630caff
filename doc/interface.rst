Interface
=========

This note gives what an agent, the APB master and the power regulator see at
the ports of ``snoop_ring``, and what the ``ring_stop`` tile sees at its own
ports. Every number that a testbench needs is stated here once. Cycle numbers
count ``clk`` cycles, and cycle 0 is the cycle in which a transfer is valid at
a block input.

Parameters
----------

=============== ======= ==========================================================
Name            Value   Meaning
=============== ======= ==========================================================
``IFT_DEPTH``   48      in-flight table entries per rail, a multiple of 8
``N_OUT``       6       ``IFT_DEPTH / 8``, own requests per rail without their combined
                        response delivered (``N_OUT`` + 2 without their outcome sent)
``QUEUE_DEPTH`` 4       injection queue entries per rail, and agent request credits
``CREDITS``     4       initial snoop, answer and combined-response credits per rail
``WINDOW``      4       cycles from snoop valid at the output to the last answer cycle
``GRACE``       2       cycles after the fall of ``agt_ready`` in which requests are still taken
=============== ======= ==========================================================

Rails and packing
-----------------

The ring has two rails. Line address bit 0 selects the rail, and an agent must
present a request on the rail that its address selects. Every agent and ring
vector packs rail 0 in its low half and rail 1 in its high half, so a field of
width W for rail r lies at ``[r*W +: W]``.

Messages
--------

Request (112 bits on the ring, bit 0 first):

========= ========== =====================================================
Bits      Field      Notes
========= ========== =====================================================
28:0      attributes carried unchanged to every snooper
84:29     address    line address, physical address bits 63:8
90:85     command    opaque to the ring
92:91     class      opaque to the ring, delivered with each snoop
100:93    tag        unique among the agent's outstanding requests on the rail
103:101   originator stop number of the inserting stop
111:104   check      SECDED over bits 103:0
========= ========== =====================================================

The agent supplies bits 100:0 (101 bits). The snoop that a stop delivers
carries bits 103:0 after correction (104 bits).

Partial response (40 bits on the ring):

========= =============== ==================================================
Bits      Field           Notes
========= =============== ==================================================
7:0       tag             of the request
10:8      originator      of the request
11        shared          some snooper answered shared
12        owner_valid     some snooper answered owner
15:13     owner_stop      stop number of that snooper
16        retry           some snooper answered retry, had no credit, or timed out
17        win             some snooper sent a win claim
25:18     crossing        bit k set when stop k sent a crossing claim
26        error           two owners, an agent error, or an uncorrectable snoop
27        timeout         some snooper's answer window closed without an answer
32:28     reserved        zero
39:33     check           SECDED over bits 32:0
========= =============== ==================================================

Check bits are an extended Hamming code. The data bits fill, in order, the
codeword positions 1, 2, 3 ... that are not powers of two. Check bit i
(i below the last) is the XOR of the data bits whose position has bit i set.
The last check bit is the XOR of all data and other check bits. A syndrome
that points at a data or check position with the overall parity wrong is a
single error and is corrected; a nonzero syndrome with the overall parity
right is uncorrectable.

Slot control bits travel beside each message: ``valid``, ``reserve`` and
``parity`` = valid XOR reserve XOR 1 (odd parity, so an all-zero slot is an
error). An outcome field travels beside every request slot:

======= ============ =====================================================
Bit     Field        Notes
======= ============ =====================================================
0       valid        an outcome occupies this side band
1       granted      the request was granted
4:2     originator   of the request
12:5    tag          of the request
13      parity       odd parity over bits 12:0
======= ============ =====================================================

Agent port of each stop
-----------------------

At the top, the ports of stop N carry the prefix ``agtN_`` followed by the
stop's port name without ``agt_``. All inputs are registered in the top
before they reach the stop, and all outputs leave the stop from a register
and pass only a clamp and a buffer in the top.

=================== ===== ======= ===========================================
Port                Dir   Width   Meaning
=================== ===== ======= ===========================================
``req_valid``       in    2       request, one per rail
``req_data``        in    202     request bits 100:0 per rail
``req_credit``      out   2       one request credit returned
``snoop_valid``     out   2       snoop delivered
``snoop_data``      out   208     request bits 103:0 per rail, corrected
``snoop_handle``    out   12      in-flight entry number per rail (6 bits)
``snoop_credit``    in    2       one snoop taken by the agent
``lresp_valid``     in    2       local response (answer)
``lresp_handle``    in    12      handle of the snoop answered
``lresp_data``      in    24      answer per rail, below
``lresp_credit``    out   2       one answer credit returned
``lresp_claim``     out   4       qualified claim per rail, valid with ``lresp_credit``
``cresp_valid``     out   2       combined response
``cresp_data``      out   32      combined response per rail, below
``cresp_credit``    in    2       one combined-response buffer freed
``ocm_valid``       out   2       outcome of a request snooped here
``ocm_data``        out   24      outcome per rail, below
``ocm_back``        out   2       the outcome of an own request has been round the rail
=================== ===== ======= ===========================================

Answer (``lresp_data``, 12 bits per rail):

======= ============ ========================================================
Bits    Field        Values
======= ============ ========================================================
1:0     code         0 null, 1 shared, 2 owner, 3 retry
2       claim        the agent holds its own outstanding request to this line
10:3    claim_tag    the tag of that own request
11      error        the agent found an error in the snoop
======= ============ ========================================================

Qualified claim (``lresp_claim``, 2 bits per rail): 0 none, 1 crossing, 2 win.
It is 0 for an answer without a claim.

Combined response (``cresp_data``, 16 bits per rail):

======= ============ =======================================================
Bits    Field        Meaning
======= ============ =======================================================
7:0     tag          of the agent's request
8       granted      the request is granted
9       shared       some snooper holds the line shared
10      owner_valid  some snooper owns the line
13:11   owner_stop   its stop number, 0 without ``owner_valid``
14      error        an error was merged into the response
15      timeout      some snooper timed out
======= ============ =======================================================

Outcome (``ocm_data``, 12 bits per rail): tag in 7:0, originator in 10:8,
granted in 11. ``ocm_back`` is a pulse per rail with no data: the *n*-th pulse
on a rail belongs to the *n*-th combined response delivered on that rail.

Credits
-------

Every credit port returns one credit for each cycle in which its bit is 1.
Counts start again when ``agt_ready`` rises. An agent must return a snoop
credit when it takes the snoop into its own queue, not when it answers:
four credits cover only four cycles of the six-cycle credit loop, so an
agent that holds them until it answers makes the stop retry most snoops at
full rate.

============ ============== ======= ==========================================
Transfer     Credit holder  Initial Credit returned when
============ ============== ======= ==========================================
request      agent          4       the request is inserted; ``req_credit``
                                    is valid in the cycle after (cycle 2 for
                                    a request valid at the input in cycle 0
                                    on an idle rail)
snoop        stop           4       the agent has taken the snoop
answer       agent          4       the stop has taken the answer (next cycle)
combined     stop           4       the agent has freed a response buffer
outcome      none           --      the agent takes one per rail every cycle
outcome back none           --      the agent takes one per rail every cycle
============ ============== ======= ==========================================

Requests
--------

A request is taken in every cycle in which ``req_valid`` is 1 for a rail and
``agt_ready`` is 1, or was 1 up to ``GRACE`` cycles before. A request that
arrives later is ignored and returns no credit, so the agent must issue a
request only with a credit and only while it saw ``agt_ready`` high in the
cycle before. The agent must keep its tags unique among its own requests on
a rail until their claim intervals close (see Snoops and answers): a retried
request's tag may be reused once its combined response has arrived, a granted
request's once its ``ocm_back`` pulse has also arrived.

Snoops and answers
------------------

Every stop other than the originator delivers each passing request to its
agent, with the entry number as a handle, when delivery is enabled for the
stop and it holds a snoop credit. The answer must be valid at the block input
no later than ``WINDOW`` cycles after the snoop was valid at the output.

* A stop without a snoop credit answers retry itself and delivers nothing.
* A stop whose delivery is disabled answers null itself and delivers nothing.
* A missing answer is recorded as timeout and taken as retry.
* An answer one cycle after the window, or a second answer to one snoop, is
  discarded. An agent must never answer later.

One cycle after the stop takes an answer, ``lresp_credit`` returns the credit
with the qualified claim. The claim is judged against the agent's own request
with ``claim_tag`` at the moment the snoop reached the stop:

=========================================== ===================
Own request when the snoop passed           Claim sent
=========================================== ===================
not inserted, or not outstanding            none
inserted less than 8 cycles before          crossing
inserted 8 or more cycles before            win
=========================================== ===================

A request is outstanding for claims (in its claim interval) from insertion
until its combined response leaves the block and, if it was granted, until
the cycle before its ``ocm_back`` pulse leaves the block, whichever is later.
The interval includes its last cycle. A snoop that reaches the stop in the
cycle in which the combined response is valid at the output, or in the cycle
before the ``ocm_back`` pulse, is inside it.
An agent sets the claim, with the request's tag, in its answer to every snoop
of the line that it is given while its own request to the line is queued in
the agent, in flight, or granted with its ``ocm_back`` pulse not yet
received. It decides this when the snoop is delivered, not when it answers.

Combined responses
------------------

The originating stop grants its request when the merged response holds no
retry, no win, no error and no crossing bit of a stop numbered below the
originator. An answer whose claim is judged win adds the win bit and
neither ``owner_valid`` nor ``shared``. Two or more owner answers without a
win claim set ``error``. An old owner that the granted outcome has not reached
yet and the new owner, still in its claim interval, may both answer owner,
and the new owner's win claim drops its owner bit. Otherwise the agent is answered with ``granted`` low and must
reissue. Combined responses wait at the stop in a queue of ``N_OUT`` entries
per rail until a combined-response credit is held. They leave in the order in
which the responses completed their lap, which need not be the order of the
requests.

Uncontended latency, with agents that answer in the last cycle of the window:
request valid at the input in cycle 0, combined response valid at the output
in cycle 28.

Outcomes and the agent's rule
-----------------------------

After the originating stop resolves a request, it sends the outcome
(originator, tag, granted) once round the request rail, and every other stop
gives it to its agent on ``ocm_valid`` and ``ocm_data``. An agent changes the
state of a snooped line only on a granted outcome, so an owner keeps its data
when the request that snooped it is retried. The qualified claim tells an
agent early whether its own request can still win.

One cycle after the last other stop has given the outcome to its agent, the
originating stop pulses ``ocm_back`` to its own agent. Without contention the
combined response is valid at the output in cycle 28, the outcome at stop
O + *k* in cycle 29 + *k*, and ``ocm_back`` in cycle 37. A requester granted
a read for ownership takes the line modified only when its ``ocm_back`` pulse
has arrived; until then it answers snoops of the line from its old state,
with the claim set.

An agent retried for a request must wait before it reissues it. The wait, in
cycles, is ``16 * attempt + 4 * stop`` for attempt 1, 2 ... (stop is the agent's
stop number), so that requesters of one line spread apart.

Conflicts on one line, slot, entry or credit
--------------------------------------------

================================== ===========================================
Meeting                            Outcome
================================== ===========================================
two requests to one line cross     the lower-numbered originator wins, the other is retried
a request meets an older one       the older one wins (win claim)
a request meets a granted one      the granted one claims until ``ocm_back``, and the request is retried
old and new owner both answer      the new owner's win claim drops its owner bit, and the request is retried without error
three or more cross                all may be retried, the reissue wait spreads them
a slot is offered to two stops     the first stop on the rail that may use it takes it
two answers to one handle          the first is taken, the second discarded
a request and an answer credit     independent, both are counted
a combined response without credit it waits in its queue, the rail is not held
================================== ===========================================

Power and ``agt_ready``
-----------------------

``agt_ready`` high means that agents may issue requests. It falls when a power
down starts, and it rises when the ring is up with its configuration loaded.

* While ``agt_ready`` is low after a power-down request, answers, snoop credits
  and combined-response credits stay live until the clamps are enabled.
* A fall of ``agt_ready`` followed by its rise cancels every request whose
  combined response was not delivered, with every pending snoop and answer.
  Agents reissue the cancelled requests and start their credit counts again.
* A power-down asked during a power-up lets the power-up run until the stops
  are released, then drains and shuts the ring without raising ``agt_ready``.

Regulator port:

=================== ===== =====================================================
Port                Dir   Meaning
=================== ===== =====================================================
``pwr_ring_req``    out   1 asks for VDD_RING on, 0 lets it fall
``pwr_ring_good``   in    1 when VDD_RING is in range, asynchronous
=================== ===== =====================================================

The two form a four-phase handshake. The sequencer raises ``pwr_ring_req``
only after it has seen ``pwr_ring_good`` low, and releases stops and clamps
only after it has seen ``pwr_ring_good`` high and counted ``SETTLE_COUNT``
cycles.

From revision 1.1 the regulator needs VDD_RING to settle for at least 128
``clk`` cycles after ``pwr_ring_good`` rises before any stop leaves reset. The
stops leave reset in the cycle in which ``agt_ready`` rises, ``SETTLE_COUNT``
plus 22 cycles after ``pwr_ring_good`` rises (the synchronizer, the 16 cycles
of stop reset and the reset pipeline), so ``SETTLE_COUNT`` must hold 0x6A or
more. Its reset value gives 150 cycles in revision 1.1 and 86 in revision 1.0,
which was enough only for the regulator that revision 1.0 was built for.

Resets
------

================ ===================================================================
Reset            What it does alone
================ ===================================================================
``rst_n``        resets the ``clk`` side of the top: clamps enabled, ``stop_rst``
                 asserted, ``pwr_ring_req`` low, ``agt_ready`` low, and
                 ``MCHK_STATUS`` and the counters cleared. After release the
                 shadow registers reload from the APB block, and the sequencer
                 waits for ``pwr_ring_good`` low, powers the ring up and raises
                 ``agt_ready``. Requests outstanding are cancelled. An APB
                 write may run at any moment around ``rst_n``: after the
                 power-up every shadow holds its register's value.
``presetn``      resets the APB registers to their reset values. The shadows,
                 ``MCHK_STATUS``, the counters and the running ring are not
                 touched, and the next write transfers only its own register. A
                 read of ``MCHK_STATUS`` or a counter before the next snapshot
                 returns 0. A write whose transfer ``presetn`` cuts may be lost.
stop reset       reset of every stop in one cycle, held 16 cycles in each power-up.
================ ===================================================================

Both resets are asserted asynchronously and released through a synchronizer.
No port accepts a transfer while the logic behind it is in reset: APB accesses
during ``presetn`` return ``apb_pready`` low, and agent ports are ignored while
``agt_ready`` is low outside the grace cycles. The first APB access after
``presetn`` is released completes normally. The first request in the cycle
after ``agt_ready`` rises is taken.

APB
---

``apb_pready`` is 1 in the access phase of every transfer, so every access
takes two ``pclk`` cycles. ``apb_pslverr`` is 1 for an address not listed
below. Reserved bits read 0.

====== ================= ==== ========== ===================================================
Offset Name              Acc  Reset      Fields
====== ================= ==== ========== ===================================================
0x000  RING_ID           RO   0x52490828 identification
0x004  PWR_CTRL          RW   0          [0] off: 1 asks for power-down, 0 for power-up
0x008  PWR_STATUS        RO   0          [0] ring up (``agt_ready``), [1] sequence busy:
                                         set except while the ring is up, or off,
                                         as ``PWR_CTRL`` asks
0x00C  SNOOP_EN          RW   0xFF       [7:0] snoop delivery enabled, bit per stop
0x010  DRAIN_LIMIT       RW   0x400      [15:0] cycles allowed for the drain, counted
                                         from the fall of ``agt_ready``, the grace
                                         cycles included. 8 or more: below 8 every
                                         drain times out, even of an idle ring
0x014  SETTLE_COUNT      RW   0x80       [15:0] cycles after ``pwr_ring_good`` rises
                                         (reset 0x40 in revision 1.0). A write
                                         that takes effect during the settling
                                         count applies to it
0x018  MCHK_STATUS       W1C  0          [7:0] machine check by stop, [8] drain timeout
0x01C  IRQ_ENABLE        RW   0          [8:0] as MCHK_STATUS; ``apb_irq`` is the OR of both
0x020  ERR_INJ           RW   0          [2:0] stop, [3] rail, [4] partial response,
                                         [11:5] bit A, [12] flip A, [19:13] bit B,
                                         [20] flip B, [21] flip control parity
0x024  ERR_INJ_GO        WO   --         [0] 1 arms one injection with ERR_INJ;
                                         reads 0
0x040  CE_COUNT0..7      RO   0          [15:0] corrected errors at stop N, at 0x040 + 4N,
                                         saturating
0x060  TIMEOUT_COUNT0..7 RO   0          [15:0] answer timeouts at stop N, at 0x060 + 4N,
                                         saturating
====== ================= ==== ========== ===================================================

Writes reach the ``clk`` domain by handshake, so a written value takes effect
within 12 ``pclk`` cycles. Counters and machine-check bits are read through a
snapshot that the ``clk`` domain renews continuously, so a read may lag by up
to 12 ``pclk`` cycles. An armed injection flips the chosen bits of the next valid
request (or partial response) that leaves the chosen stop on the chosen rail,
whether the stop inserts, forwards, launches or merges it. A bit number beyond
the message flips nothing and still uses the injection up. A stop holds one
armed injection: a second ``ERR_INJ_GO`` before it fires replaces it, and a
power-down or ``rst_n`` drops it, so a GO written while the ring is off arms
nothing.

A machine check is raised by an uncorrectable error, any corrected error in
the originator or tag, a control parity error or an outcome parity error. A
machine check raised while a write of 1 to its bit is crossing may be cleared
with it.

Test ports
----------

``scan_en`` selects shift. ``test_mode`` holds the clamps released, the stop
clocks running and ``pwr_ring_req`` high. Chains 4N to 4N+3 of ``scan_in`` and
``scan_out`` belong to stop N; chain 32 holds the top's ``clk`` flops and chain
33 its ``pclk`` flops.

Stop ports (``ring_stop``)
--------------------------

Agent ports are those above without the ``agtN_`` prefix, and
``lresp_handle``, ``snoop_handle`` are as above.

========================== ===== ======== ======= =====================================
Port                       Dir   Width    Edge    Meaning
========================== ===== ======== ======= =====================================
``req_in_valid``           in    2        west    request slot from the previous stop
``req_in_reserve``         in    2        west
``req_in_parity``          in    2        west
``req_in_data``            in    224      west
``req_in_outcome``         in    28       west    outcome side band
``presp_out_valid``        out   2        west    partial response slot to the previous stop
``presp_out_reserve``      out   2        west
``presp_out_parity``       out   2        west
``presp_out_data``         out   80       west
``req_out_*``              out   as in    east    to the next stop
``presp_in_*``             in    as out   east    from the next stop
``agt_*``                                 outward
``clk``                    in    1        spine   gated by the top
``stop_rst``               in    1        spine   synchronous, active high
``stop_id``                in    3        spine   stop number, tied in the top
``cfg_snoop_en``           in    1        spine   delivery enabled
``cfg_inj_arm``            in    1        spine   one-cycle pulse, arms an injection
``cfg_inj_rail``           in    1        spine
``cfg_inj_presp``          in    1        spine
``cfg_inj_bit_a``          in    7        spine
``cfg_inj_en_a``           in    1        spine
``cfg_inj_bit_b``          in    7        spine
``cfg_inj_en_b``           in    1        spine
``cfg_inj_ctl``            in    1        spine
``sts_idle``               out   1        spine   no queue, table, record or slot of its own busy
``sts_ce``                 out   2        spine   a corrected error, per rail, one cycle
``sts_mce``                out   2        spine   a machine check, per rail, one cycle
``sts_timeout``            out   2        spine   an answer timeout, per rail, one cycle
``scan_en``                in    1        spine
``test_mode``              in    1        spine
``scan_in``                in    4        spine
``scan_out``               out   4        spine   tied low in the RTL, stitched in layout
========================== ===== ======== ======= =====================================

Stop N's ``req_out_*`` drives stop N+1's ``req_in_*`` (mod 8), and stop N+1's
``presp_out_*`` drives stop N's ``presp_in_*``. These nets pass no cell of the
top.
