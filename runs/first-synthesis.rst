First synthesis and the choice of IFT_DEPTH
===========================================

``ring_stop`` was synthesized alone at IFT_DEPTH 40 and 48, and the top with
the stops as black boxes, at the SS corner (RVT, 1000 ps clock), before scan,
buffering and the clock tree. Registers were kept as written.

============== ========== ========== ========== ============ =============
Level          IFT_DEPTH  Cells      Registers  Area (um2)   Clock gates
============== ========== ========== ========== ============ =============
``ring_stop``  40         21,782     4,489      2,802        80
``ring_stop``  48         24,391     5,063      3,140        96
``snoop_ring`` (own)      12,361     3,089      --           8
============== ========== ========== ========== ============ =============

Eight stops and the top come to 186,600 cells at 40 and 207,500 at 48, so
IFT_DEPTH was set to 48 (``N_OUT`` = 6). The round trip then has 8 x 6 = 48
cycles against an uncontended 28, which also leaves the most margin for the
staggered-start workload.

The stop's registers are about 790 above the plan's 3,700 at 40. The extra
comes from the own-request records (about 380), the launch queues (about
250), the combined-response and outcome queues (about 250) and the stage-1
hit vectors (80).

Synthesis estimated the stop's logic at about 760 ps at 40 and left 3 ps of
slack at 1000 ps at 48, before wires. Its longer-wire estimate was about
230 ps worse on three same-cycle paths: the combined-response take, the
answer claim path and the snoop delivery. Placement decides whether they
need RTL work.
