power-route-02: release 1.2's tile with the spare flops on the scan chains
=========================================================================

power-route-01 rebuilt from the scan stage, which now takes the locked
spare flops into the chains: their ``SI`` and ``SE`` leave the group's tie
net for the chain and ``scan_en``, and the chains are ordered by location
with them. ``D`` stays tied low and ``CLK`` on ``clk``.

============================== ============== ==============
Figure                         power-route-01 power-route-02
============================== ============== ==============
flops on the chains            5,233          5,263
chain lengths                  1,309 1,309    1,316 1,316
                               1,309 1,306    1,316 1,315
setup at SS, ``func`` (flow)   +19.3 ps       +22.5 ps
hold at FF (flow)              +10.5 ps       +10.6 ps
mean clock arrival, SS / FF    --             199.6 / 106.0 ps
router violations              0              0
final DEF sha256               --             50512a9a...
============================== ============== ==============

The abstract is still byte for byte release 1.0's. The tile's mean clock
arrival is 16.5 ps later at SS and 6.9 ps later at FF than release 1.0's
(183.1 and 99.1 ps), because most flops now sit behind a clock gate and the
tree has no ``BUFx12f`` below its root. The top, balanced to release 1.0's
arrival, is not changed for it. Flat timing of both levels reads it (+33.4
ps of setup at SS and +7.9 ps of hold at FF, against +29.5 and +10.1 ps in
release 1.1, checks-1.2).

The floorplan report now counts the spare cells' area at sizing (61.86% of
the core, against 61.32% without them), since they take their share of the
core. The floorplan database is unchanged by it. Before, the own targets
check failed on 61.32% against 62 +- 0.5% and on a settings file that
includes another, whose lines it did not follow.
