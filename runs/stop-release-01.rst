stop-release-01: the tile passes the release bars
=================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` ran on a clean
checkout of commit 1cf7d9a with an empty build folder. It rebuilt both
layouts, the top with its ECO stage, and the hand-off, then ran the tile's
release run (``signoff run signoff/ring_stop.toml --release``), which applies
every check and the release bars, allows nothing open, and compares the
figures with those that stop-signoff-06 recorded (``runs/release-ring_stop.txt``)::

    PASS  rebuilt      9 of 9 items passed, 14 s
    PASS  drc          3 of 3 items passed, 846 s
    PASS  mutants      2 of 2 items passed, 1144 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ring_stop: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The whole command took 63 minutes and ended with exit 0 (top-release-01).
Every figure equals that of stop-signoff-06 (setup +20.7 ps, hold +11.4 ps,
die 6,929.0 um2), since the layout is the same. A release counts only the
design's own bench for coverage and mutants: 100% of lines and 99.4% of
branches, and 27 of 30 (90%) and 15 of 20 (75%) mutants. Its survivors are
those of the earlier draws, which the tile bench catches or the bench notes
answer (Survivors of the earlier draws).
