stop-signoff-08: the unchanged tile's sign-off, run again for release 1.1
=========================================================================

Release 1.1 leaves the tile as it is. Its whole sign-off was run again on the
tile rebuilt from commit 5b4797a (final DEF sha256 f6da008a..., that of
release 1.0), with ``make signoff-stop SIGNOFF_JOBS=6``, because the ECO's
power, IR and levels checks read the tile's own report::

    PASS  mutants      2 of 2 items passed, 2544 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ring_stop: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The record check found all 17 figures of ``runs/signoff.csv`` within
tolerance, and the figures are those of stop-signoff-06 and stop-release-01:
setup +20.7 ps at SS, hold +11.4 ps at FF, 12.15 mW, drop 0.33% on VDD_RING,
die 6,929.0 um2, mutants 29 of 30 and 18 of 20. The first attempt stopped at
the rebuilt check, because the hand-off folder had not been built in this
build folder; ``make handoff`` came first in the run above.
