stop-signoff-04: the final tile signs off
=========================================

The whole sign-off of stop-route-07, the tile of commit f18600a with VDD_RING
edge straps at both edges, passed (``signoff run signoff/ring_stop.toml -j 4
--record``, 67 minutes beside the CI run)::

    PASS  ir           2 of 2 items passed, 1856 s
    PASS  slack        30 of 30 items passed, 1486 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 4032 s
    SIGNOFF PASS ring_stop: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The drop on VDD_RING fell from 0.534% at the east edge (stop-signoff-03) to
0.365%, now at a clock buffer in the middle of the tile::

    drop/VDD_RING: 0.36514 % (at most 0.4), 2.56 mV at clkbuf_leaf_17_clk (67.824, 19.17)
    drop/VSS: 0.28629 % (at most 0.4), 2 mV at clkbuf_leaf_130_clk (102.708, 21.06)

================================ ============ ============ ============
Slack (ps)                       SS           TT           FF
================================ ============ ============ ============
setup, func, registers           38.8         206.7        291.5
setup, func, outputs             31.8         64.3         80.7
hold, func                       17.5         9.6          4.5
setup, shift                     9038.8       9206.7       9291.5
hold, shift                      17.5         9.6          4.5
================================ ============ ============ ============

================================ =====================================
Figure                           Value
================================ =====================================
cells (buffers and ties aside)   27,220
cell area                        4,563.8 um2 of a 6,561.4 um2 core
wire                             221,560 um
router violations                0
DRC                              0 judged
LVS                              0 opens in 32,597 nets, 0 shorts,
                                 1,271 ports labelled
power at the workload            12.2 mW
coverage                         100% of lines, 99.4% of branches
mutants                          27 of 30 and 15 of 20 caught
bench                            2,000 snoops and 2,000 combined
                                 responses per 1,000 cycles, 28 cycles
                                 uncontended
================================ =====================================

The worst setup path is a partial-response output, and the worst hold path a
scan input at FF (``req_out_outcome[7]`` into a record's tag register). The
run used the bench of commit 7bff324; the conflict run gained two cases
afterwards (commit 165b6d0), which the top's sign-off ran.

The survivors include two in the own-request records' close and free logic.
No run fills more than 9 of a rail's 12 records, and it was not established
which record each of these mutants touches. The run was recorded, so
``runs/signoff.csv`` holds its figures.
