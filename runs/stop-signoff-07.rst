stop-signoff-07: the tile signs off again with the legal reservation run
======================================================================

The tile bench gained a run, ``reserve_legal``, in which model stops that
keep the insertion rules make the stop reserve its home slot. It runs in
``make -f tb/bench.mk bench-stop`` only, since the bench's sign-off list is
full at twelve runs, but the sign-off bench compiles the changed file, so the
tile's whole sign-off ran again on the same layout (stop-route-11), at commit
aa4df97 (``signoff run signoff/ring_stop.toml -j 6 --record``, 47 minutes
with top DRC draws beside it, ``runs/signoff-ring_stop.txt``)::

    PASS  bench        14 of 14 items passed, 1552 s
    PASS  drc          3 of 3 items passed, 2286 s
    PASS  coverage     3 of 3 items passed, 2323 s
    PASS  mutants      2 of 2 items passed, 2802 s
    SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Every figure equals that of stop-signoff-06, and ``runs/signoff.csv`` did
not change: setup +20.7 ps at SS, hold +11.4 ps at FF, 12.15 mW, 6,929.0 um2,
coverage 100% and 100% (100% and 99.4% by the top bench alone), mutants 29 of
30 and 18 of 20 with the same three survivors (0, 101 and 108, answered in the
bench notes). The twelve sign-off runs of the tile bench gave the same logs
before and after the change.

The new run is what catches a stop that never reserves its home slot: with
that rule removed in a scratch copy of the RTL, ``reserve_legal`` failed
("home slot reserved 0 times, taken 0, released 0, expected 2, 1 and 1") and
``reserve_release`` passed. Since the run is outside the sign-off list, the
tile's mutant draw does not count it.
