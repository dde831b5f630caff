stop-signoff-01: first whole sign-off of the tile
=================================================

The whole sign-off of the routed tile of stop-route-03 (``signoff run
signoff/ring_stop.toml -j 4 --record``) took 41 minutes and failed on two
checks, the static drop and the mutants::

    FAIL  ir           0 of 2 items passed, 1760 s
            fail drop/VDD_RING: 0.42671 % (at most 0.4), 2.99 mV at output3118 (1.458, 23.49)
            fail drop/VSS: 0.63986 % (at most 0.4), 4.48 mV at output3262 (114.75, 38.34)
    FAIL  mutants      0 of 2 items passed, 2439 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
            fail control: 55 % (at least 70), 11 of 20 caught (2 others proved equivalent)
    SIGNOFF FAIL ring_stop (not signed off): 24 passed; failed: mutants, ir

Everything else passed or had nothing to judge, among it the bench through
the top (all eight stops), gate-level simulation, equivalence, the RTL
comparison, structure, crossings, slack in both modes at SS, TT and FF,
clocks, electrical, routing, DRC and LVS. The bench figures were 2,001
snoops and 2,001 combined responses per 1,000 cycles and an uncontended
latency of 28 cycles. Power at the workload was 11.9 mW.

Static drop
-----------

Both worst points lie in the first or last 5 um of the rows, next to the ring
port buffers. The M5 straps repeat every 5.4 um from 1.35 um into the core,
which leaves the rails 4.1 um past the first VDD_RING strap at the west edge
and 4.8 um past the last VSS strap at the east edge, against at most 2.7 um
elsewhere. The drop by 5 um column, from the check's voltage files:

========================= ============ ============ ============
Column                    VDD_RING     VSS          Limit
========================= ============ ============ ============
west edge, 0 to 5 um      2.99 mV      1.45 mV      2.80 mV
worst inner column        2.30 mV      2.26 mV      2.80 mV
east edge, 110 to 116 um  2.53 mV      4.48 mV      2.80 mV
========================= ============ ============ ============

One M5 strap of the short net was added 0.3 um inside each edge (``EDGE
STRAPS`` in ``flow/ring_stop/pdn.tcl``). The placement and the tree came out
the same, since M5 does not block cells (stop-signoff-02).

Mutants
-------

The mutants are drawn in the tile's RTL and caught by the top's bench, which
another engineer owns. The survivors need tests there (for example a stuck
free-entry search bit in ``stop_table.v`` and the slot counter compare in
``stop_rail.v``); nothing in the layout bears on them. Both items stand in
``signoff/pending``.
