top-signoff-05: the top signs off on the final tile
===================================================

The whole sign-off of top-route-04 over the tile of stop-signoff-04, with the
bench of commit 56a73ac, passed (``signoff run signoff/snoop_ring.toml -j 4
--record``, 72 minutes)::

    PASS  slack        42 of 42 items passed, 268 s
    PASS  ir           3 of 3 items passed, 1568 s
    PASS  drc          3 of 3 items passed, 4031 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS snoop_ring: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================= =========================================
Figure                                  Value
======================================= =========================================
setup, func, SS                         +41.1 ps (worst paths: agent inputs of
                                        stop 7)
hold, FF                                +11.8 ps
port skew, clk, SS / TT / FF            15.8 / 9.8 / 6.9 ps (at most 50)
static drop, VDD / VDD_RING / VSS       0.75% / 1.70% / 1.47% (at most 2%,
                                        each stop drawing 12.2 mW)
power at the workload                   104.9 mW
top cells after synthesis               12,719 (buffers and ties aside 12,706)
top cell area after routing             3,010.9 um2
die                                     496.5 x 141.8 um, 70,383 um2
DRC                                     0 judged, on 150 of 750 windows
coverage                                99.7% of lines, 98.3% of branches
mutants                                 26 of 30 (87%) and 19 of 20 (95%)
bench goals                             2,000 and 2,000 per 1,000 cycles,
                                        28 cycles uncontended
======================================= =========================================

The highest drop on VDD_RING now sits under stop 2 (11.9 mV), against 1.46%
in top-signoff-03, because each stop draws 12.2 mW instead of 11.9 and the
bumps moved with the wider die. It remains an estimate, since each stop
draws the power that the tile's own run measured.

The survivors of the all-mutants draw are survivors 3, 6, 26 and 30 of
top-signoff-04, which no bench traffic reaches or which cannot be observed
at the ports. The run was recorded, so ``runs/signoff.csv`` holds its
figures.
