stop-cts-01: the tile's clock tree
==================================

The first tree was built on the placed tile of stop-place-02 (``make
cts-stop``). It is a buffer tree from ``clk`` in the middle of the south edge
to the 5,063 scan flops, with the 96 clock gates inside it. Clock wires were
estimated with M5's resistance and capacitance, since the tree is routed on M4
to M6 and the platform's clock estimate is more than twice M5's resistance.
Skew was bounded at 40 ps, so that the builder could not spend it on data
paths.

============================ ====================================
Figure                       Value
============================ ====================================
buffers                      169 (168 BUFx12f, 1 BUFx8, RVT)
sinks                        5,063 flops behind 96 ICGx1
mean arrival, SS, placed     198.0 ps
mean arrival, FF, placed     107.8 ps
spread of the tree at SS     11.5 ps
============================ ====================================

After the tree the paths to the ring outputs became the worst ones. A ring
output has 150 ps from the mean arrival for the slot register, its inverter
and the port buffer, and with propagated clocks the launch register is timed
on its late clock (5% over its latency) against the reference register's
early one::

    214.6  clock network delay (propagated)
    271.2 v g_rail[0].u_rail.u_insert.req_out_valid$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
    295.3 ^ rebuffer3463/Y (INVx6_ASAP7_75t_SL)
    334.4 ^ output3438/Y (BUFx12f_ASAP7_75t_SL)
    337.2 ^ req_out_valid[0] (out)
    338.4   data required time           1.2 slack (MET)

The constraints count the port delays from the register nearest the mean
arrival, and that register is chosen when the constraints are read. Read
before the clock wires had parasitics, it was a different register, and the
same database read -10.3 ps at SS instead of +1.2. The flow therefore reads
the constraints again after every change of parasitics
(``read_constraints`` in ``flow/ring_stop/open.tcl``), as sign-off does
after its extraction.

The choice also moves between legalization and the final report of a stage,
by up to 20 ps on the ring outputs, so setup repair behind the tree now aims
at 25 ps and repair on the global routes at 20 ps (stop-route-02).

=============================== =========== ===========
Figure                          margin 10   margin 25
=============================== =========== ===========
WNS at SS after the stage (ps)  -9.3        3.4
TNS at SS (ps)                  -107.9      0.0
hold at FF (ps)                 5.1         5.2
=============================== =========== ===========

The top drives the tile's clock pin early by the insertion delay of the
routed tile. Sign-off measured it on the signed-off layout (stop-signoff-02),
as the mean arrival at the registers.

============ ============ =====================================
Corner       Mean arrival Port register furthest from the mean
============ ============ =====================================
SS           191.6 ps     6.6 ps
TT           134.9 ps     5.8 ps
FF           103.6 ps     5.2 ps
============ ============ =====================================

The skew between registers joined by a path is 11.2 ps at SS, and the
largest clock slew at a register is 27.1 ps at TT, against 60 ps.
