release-1.4-02: release 1.4 from a clean clone, under the release bars
======================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` ran on a clean clone
of commit 87617cb with an empty build folder, beside the project's locked
files, so the lock check ran in both sign-off runs and passed. It ran from
06:49 UTC for 47.8 minutes and ended with exit 0. The run built release
1.0's tile and top, release 1.3's tile and top and release 1.4's top, built
the hand-offs of releases 1.3 and 1.4, and ran the tile's sign-off, the own
checks on release 1.4 and the top's sign-off.

============ ================================================================
Layout       Final DEF sha256
============ ================================================================
tile, 1.0    f6da008acc05c62f9b878460897f5d94da8a5ae4b53279a46a1aac6c3e052842
top, 1.0     e1d78d621cb81630bbc18bc9deeb3fde0e357e17d3bfa687cc25d633f012ad68
tile, 1.3    c0751e1f82ea886fbc1710112281e1574364c4767ebe165bc5cd7c84c254ce16
top, 1.3     abbb5fb3ca56a071a364c4877f76c47452fe0e1fcea05a2518a4dbb3c6b3eac9
top, 1.4     d56bb4f7cc2753d1a8e0e15136b520d1de17e7891fe5e3b97b916a42505fc27e
============ ================================================================

Every final DEF came out as in the working tree and as in
``flow/release-checksums.txt``, and release 1.4's top netlist equalled the
working tree's. The hand-off's text views equalled the committed ones. The
two release runs (``runs/release-ring_stop_1.4.txt`` and
``runs/release-snoop_ring_1.4.txt``)::

    PASS  lock         2 of 2 items passed, 3 s
    PASS  frozen       4 of 4 items passed, 103 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ring_stop_1.3: 30 passed; not applicable: macros, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 63 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS snoop_ring_1.4: 32 passed; not applicable: antenna, faults

Both levels are signed off under the release bars. The record checks found
every figure within tolerance of ``runs/signoff.csv``: 10.00 mW and +19.8 /
+10.7 ps for the tile, 88.3 mW and +60.9 / +12.3 ps for the top. Under the
release bars only the design's own bench counts for mutants: the tile's draw
then caught 90% of all and 75% of control mutants, and the top's 90% and
90%, against bars of 85% and 70%.

The own checks passed on release 1.4 (clamps, the four-state supply cycle
and its watch of 3,138 always-on cells, reset, scan through all 34 chains,
the targets, and flat timing at +38.9 ps of setup at SS and +10.7 ps of hold
at FF), and each refused its bad case. The hand-off manifest of this run,
whose commit column reads 87617cb with no ``-dirty``, is the one committed
in ``views/release-1.4``.
