top-signoff-03: the top signs off
=================================

The second whole run of the top (``signoff run signoff/snoop_ring.toml -j 4
--record``, 57 minutes) read the layout with the widened M8 and M9 straps of
top-signoff-02 and the tile's GDS that stop-signoff-02 had judged. Every check
passed or had nothing to judge::

    PASS  structure    7 of 7 items passed
    PASS  ir           3 of 3 items passed
    PASS  levels       ring_stop passed its own run on this GDS and RTL
    PASS  slack        42 of 42 items passed
    SIGNOFF PASS snoop_ring

The four misses of top-signoff-02 closed as follows.

========================== ================ ================ ==========
Item                       top-signoff-02   top-signoff-03   limit
========================== ================ ================ ==========
static drop, worst net     3.11%            1.46%            2.0%
structure                  16 unlisted      listed, reason   listed
levels                     tile GDS newer   same GDS         same GDS
record                     no row           recorded         recorded
========================== ================ ================ ==========

Other figures: setup +54.9 ps at SS and hold +11.6 ps at FF in ``func``,
clock skew 27.7 ps and port skew 15.3 ps, 102.3 mW at the workload (95.2 mW
of it the eight stops), 223,754 cells over both levels, and mutants 90% over
all modules and 90% in control logic.

Not judged or estimated: the stops' share of the drop rests on the 11.9 mW
that the tile's own run measured, spread as Liberty and ``macro_mw`` give it,
and DRC ran on 140 of the die's 700 windows.
