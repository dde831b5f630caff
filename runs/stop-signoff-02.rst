stop-signoff-02: the tile signs off
===================================

The whole sign-off of the tile of stop-route-04, with the edge straps and two
repair rounds on the global routes, passed (``signoff run
signoff/ring_stop.toml -j 4 --record``, 43 minutes)::

    PASS  ir           2 of 2 items passed, 1346 s
    PASS  slack        30 of 30 items passed, 632 s
    PASS  clocks       10 of 10 items passed, 1886 s
    PASS  drc          3 of 3 items passed, 2030 s
    PASS  mutants      2 of 2 items passed, 2547 s
    SIGNOFF PASS ring_stop: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The mutants passed here because the top's bench had gained tests since
stop-signoff-01. It caught 27 of 30 drawn over all modules and 15 of 20 in
control logic (at least 85% and 70%), so eight survivors remain. The run was recorded,
so ``runs/signoff.csv`` holds its figures and the record check had nothing to
compare.

================================ ============ ============ ============
Slack (ps)                       SS           TT           FF
================================ ============ ============ ============
setup, func                      29.9         63.1         83.9
hold, func                       18.1         10.6         4.8
setup, shift                     9029.9       9063.1       9083.9
hold, shift                      18.1         10.6         4.8
mean clock arrival               191.6        134.9        103.6
================================ ============ ============ ============

================================ =====================================
Figure                           Value
================================ =====================================
cells placed (fill aside)        30,830
cell area                        4,438.5 um2, 70.3% of the core
SLVT share                       16.2% of cells
wire                             206,878 um, 339,916 vias, M2 to M6
router violations                0
DRC                              0 judged, 21,314 in rules that stock
                                 blocks break too
LVS                              0 opens in 31,662 nets, 0 shorts,
                                 1,269 ports labelled
worst drop                       0.344% on VDD_RING, 0.300% on VSS
power at the workload            11.9 mW (2.5 mW of it clock)
bench                            2,000 snoops and 2,000 combined
                                 responses per 1,000 cycles, 28 cycles
                                 uncontended
================================ =====================================

The worst setup path is a ring output
(``req_out_outcome[11]`` to ``req_out_outcome[25]``), and the worst hold
path a scan input at FF. The worst drop now lies at a ring output buffer on
the east edge, 1.7 um from the last VDD_RING strap.

Not checked here: the tile in the top's layout, where the ring channels,
the clock pin's early drive and the flat timing across both levels are
judged. The deck ran on 36 of the die's 72 windows.
