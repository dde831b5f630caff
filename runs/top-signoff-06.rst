top-signoff-06: the top signs off over the final tile, and flat timing misses
============================================================================

The whole sign-off of top-route-07 over the tile of stop-signoff-06 passed,
in the same ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean
checkout of commit 0bd7a93, in 40 minutes (``runs/signoff-snoop_ring.txt``)::

    PASS  slack        42 of 42 items passed, 79 s
    PASS  ir           3 of 3 items passed, 707 s
    PASS  drc          3 of 3 items passed, 2185 s
    PASS  mutants      2 of 2 items passed, 2345 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS snoop_ring: 30 passed; not applicable: frozen, antenna, faults, record

======================================= =========================================
Figure                                  Value
======================================= =========================================
setup, func, SS / TT / FF               +40.6 / +199.4 / +284.4 ps
hold, func, SS / TT / FF                +36.5 / +22.2 / +10.1 ps
setup, shift, SS                        +523.9 ps
clock arrival at the port registers, SS 516.1 ps, port skew 17.6 ps (at most 50)
static drop, VDD / VDD_RING / VSS       0.77% / 1.72% / 1.44% (at most 2%, each
                                        stop drawing 12.2 mW)
power at the workload                   105.2 mW (97.6 mW in the stops)
top cells after synthesis / routing     12,723 / 27,214
all levels after synthesis              229,718
die                                     496.098 x 141.750 um, 70,321.9 um2
                                        (goal: at most 70,400)
DRC                                     0 judged, on 150 of 750 windows
coverage                                99.7% of lines, 98.3% of branches
mutants                                 26 of 30 (86.7%), 19 of 20 (95%)
bench goals                             2,000 and 2,000 per 1,000 cycles,
                                        latency 28 cycles
======================================= =========================================

The flow's last report read +41.2 ps of setup and +10.1 ps of hold
(top-route-07).

The project's own checks then ran on the same netlists (``runs/checks-final.txt``
as of commit a170c1b, run checks-top-route-07 in the run table).
All passed but flat timing, which times the stops as their netlists with
their own parasitics instead of the tile's timing view::

    stop outputs into the top                    -13.3     115.3  u_stop5/g_rail[1].u_rail.u_snoop.agt_snoop_data[67]$_SDFFE_PP0P_/QN -> agt5_snoop_data[171]
    whole design: setup -13.3 ps (total -98.5), hold 31.0 ps (total 0.0)
    FLAT FAIL: 5 groups or figures below zero or unconstrained

Only agent outputs of stop 5 miss (``agt5_snoop_data`` by up to 13.3 ps,
``agt5_cresp_data`` by 5.9 ps, ``agt5_ocm_data`` by 4.8 ps). On each of these
paths three hold cells (268 ps at SS) follow the clamp, which the top's hold
passes placed for outputs that met hold only narrowly. Sign-off reads the
same endpoint at +40.6 ps, because the tile's timing view gives a
clock-to-output some 54 ps shorter than the tile's netlist with its
parasitics does. At FF these outputs keep at least +51.1 ps of hold in flat
timing. make signoff therefore ended with the flat-timing check failed. The
ECO stage of top-route-08 mended it, and top-signoff-07 signed off the
result.

The mutants that survive are the same five as in top-signoff-05, which the
bench notes answer (Survivors of the earlier draws).
