top-release-01: the top passes the release bars, and make signoff runs clean
============================================================================

In the same ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a
clean checkout of commit 1cf7d9a with an empty build folder (stop-release-01),
the top's release run passed over the tile's (``runs/release-snoop_ring.txt``)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1629 s
    PASS  mutants      2 of 2 items passed, 1788 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS snoop_ring: 31 passed; not applicable: frozen, antenna, faults

The figures equal those of top-signoff-07 (setup +52.8 ps at SS, hold
+10.1 ps at FF, 105.3 mW, die 70,321.9 um2, mutants 26 of 30 and 19 of 20,
coverage 99.7% and 98.3%), and the record check found every one within its
tolerance.

make signoff then ran the own checks on both final netlists, and all passed,
flat timing included (+29.9 ps setup at SS and +10.1 ps hold at FF, as in
checks-final). The whole command, from an empty build folder through both
layouts, the ECO stage, the hand-off, both release runs and the own checks,
took 63 minutes on 12 jobs and ended with exit 0 (00:50 to 01:54 UTC). Both
layouts came out bit for bit as in the earlier clean runs.
