repair-bench-01: the two repairs of release 1.3 in the benches
==============================================================

Release 1.2's RTL has two faults that show at the block's ports. After
``presetn`` alone, a write of any register transferred every launch register,
which ``presetn`` had reset, so the shadows of ``SNOOP_EN``, ``PWR_CTRL``,
``DRAIN_LIMIT`` and ``SETTLE_COUNT`` took their reset values. And under full
load with staggered starts, a stop could reach ``N_OUT`` requests outstanding
as its home slot passed, so the slot went round the ring empty, and the rail
settled below one request per cycle.

New runs
--------

The runs were written from the specification and the interface note, as
bench patches in ``eco/release-1.3``:

- ``presetn_keep`` (top bench): ``presetn`` alone with the ring running, then
  a write of another register, for each of the four configuration registers.
- ``sustained_late`` with seeds 1, 13 and 35 (top bench, ``IFT_DEPTH`` 48):
  agents on private lines started one at a time in a fixed order, answering
  null and freeing each response buffer 0 to 2 cycles late, over four windows
  of 1,600 cycles.
- ``stop_ring_tb`` (eight tiles joined as the top joins them, ``IFT_DEPTH``
  40): runs ``start_order`` with seeds 1, 6 and 8 and ``late_credit`` with
  seeds 1 and 8, with every agent on both rails.

On release 1.2's RTL every new run fails (``make bench-1.3-refused
stop-ring-1.3-refused``)::

    presetn_keep refused: ERROR cycle 2502: stop 1 delivered 1092 snoops after presetn and a write of IRQ_ENABLE, SNOOP_EN bit 1 is clear
    sustained_late refused: ERROR cycle 8772: window 0: throughput of 1997.5 snoops and 1997.5 combined responses per 1000 cycles, at least 2000 required
    start_order refused: BENCH FAIL cycle 8015: window 0 rail 1: 959.4 requests and 959.4 combined responses per 1000 cycles, 1000 required

``presetn_keep`` fails on each register in turn: stop 1 delivers again,
``pwr_ring_req`` rises against ``PWR_CTRL``, the stops leave reset 150 cycles
after ``pwr_ring_good`` instead of 192, and a drain that ``DRAIN_LIMIT``
0x1000 allows times out at 1,030 cycles.

Trials of the outstanding count
-------------------------------

Each trial ran the eight-tile bench over 240 start orders (48 seeds at four
start phases with buffers freed at once, 24 seeds at two phases with them
freed up to 2 cycles late) at ``IFT_DEPTH`` 40.

===================================================== ========== ==============
Trial                                                 Orders at  Flops of the
                                                      2,000      tile
===================================================== ========== ==============
release 1.2                                           195 of 240 5,233
a stop may take its upstream neighbour's empty home   fails at
slot at any time                                      714 per    not laid out
                                                      1,000
count until delivery, outcome queue of 2 x ``N_OUT``  240 of 240 5,343
count until delivery, unsent outcomes up to           236 of 240 not laid out
``N_OUT`` + 1
count until delivery, unsent outcomes up to           240 of 240 5,279
``N_OUT`` + 2 (taken)
===================================================== ========== ==============

Borrowing the upstream neighbour's slot costs that neighbour nothing, since
its own slot comes back to it at the borrower's last snooper, but it let the
rails lock into bursts at 714 per 1,000. Counting only until delivery, with
an outcome queue of 2 x ``N_OUT``, reached every order, but its 110 flops
took the tile to 62.87% of its frozen core at sizing, outside the
specification's 62% and the check's 0.5 point. The limit taken keeps the
count that bounds the table and the combined-response queue at ``N_OUT``,
and counts unsent outcomes apart, up to ``N_OUT`` + 2, with two more places
in the outcome queue (62.28% at sizing).

With the repair, the eight-tile bench reaches 2,000 in 240 of 240 orders at
40 and at 48, and the top bench's staggered runs in 121 of 121 seeds (118
on release 1.2's RTL). The top bench's model first failed seed 51, since its
check still counted a request until its outcome was sent, and now follows
the new limits. The uncontended latency stays 28 cycles.

Bench checks of the new limits
------------------------------

The tile bench and the top bench's model now hold a stop to ``N_OUT``
requests without their combined response delivered and to ``N_OUT`` + 2
without their outcome sent, and the tile bench holds the outcome queue to
``N_OUT`` + 2. Each check was seen to fail on a scratch copy of the RTL with
a limit raised by one::

    BENCH FAIL rail 0: cycle 248: rail 0 request 7.19 inserted with 6 requests outstanding
    BENCH FAIL rail 0: cycle 736: rail 0 request 7.14 inserted with 8 outcomes not sent

The tile bench reaches 25 snoop entries per rail (27 with the stop's own
requests) in the run whose model stops borrow early (21 and 23 before), 10
of 12 records (9 before) and 6 outcomes waiting. No run reaches the two new
places of the outcome queue.
