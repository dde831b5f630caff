power-signoff-02: release 1.2's tile, whole sign-off with ``--record``
======================================================================

``make signoff-stop-1.2 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on
power-route-02, in 22 minutes::

    PASS  structure    6 of 6 items passed, 85 s
    PASS  frozen       4 of 4 items passed, 179 s
    PASS  equiv        5 of 5 items passed, 215 s
    PASS  power        3 of 3 items passed, 1086 s
    PASS  mutants      2 of 2 items passed, 1309 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ring_stop_1.2: 29 passed; not applicable: macros, antenna, levels, faults, record

============================== ============= ==============
Figure                         release 1.0   power-signoff-02
============================== ============= ==============
power at TT, workload          12.151 mW     10.153 mW
clock power                    2.428 mW      2.230 mW
leakage                        0.088 mW      0.079 mW
setup at SS, ``func``          +20.7 ps      +22.0 ps
setup at SS, ``shift``         +9,020.7 ps   +9,022.0 ps
hold at FF, both modes         +11.4 ps      +10.6 ps
setup at TT / FF, ``func``     +57.2 / +75.1 +59.6 / +80.6 ps
hold at SS / TT                +31.0 / +20.3 +28.9 / +18.8 ps
cells after synthesis          27,131        26,737
cells placed and routed        32,575        32,377
cell area                      4,640.8 um2   4,587.1 um2
SLVT share                     16.0%         16.1%
drop on VDD_RING               0.33%         0.26%
mutants caught, all / control  96.7% / 90%   96.7% / 90%
coverage, lines / branches     100 / 100%    100 / 100%
die                            6,929.0 um2   6,929.0 um2
============================== ============= ==============

The goals of 10.9 mW at most and 10 ps of setup at least are met, and the
frozen check finds ports, pins, pin order and outline equal to release 1.0's
tile as make rebuilds it. ``runs/signoff.csv`` holds the recorded figures
under ``ring_stop_1.2``.
