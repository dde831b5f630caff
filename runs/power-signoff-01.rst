power-signoff-01: release 1.2's tile, first whole sign-off
==========================================================

``make signoff-stop-1.2 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on
power-route-01, in 24 minutes::

    PASS  frozen       4 of 4 items passed, 148 s
    PASS  power        3 of 3 items passed, 906 s
    PASS  mutants      2 of 2 items passed, 1453 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ring_stop_1.2: 29 passed; not applicable: macros, antenna, levels, faults, record

The tile drew 10.038 mW (12.151 mW in release 1.0), with setup +19.3 ps at
SS and hold +10.5 ps at FF. No check objected to the spare cells: the
structure, equivalence and placement checks passed with them, and the frozen
check found the ports, pins, pin order and outline equal to release 1.0's.
The layout was replaced by power-route-02 after the own scan check failed
on the spare flops, so its record was renewed by power-signoff-02.
