reload-bench-01: the reload after rst_n in the top bench
========================================================

Release 1.3's RTL can end the reload that ``rst_n`` asks for with a transfer
of one register. ``cfg_shadow`` cleared its reload request at any capture,
and since release 1.3 a capture loads only the shadows that its mask names.
A write whose transfer was launched before the request reached ``pclk``, or
was in flight when ``rst_n`` fell and was captured after the ``clk`` side
left reset, therefore ended the reload with only its own shadow loaded, and
the handshake was idle only after the request had fallen again. Every other
shadow kept its reset value: a disabled stop was snooped again, a ring that
``PWR_CTRL`` held off came up, and the settling count and the drain limit
fell back to 0x80 and 0x400.

Repair
------

``eco/release-1.4/reload.patch``: ``cfg_shadow`` clears ``need_load`` only at
a capture whose ``launch_load`` has every bit set. The ``pclk`` side already
sets every bit for a transfer launched while it sees the request, so a
partial transfer is followed by a full one, and the sequencer, which waits
for ``need_load`` to fall, powers the ring up only after it. The tile's RTL
is unchanged, and make checks that the copy's tile files equal release
1.3's.

New run
-------

``reset_race`` (``eco/release-1.4/reset_race.patch``), written from the
specification (Resets; APB block and crossings) and the interface note
(Resets):

- ``SNOOP_EN`` = 0xFD, ``SETTLE_COUNT`` = 0xAA and ``DRAIN_LIMIT`` = 0x40 are
  written first, and agents on private lines run on both rails.
- For each of eight writes, ``rst_n`` alone falls 0.29 ns after each clk
  edge from 14 cycles before to 26 after the last clk edge before the end of
  the write's access phase, and stays low for 20 cycles: 41 offsets, 328
  races. With the ring up and in traffic the write is of ``IRQ_ENABLE``,
  ``MCHK_STATUS`` or ``ERR_INJ`` (0) or of ``SNOOP_EN`` (0xFD); with the ring
  off through ``PWR_CTRL`` it is of ``IRQ_ENABLE`` (0), ``PWR_CTRL`` (1),
  ``SETTLE_COUNT`` (0xAA) or ``DRAIN_LIMIT`` (0x40). The run checks that each
  access phase ends at the time it was aimed at.
- After each race: with the ring off, ``pwr_ring_req`` and ``agt_ready`` stay
  low for 400 cycles and ``PWR_CTRL`` reads 1, and the ring is then powered
  up through ``PWR_CTRL``. The stops must leave reset 0xAA + 22 = 192 cycles
  after ``pwr_ring_good`` rises, stop 1 must take no snoop over 200 cycles of
  traffic while stop 2 takes some, and a drain with stop 2 holding its
  combined-response credits must end by time-out 64 to 72 cycles after
  ``agt_ready`` falls (the reset value would let it run to 300).

Results (``make bench-1.4``, ``make bench-1.4-refused``, commit 0a7576e):

=============================== ================================================
RTL                             ``reset_race``
=============================== ================================================
release 1.4 (patched copy)      ``BENCH PASS``, 328 of 328 races, 465,000
                                cycles, 52 s in Verilator
release 1.3                     ``BENCH FAIL``, 239 of 328 races: for every one
                                of the eight writes, each offset from -10 to
                                +18, and +19 for six of them
=============================== ================================================

On release 1.3's RTL every kind of check fails at least once: the stops
leave reset 150 cycles after ``pwr_ring_good`` (0x80 + 22), stop 1 delivers
snoops, a drain runs idle to about 390 cycles, and ``pwr_ring_req`` rises
with ``PWR_CTRL`` at 1. The first refusal that ``make bench-1.4-refused``
requires::

    reset_race refused: ERROR cycle 8001: ring up, write of 01c, rst_n at -10: the stops left reset 150 cycles after pwr_ring_good rose, SETTLE_COUNT 0xAA gives 192

Every other run of the top bench passes on the patched copy (``make
bench-1.4``): the twelve runs of the sign-off list, the three
``sustained_late`` runs (2,000 snoops and 2,000 combined responses per 1,000
cycles in every window) and ``reset_race``.

Sign-off reruns the three ``sustained_late`` runs and ``reset_race
+race_stride=4`` (11 offsets, 88 races, about 19 s on a loaded machine) as extra benches of the
top, since the mutant check repeats every run for each mutant; the full
sweep runs in ``make bench-1.4`` and CI.

Trial
-----

A first draft of the run judged ``DRAIN_LIMIT`` = 0x1000 by a drain that had
to end idle after stop 2 held its credits for 1,400 cycles, and took about
3,000 cycles a race; with 57 offsets it ran for over five minutes. The
time-out form above judges the same register in about 250 cycles of drain.
