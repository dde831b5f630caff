Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below was shown
with a failing case, and the plan was changed to fix it. Bench runs are named
by their ``+test=`` value. The other checks are the project's own scripts
(scan shift of every chain, four-state power cycle on the final netlist,
clamp check on the routed netlist, flat timing across both levels) and the
models run by ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All stops saturate one rail with agents at the full window, and stop 0
       starts 16 cycles after the others. Its neighbour borrows slot 0 and
       reaches ``N_OUT``, slots then pass empty, reserved slots cross several
       stops empty and launches wait for a partial-response slot. The round
       trip grows to 45 to 54 cycles, over 8 x ``N_OUT`` = 40, and a cycle
       model settled at 0.74 requests per cycle per rail.
     - serious
     - The originator may launch into the partial-response slot that it frees,
       which leaves that rail an eighth spare. A home stop may refill its
       freed request slot at once. ``IFT_DEPTH`` is 40 or 48.
     - ``workload`` with staggered agent starts (snoops and combined responses
       per 1000 cycles at least 2000), pipeline model
   * - R2
     - A snooper holds a line shared while its own upgrade is still queued,
       and a read for ownership from another stop passes. Whether the stop
       drops the claim (the reader wins, invalidate) or sends a win (keep the
       copy) depends on state that the agent cannot see, and it gets the same
       snoop either way.
     - serious
     - The stop returns the qualified claim with the answer credit, and the
       agent changes the line only on a granted outcome (see S1).
     - ``conflict`` for each claim kind with line states checked for a single
       owner, message model
   * - R3
     - A from stop 3 is inserted in cycle 1 and B from stop 1 in cycle 6.
       Stop 1 sends a crossing claim, but B reaches stop 3 in the cycle in
       which A's last snooper captures A, which counted as a finished lap, so
       stop 3 sends a win. Both are retried, and equal reissue delays repeat
       the case.
     - minor
     - The lap is counted as 8 cycles from insertion at both stops, so both
       judge the same window.
     - ``conflict`` at the window edges (offsets *d* - 8, *d* - 7, *d* - 1
       and *d*), message model
   * - R4
     - A power-down under full traffic held all agent inputs inactive once
       ``agt_ready`` fell. Answers and credits were lost, snoops timed out,
       combined responses waited for credits, no stop became idle, and the
       drain timeout removed power with accepted requests unanswered.
     - serious
     - During the drain only new requests are ignored. Answers, snoop credits
       and combined-response credits stay live until the clamps are enabled.
     - ``power``, a power cycle under saturated traffic in which every
       accepted request is answered and no timeout is recorded
   * - R5
     - An answer in the last window cycle (13) reaches the port register at
       the end of cycle 13 and the table only at the end of cycle 14. The
       launch in cycle 14 read the table and took a timeout, so all requests
       were retried when agents used the full window.
     - serious
     - The launch takes that answer straight from the agent-port register.
     - ``latency`` with agents at the full window (granted, at most 30
       cycles), pipeline model
   * - R6
     - Slot control bits travelled without protection. Valid falling to 0
       loses a request and leaves its originator one short of ``N_OUT`` for
       good. Valid rising on a freed slot brings a request back as a second
       copy with a second partial response. A flipped slot number leaves two
       slots with one number.
     - serious
     - Slot numbers come from a counter in each stop. Valid and reserve carry
       a parity bit that each stop checks, and a parity error is a machine
       check.
     - ``errors`` on control and message bits, single and double, checking
       correction, counts and machine check
   * - R7
     - The sequencer flops that enable the clamps and drive ``pwr_ring_req``
       sit in the top's chain. Shifting an alternating pattern turns the
       clamps on in alternate cycles, so stop scan outputs read 0 in those
       cycles, and ``pwr_ring_req`` pulses low during test.
     - serious
     - In ``test_mode`` gates after those flops hold the clamps released and
       ``pwr_ring_req`` high.
     - scan shift simulation of every chain on the netlist, alternating and
       all-ones patterns
   * - R8
     - A power-up is asked while a power-down is finishing. ``pwr_ring_req``
       falls and rises a cycle later while the synchronized good level is
       still high, so the stops are released and the clamps opened while
       VDD_RING is still falling.
     - serious
     - A four-phase handshake. After dropping the request the sequencer waits
       to see good low before raising it again.
     - ``power`` with a slow regulator model and back-to-back power-down and
       power-up, four-state power cycle on the final netlist
   * - R9
     - Counted with a queue write before insertion, a delivery register after
       the corrector and a queue before the combined-response output, a
       request takes 31 cycles. The two spare cycles could not have paid for
       a U-turn register either, which costs up to four cycles and changes
       the slot counts.
     - serious
     - The specification states the four same-cycle paths (queue
       flow-through, delivery through the corrector, launch from the port
       register, combined response through corrector and resolution) and
       allows the spare cycles only on the delivery and combined-response
       output paths.
     - ``latency``, placed and routed timing of the four paths at SS
   * - R10
     - Agent outputs leave stop registers. With each stop clocked its own
       insertion delay (about 150 ps) after the top's port registers, those
       registers sit 150 ps from the mean arrival that the port budgets count
       from, far outside the port-register skew that sign-off allows, and the
       520 ps output budget loses 150 ps. The review's delay estimates (92,
       30, 42 and 58 ps) sum to 372 ps with the late clock, 391 ps with OCV,
       so the budget itself still closes there. The skew and the lost margin
       are what fail.
     - serious
     - The clock root sits at the centre of the spine, and the top's tree
       drives each stop's clock pin early by the stop's insertion delay. The
       output path is budgeted at 520 ps less OCV.
     - top-level timing of every ``agt*`` output in func at SS, the
       port-register skew in sign-off, flat timing across both levels

Second review
-------------

The revised plan was reviewed again. The fixes below changed the interface
as well as the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A snooper gives up its line as soon as its claim is judged none or a
       losing crossing. If the snooping request is then retried for another
       reason, a dirty line has been lost.
     - serious
     - The outcome side band carries each result once round the request rail,
       and an agent changes the state of a snooped line only on a granted
       outcome.
     - ``conflict``, message model
   * - S2
     - A claim reaches the stop after the combined response of the request
       that it names has left the block. The entry has been freed, so the
       claim is judged none although the request was outstanding when the
       snoop passed.
     - serious
     - A request stays in its claim interval until its combined response has
       left and, when granted, its outcome is back (``ocm_back``), and the
       stop keeps its record 15 cycles past that, so the last claim judged
       against it can still arrive.
     - ``conflict`` (claim answered after the claimed response left, granted
       request claims until its outcome is back, claim on a retried request
       after its response), message model
   * - S3
     - An agent sends a request in the cycle in which ``agt_ready`` falls,
       having seen it high the cycle before. The request is neither taken nor
       refused, and it is lost with its credit.
     - serious
     - Requests are taken for ``GRACE`` = 2 cycles after the fall, and the
       idle check includes the top's agent-port registers.
     - ``power``
   * - S4
     - Three requests for one line meet, some pairs crossing and others
       seeing a win, so each is beaten by one of the others. All three are
       retried, and equal reissue delays repeat the case indefinitely.
     - minor
     - In the agent rule, the wait before a reissue is 16 x *attempt* +
       4 x *stop* cycles.
     - ``conflict``, message model
   * - S5
     - ``rst_n`` alone either leaves ``pwr_ring_req`` in a state that breaks
       the regulator handshake or opens the clamps while the stops are
       unpowered.
     - serious
     - The reset state has the clamps enabled, ``stop_rst`` asserted,
       ``pwr_ring_req`` low and the good synchronizer at 1. The request rises
       only after good has been seen low.
     - ``reset_core``, four-state power cycle on the final netlist
   * - S6
     - Requests outstanding at ``rst_n`` or at a drain timeout have no
       defined outcome, and the agent waits for a combined response that
       does not come.
     - serious
     - In the interface, a fall and rise of ``agt_ready`` cancels every
       request whose combined response was not delivered, and agents reissue
       them. A granted request whose outcome had not yet reached every
       snooper is not covered, so a drain timeout is a machine check.
     - ``reset_core``, ``power``
