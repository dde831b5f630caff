top-signoff-07: the top signs off after the ECO
===============================================

The whole sign-off of top-route-08, over the tile of stop-signoff-06, passed
(``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in the clean
checkout of stop-signoff-06, brought to commit 12c318b, whose build rebuilt
the top with its ECO stage; 40 minutes, ``runs/signoff-snoop_ring.txt``)::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 2374 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS snoop_ring: 30 passed; not applicable: frozen, antenna, faults, record

======================================= ======================= =======================
Figure                                  top-signoff-06          top-signoff-07
======================================= ======================= =======================
setup, func, SS / TT / FF               +40.6 / +199.4 /        +52.8 / +215.6 /
                                        +284.4 ps               +292.6 ps
hold, func, SS / TT / FF                +36.5 / +22.2 / +10.1   +36.5 / +22.2 / +10.1
setup, shift, SS                        +523.9 ps               +523.9 ps
static drop, VDD / VDD_RING / VSS       0.77 / 1.72 / 1.44%     0.77 / 1.72 / 1.44%
power at the workload                   105.2 mW                105.3 mW
die                                     70,321.9 um2            70,321.9 um2
DRC, 150 of 750 windows                 0 judged                0 judged
coverage                                99.7% / 98.3%           99.7% / 98.3%
mutants                                 26/30, 19/20            26/30, 19/20
flat timing (make checks)               fails, -13.3 ps         passes, +29.9 / +10.1 ps
======================================= ======================= =======================

The ECO changed only the threshold flavour of 1,164 hold cells, so the
layout's outline, wires and every other cell are those of top-route-07.
